# Reassembly slice layout settings

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
include $(PROJECT_DIR)/flow/common/asap7.mk
include $(PROJECT_DIR)/flow/common/spares.mk

export DESIGN_NAME = era_slice
export DESIGN_NICKNAME = era_slice
export PLATFORM = asap7

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/slice/synth/era_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/era_slice.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export ADDITIONAL_LEFS = $(SLICE_MACRO_LEFS)
export ADDITIONAL_LIBS = $(SLICE_MACRO_LIBS)

# Floorplan
# The core is 52% full of standard cells and macros at the measured area.
export SLICE_CORE_WIDTH ?= 192.024
export SLICE_CORE_HEIGHT ?= 110.16
export SLICE_MARGIN = 1.08
export DIE_AREA = 0 0 $(shell echo "$(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN)" | bc)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell echo "$(SLICE_CORE_WIDTH) + $(SLICE_MARGIN)" | bc) $(shell echo "$(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN)" | bc)
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
# Spare cells: a group in each 30 um square with 200 function cells or more,
# 21 groups and about 1.2% of the placed cells
export POST_GLOBAL_PLACE_TCL = $(SPARES_TCL)
export SPARE_PITCH_UM = 30
export SPARE_MIN_CELLS = 200
export PLACE_DENSITY = 0.60
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree keeps to the BUFx10 family. Left to choose, the tree builder took
# other cells once the spare groups stood among the logic, and built 447
# clock buffers with 281 to 298 ps of latency, against 289 and 228 to 240 ps
# with this list, where the SRAMs then also got their full lead.
export CTS_ARGS = -buf_list {BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL}
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_wires.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE = $(SDC_FILE)
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/common/scan_order.tcl
export SRAM_CLOCK_TCL = $(SLICE_FLOW_DIR)/sram_clock.tcl
# The lead was 60 ps until release 1.4. The block's clock skew runs from the
# top's queue and counter SRAMs to these, the earliest sinks of both levels,
# and release 1.5 missed its 100 ps by 5 to 9 ps with the slices routed 21 to
# 26 ps before the top, while clocking the slices later cost the lane inputs
# their late cover through hold pads. 40 ps gives both room, for about 20 ps
# of the read paths' setup slack (run release_1_5).
export SRAM_CLOCK_LEAD ?= 40

# Timing repair
export HOLD_SLACK_MARGIN = 20
