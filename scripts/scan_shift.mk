# Scan shift simulation of the slice and the block

SCAN_SHIFT ?= tools/scan_shift.sh
SCAN_SHIFT_BUILD = $(BUILD)/scan_shift
SCAN_SHIFT_MODELS = $(SCAN_SHIFT_BUILD)/models
SCAN_SHIFT_KIT_MODELS = $(ASAP7_DIR)/verilog/stdcell

# Netlists under test
# The top's netlist is written from its placement unless another is given,
# such as the routed one (SCAN_SHIFT_TOP_NETLIST=$(BUILD)/top/flow/results/
# asap7/era_top/base/6_final.v). The layout results are named by relative
# path, which no layout rule matches, so that these targets never start a
# layout run.
SCAN_SHIFT_SLICE_NETLIST ?= $(RELEASE_SLICE_RESULTS)/6_final.v
SCAN_SHIFT_TOP_DATABASE ?= $(BUILD)/top/flow/results/asap7/era_top/base/3_place.odb
SCAN_SHIFT_TOP_NETLIST ?= $(SCAN_SHIFT_BUILD)/top/era_top.v

# Cell models in every threshold flavour
# The kit models only its RVT cells. The LVT and SLVT copies take the same
# modules under their own suffix, without the primitives that the RVT copy
# already defines. The project's own clock gate model replaces the kit's.
SCAN_SHIFT_VTS = R L SL
SCAN_SHIFT_CELLS = $(foreach vt,$(SCAN_SHIFT_VTS),$(SCAN_SHIFT_MODELS)/cells_$(vt).v)
SCAN_SHIFT_FLAVOUR = sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'

$(SCAN_SHIFT_MODELS)/cells_%.v:
	mkdir -p $(@D)
	cat $(SCAN_SHIFT_KIT_MODELS)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v \
	  | sed '/^module ICGx2_ASAP7_75t_R /,/^endmodule/d' $(if $(filter-out R,$*),| $(SCAN_SHIFT_FLAVOUR)) > $@

SCAN_SHIFT_SLICE_FILES = $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_KIT_MODELS)/empty.v \
  $(foreach model,ICGx2_ASAP7_75t_R $(SLICE_MACROS),tb/models/$(model).sv)
SCAN_SHIFT_TOP_FILES = $(SCAN_SHIFT_SLICE_FILES) \
  $(foreach model,fakeram7_256x256 fakeregfile_64x64,tb/models/$(model).sv)
SCAN_SHIFT_BENCH = tests/scan_shift/scan_shift_tb.sv

# Top netlist from its database
SCAN_SHIFT_TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
  $(foreach macro,fakeram7_256x256 fakeregfile_64x64,$(ASAP7_LEF_DIR)/$(macro).lef) \
  $(SLICE_BUILD)/abstract/era_slice.lef

$(SCAN_SHIFT_BUILD)/top/era_top.v: $(SCAN_SHIFT_TOP_DATABASE) $(call sums,flow/common/write_netlist.tcl)
	mkdir -p $(@D)
	LEFS="$(SCAN_SHIFT_TOP_LEFS)" DATABASE=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl

# Trace the chains of a netlist, then shift through them
# (level folder, top module, netlists, models)
define scan_shift_run
	NETLISTS="$(3)" TOP=$(2) CHAINS_DIR=$(1) tclsh scripts/scan_chains.tcl
	SCAN_SHIFT_DIR=$(1) SCAN_SHIFT_TOP=$(2) SCAN_SHIFT_FILES="$(4) $(3) $(SCAN_SHIFT_BENCH)" $(SCAN_SHIFT)
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-broken
scan-shift-slice: $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_SLICE_FILES)
	$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/slice,era_slice,$(SCAN_SHIFT_SLICE_NETLIST),$(SCAN_SHIFT_SLICE_FILES))

# The block runs with the routed slice netlist in all four slice instances
scan-shift-top: $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_TOP_FILES)
	$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/top,era_top,$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST),$(SCAN_SHIFT_TOP_FILES))

# Check that a broken chain fails
# A copy of the slice netlist gets the scan inputs of the middle flops of
# chains 0 and 1 swapped (SCAN_SHIFT_BREAK=swap), the first one's tied low
# (tie), the middle flop of chain 0 taken off its chain with the chain closed
# around it (skip), which only the count of function flops on the chains can
# see, or the test enable of one clock gate tied low (gate), which only the
# simulation can see. The target passes only if the check fails on the copy.
SCAN_SHIFT_BREAK ?= swap
SCAN_SHIFT_BROKEN = $(SCAN_SHIFT_BUILD)/broken_$(SCAN_SHIFT_BREAK)

scan-shift-broken: $(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_SLICE_FILES)
	mkdir -p $(SCAN_SHIFT_BROKEN)
	NETLISTS="$(SCAN_SHIFT_SLICE_NETLIST)" TOP=era_slice CHAINS_DIR=$(SCAN_SHIFT_BROKEN)/intact \
	  tclsh scripts/scan_chains.tcl
	NETLIST=$(SCAN_SHIFT_SLICE_NETLIST) BROKEN_NETLIST=$(SCAN_SHIFT_BROKEN)/era_slice.v \
	  FLOPS=$(SCAN_SHIFT_BROKEN)/intact/flops.txt BREAK=$(SCAN_SHIFT_BREAK) tclsh scripts/scan_break.tcl
	NETLISTS=$(SCAN_SHIFT_BROKEN)/era_slice.v TOP=era_slice CHAINS_DIR=$(SCAN_SHIFT_BROKEN) tclsh scripts/scan_chains.tcl
	if SCAN_SHIFT_DIR=$(SCAN_SHIFT_BROKEN) SCAN_SHIFT_TOP=era_slice \
	    SCAN_SHIFT_FILES="$(SCAN_SHIFT_SLICE_FILES) $(SCAN_SHIFT_BROKEN)/era_slice.v $(SCAN_SHIFT_BENCH)" $(SCAN_SHIFT); then \
	  echo "scan_shift: FAIL: the check passed a broken chain"; exit 1; \
	else echo "scan_shift: the check failed on the broken copy, as it must"; fi
