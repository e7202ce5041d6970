# era_top rules

TOP_BUILD = $(BUILD)/top
TOP_RTL ?= $(filter-out rtl/slice_%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/era_top.json"))["files"]))'))
TOP_SDC = constraints/era_top.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/era_top.v
TOP_MACROS = fakeram7_256x256 fakeregfile_64x64
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
TOP_MACRO_LEFS = $(foreach macro,$(TOP_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
TOP_THREADS = 8

# Slice views, from the slice's abstract unless given
# They are named by absolute path, which no rule of the slice matches, so
# that the top's targets read the views as they are and never rebuild the
# slice. make slice-abstract writes them.
TOP_SLICE_LEF ?= $(CURDIR)/$(SLICE_BUILD)/abstract/era_slice.lef
TOP_SLICE_SLOW_LIB ?= $(CURDIR)/$(SLICE_BUILD)/abstract/era_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(CURDIR)/$(SLICE_BUILD)/abstract/era_slice_fast.lib
TOP_SLICE_GDS ?= $(CURDIR)/$(SLICE_BUILD)/final/era_slice.gds
TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF)

# Synthesis, with the slice as a hardened block
# Synthesis takes the identifier's cell view in place of its RTL.
TOP_SYNTH_RTL = $(subst rtl/era_id_bit.sv,flow/common/era_id_bit_cells.sv,$(TOP_RTL))

$(TOP_NETLIST): $(call sums,$(TOP_SYNTH_RTL)) $(call sums,$(TOP_SDC)) $(TOP_SLICE_SLOW_LIB) $(call sums,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=era_top \
	SYNTH_RTL="$(TOP_SYNTH_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_CELL_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS) $(TOP_SLICE_SLOW_LIB)" \
	SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages \
	$(SYNTH) 2>&1 | tee $(@D).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# Layout through detailed placement
TOP_FLOW_HOME = $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_FLOW_HOME)/results/asap7/era_top/base
TOP_DEFS = $(TOP_BUILD)/def
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) \
	TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	TOP_SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_SLOW_LIB)) \
	TOP_SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) \
	TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	TOP_LAYOUT_SETTINGS=$(PNR_SETTINGS)

