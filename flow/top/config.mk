# era_top layout settings

export DESIGN_NAME = era_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

TOP_FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG)))
export TOP_ROOT = $(abspath $(TOP_FLOW_DIR)/../..)
include $(TOP_ROOT)/flow/common/spares.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/era_top.sdc

# Macros: the hardened slice and the top's SRAMs
export TOP_SLICE_LEF TOP_SLICE_SLOW_LIB TOP_SLICE_FAST_LIB TOP_SLICE_GDS TOP_LAYOUT_SETTINGS
TOP_MACROS = fakeram7_256x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(TOP_SLICE_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(TOP_SLICE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export NORTH_CHANNEL_UM = 30.24
export SOUTH_BAND_UM = 3.78
export SLICE_CHANNEL_UM = 10.8
export MIDDLE_UM = 74.034
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
# Spare cells, sourced by post_global_place.tcl: a group in each 36 um square
# with 20 cells or more and among cells left more than 72 um from every group,
# 37 groups and 1.4% of the placed cells
export SPARE_PITCH_UM = 36
export SPARE_MIN_CELLS = 20
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree builder clocks the top's registers alone, with its skew held to
# 20 ps. At 40 ps it left the counter's pending flops behind weak buffers, 85
# ps after the top's mean and over the block's insertion limit. The SRAMs join the register tree and the slices get
# a trunk of their own after it is built, and delay buffers then bring the
# two to one mean latency (cts_prepare.tcl, cts_repair.tcl).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
# The tree keeps to the BUFx10 family, as the slice's does: left to choose,
# the tree builder came to 404 to 424 ps of latency with the spare groups in
# place, 45 ps over release 1.2's, against 266 to 274 ps with this list.
export CTS_ARGS = -max_skew 20 -buf_list {BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)

# Timing repair
# Hold is repaired to 10 ps at the top. Most of its hold paths are scan
# links between neighbouring flops, where 20 ps took two buffers a flop.
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final layout
# The slice's own GDS is merged into the block's.
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