# Later stages take the flow's copy of the netlist as it stands
TOP_FLOW_LATER = $(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_NETLIST) $(call sums,$(TOP_SDC)) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(call sums,$(filter-out flow/top/cts_% flow/top/clock_% flow/top/eco.tcl flow/top/top.mk flow/common/scan_order.tcl,$(wildcard flow/top/*.tcl flow/top/*.mk flow/common/*)) tools/layout_settings.tcl)
	rm -rf $(TOP_FLOW_HOME) $(TOP_DEFS)
	$(TOP_FLOW) $@ 2>&1 | tee $(TOP_BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

# The flow judges its stages by date alone, so a changed tree script clears
# the tree stage and those after it first.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call sums,$(wildcard flow/top/cts_*.tcl flow/top/clock_*.tcl) flow/common/scan_order.tcl)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW_LATER) $@ 2>&1 | tee $(TOP_BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

# Routing
# The flow's routed database stays as 5_3_fillcell.odb. Its repairs at
# global route run on estimated wires, on which the tree and the lane inputs
# read far from what extraction gives, so the routed database is repaired
# once more on extracted wires (eco.tcl), and that becomes 5_route.odb.
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW_LATER) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc 2>&1 | tee $(TOP_BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

TOP_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
TOP_ECO_LOG = $(TOP_BUILD)/eco.log

# Port lists of the routed ECO
# Both lists come from flat timing of the last routed build, and each making
# adds what that build still missed. Make them again after a change that
# moves the layout, and commit them with it: make port-eco-lists RUN=name.
TOP_EARLY_PADS = flow/top/early_pads.csv
TOP_LATE_CHAINS = flow/top/late_chains.csv

.PHONY: port-eco-lists
port-eco-lists:
	@test -n "$(RUN)" || { echo "port-eco-lists: name the flat run with RUN=name"; exit 1; }
	python3 scripts/early_pads.py $(RUN) $(TOP_EARLY_PADS) $(FLAT_OUT)
	python3 scripts/late_chains.py $(RUN) $(TOP_LATE_CHAINS) $(FLAT_OUT)

$(TOP_ECO_LOG): $(TOP_RESULTS)/5_3_fillcell.odb $(call sums,flow/top/eco.tcl tools/routed_repair.tcl $(TOP_EARLY_PADS) $(TOP_LATE_CHAINS))
	LEFS="$(TOP_LEFS)" \
	SLOW_LIBS="$(ASAP7_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_SLOW_LIB)" \
	FAST_LIBS="$(ASAP7_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_FAST_LIB)" \
	DATABASE=$< SDC=$(TOP_RESULTS)/5_route.sdc OUTPUT=$(TOP_RESULTS)/5_route.odb \
	PLATFORM_DIR=$(ASAP7_DIR) FILL_CELLS="$(TOP_FILL_CELLS)" ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) \
	DONT_USE="$(FLOW_DONT_USE)" THREADS=$(TOP_THREADS) EARLY_PADS=$(TOP_EARLY_PADS) LATE_CHAINS=$(TOP_LATE_CHAINS) \
	$(PNR) flow/top/eco.tcl 2>&1 | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

$(TOP_RESULTS)/5_route.odb: $(TOP_ECO_LOG) ;

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_ECO_LOG) $(TOP_SLICE_GDS)
	$(TOP_FLOW_LATER) $(TOP_RESULTS)/6_final.gds 2>&1 | tee $(TOP_BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

# Hand the final layout over under the block's name
# The GDS is written again without dates, as the slice's is.
TOP_FINAL = $(TOP_BUILD)/final

$(TOP_FINAL)/era_top.def $(TOP_FINAL)/era_top.gds &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(call sums,scripts/write_gds.py)
	mkdir -p $(TOP_FINAL)
	DATABASE=$< DEF=$(TOP_FINAL)/era_top.def $(PNR) flow/common/write_def.tcl
	$(WRITE_GDS) -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$(TOP_FINAL)/era_top.gds

# Abstract and timing views of the block, one corner a session
# They are written in func mode and without port drivers, from the final
# layout, with the slices' views of the same corner, which each rule names
# so that a hand-off from a clean checkout writes them first.
TOP_ABSTRACT = $(TOP_BUILD)/abstract
TOP_SLICE_TYPICAL_LIB ?= $(CURDIR)/$(SLICE_BUILD)/abstract/era_slice_typical.lib
top_abstract = CORNER=$(1) ABSTRACT_NAME=era_top MODE=func LEFS="$(TOP_LEFS)" \
	LIBS="$(2) $(TOP_MACRO_LIBS) $(3)" CLOCK_TREE_BUILT=1 ROUTED=1 \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(TOP_SDC) ABSTRACT_DIR=$(TOP_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(TOP_ABSTRACT)_$(1).log; test $${PIPESTATUS[0]} -eq 0

$(TOP_ABSTRACT)/era_top.lef $(TOP_ABSTRACT)/era_top_slow.lib &: $(TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(TOP_SLICE_SLOW_LIB)
	$(call top_abstract,slow,$(ASAP7_SLOW_CELL_LIBS),$(TOP_SLICE_SLOW_LIB))

$(TOP_ABSTRACT)/era_top_fast.lib: $(TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(TOP_SLICE_FAST_LIB)
	$(call top_abstract,fast,$(ASAP7_FAST_CELL_LIBS),$(TOP_SLICE_FAST_LIB))

$(TOP_ABSTRACT)/era_top_typical.lib: $(TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(TOP_SLICE_TYPICAL_LIB)
	$(call top_abstract,typical,$(ASAP7_TYPICAL_CELL_LIBS),$(TOP_SLICE_TYPICAL_LIB))

.PHONY: top-abstract
top-abstract: $(TOP_ABSTRACT)/era_top.lef $(TOP_ABSTRACT)/era_top_slow.lib $(TOP_ABSTRACT)/era_top_fast.lib $(TOP_ABSTRACT)/era_top_typical.lib

.PHONY: top-cts top-route top-final
top-cts: $(TOP_DEFS)/4_cts.def
top-route: $(TOP_DEFS)/5_route.def
top-final: $(TOP_FINAL)/era_top.def $(TOP_FINAL)/era_top.gds

# Export each stage as DEF
$(TOP_DEFS)/%.def: $(TOP_RESULTS)/%.odb $(call sums,flow/common/write_def.tcl)
	mkdir -p $(@D)
	DATABASE=$< DEF=$@ $(PNR) flow/common/write_def.tcl

.PHONY: top-place
top-place: $(TOP_DEFS)/3_place.def

# Draw a stage
$(TOP_DEFS)/%.png: $(TOP_DEFS)/%.def $(call sums,flow/common/picture.tcl)
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl

# Time a stage at the slow corner
$(TOP_BUILD)/timing/%/setup.txt: $(TOP_RESULTS)/%.odb $(call sums,flow/common/report_timing.tcl) $(call sums,$(TOP_SDC))
	mkdir -p $(@D)
	LEFS="$(TOP_LEFS)" \
	LIBS="$(ASAP7_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_SLOW_LIB)" \
	PLATFORM_DIR=$(ASAP7_DIR) CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$*),0,1) ROUTED=$(if $(filter 5_% 6_%,$*),1,0) \
	DATABASE=$< SDC=$(TOP_SDC) REPORTS=$(@D) \
	$(PNR) flow/common/report_timing.tcl 2>&1 | tee $(@D).log

.PHONY: top-place-timing
top-place-timing: $(TOP_BUILD)/timing/3_place/setup.txt

# Hold the placed top to its floorplan and scan targets
.PHONY: top-check
top-check: $(TOP_RESULTS)/3_place.odb
	TOP_ODB=$< TOP_CONFIG=flow/top/config.mk $(PNR) scripts/check_top_floorplan.tcl

# Continuous integration of the top
TOP_CHECKS = $(TOP_BUILD)/checks

$(TOP_CHECKS)/place.log: $(TOP_RESULTS)/3_place.odb $(call sums,flow/slice/check_place.tcl) $(call sums,$(TOP_SDC))
	mkdir -p $(@D)
	@if grep -E 'SDC-0' $(TOP_BUILD)/synth.log; then \
	  echo "check_place: FAIL: synthesis warned of the constraints"; exit 1; \
	else echo "check_place: pass: synthesis read the constraints without warnings"; fi
	LEFS="$(TOP_LEFS)" LIBS="$(ASAP7_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_SLOW_LIB)" \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(TOP_SDC) \
	$(PNR) flow/slice/check_place.tcl 2>&1 | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

.PHONY: ci-top-place ci-top-floorplan ci-top-early
ci-top-place: $(TOP_CHECKS)/place.log $(TOP_DEFS)/3_place.def

ci-top-floorplan: top-check

ci-top-early: $(TOP_DEFS)/3_place.def
	signoff run signoff/era_top.toml --early $<
