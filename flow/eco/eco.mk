# ECO revision: the descriptor level as a register

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/*.patch)

# Patched copy of the RTL and the bench
# The sources of release 1.1 stay as they are, so that the base layouts
# rebuild exactly. The patches apply to a copy.
$(ECO_SRC)/applied: $(call sums,$(ECO_PATCHES)) $(call sums,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched RTL
# The ECO's netlist is proved equal to these netlists, which are built as the
# base's are, from the patched copy.
ECO_SLICE_BUILD = $(ECO_BUILD)/slice
ECO_SLICE_NETLIST = $(ECO_SLICE_BUILD)/synth/era_slice.v
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

$(ECO_SLICE_NETLIST): $(ECO_SRC)/applied $(call sums,$(SLICE_SDC)) $(call sums,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=era_slice \
	SYNTH_RTL="$(ECO_SLICE_RTL)" \
	SYNTH_PARAMETERS="DESC_DEPTH=$(DESC_DEPTH)" \
	SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_CELL_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages \
	$(SYNTH) 2>&1 | tee $(@D).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco-slice-synth
eco-slice-synth: $(ECO_SLICE_NETLIST)

# Logic of the slice patch
# The patch's logic is written as RTL over the base's register outputs and
# synthesized alone, in the regular threshold flavour.
ECO_PATCH_LIBS = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(ASAP7_SLOW_CELL_LIBS))
ECO_SLICE_PATCH = $(ECO_SLICE_BUILD)/patch/slice_patch.v

$(ECO_SLICE_PATCH): $(call sums,flow/eco/slice_patch.sv flow/eco/slice_patch.sdc)
	mkdir -p $(@D)
	$(call synth_logic,slice_patch,flow/eco/slice_patch.sv,$@,$(ECO_PATCH_LIBS),$(FLOW_DONT_USE),flow/eco/slice_patch.sdc) 2>&1 | tee $(@D)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Apply the patch to the routed slice
# The result takes the place of the fill stage of a flow variant of its own,
# whose final report and GDS merge the flow then runs as for the base.
ECO_SLICE_FLOW_HOME = $(ECO_SLICE_BUILD)/flow
ECO_SLICE_RESULTS = $(ECO_SLICE_FLOW_HOME)/results/asap7/era_slice/eco
ECO_THREADS = 6

$(ECO_SLICE_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb $(ECO_SLICE_PATCH) $(call sums,flow/eco/slice_eco.tcl)
	rm -rf $(ECO_SLICE_FLOW_HOME)
	mkdir -p $(@D) $(ECO_SLICE_BUILD)
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	LEFS="$(SLICE_VIEW_LEFS)" \
	SLOW_LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	FAST_LIBS="$(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	DATABASE=$< SDC=$(SLICE_RESULTS)/6_1_fill.sdc PATCH=$(ECO_SLICE_PATCH) OUTPUT=$@.part \
	PLATFORM_DIR=$(ASAP7_DIR) FILL_CELLS="$(TOP_FILL_CELLS)" THREADS=$(ECO_THREADS) \
	$(PNR) flow/eco/slice_eco.tcl 2>&1 | tee $(ECO_SLICE_BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

.PHONY: eco-slice-layout
eco-slice-layout: $(ECO_SLICE_RESULTS)/6_1_fill.odb

# Final report and GDS merge of the patched slice
ECO_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_SLICE_FLOW_HOME) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SLICE_NETLIST)

$(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_final.gds &: $(ECO_SLICE_RESULTS)/6_1_fill.odb
	$(ECO_SLICE_FLOW) do-6_report do-gds 2>&1 | tee $(ECO_SLICE_BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(ECO_SLICE_RESULTS)/6_final.gds

# Hand the patched layout over under the slice's name
ECO_SLICE_FINAL = $(ECO_SLICE_BUILD)/final

$(ECO_SLICE_FINAL)/era_slice.def $(ECO_SLICE_FINAL)/era_slice.gds &: $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_final.gds $(call sums,scripts/write_gds.py)
	mkdir -p $(ECO_SLICE_FINAL)
	DATABASE=$< DEF=$(ECO_SLICE_FINAL)/era_slice.def $(PNR) flow/common/write_def.tcl
	$(WRITE_GDS) -rd input=$(ECO_SLICE_RESULTS)/6_final.gds -rd output=$(ECO_SLICE_FINAL)/era_slice.gds

.PHONY: eco-slice-final
eco-slice-final: $(ECO_SLICE_FINAL)/era_slice.def $(ECO_SLICE_FINAL)/era_slice.gds

# Abstract and timing views of the patched slice, one corner a session
ECO_SLICE_ABSTRACT = $(ECO_SLICE_BUILD)/abstract
eco_slice_abstract = CORNER=$(1) LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(2) $(SLICE_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=1 ROUTED=1 PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) \
	ABSTRACT_DIR=$(ECO_SLICE_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(ECO_SLICE_ABSTRACT)_$(1).log; test $${PIPESTATUS[0]} -eq 0

$(ECO_SLICE_ABSTRACT)/era_slice.lef $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib &: $(ECO_SLICE_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	$(call eco_slice_abstract,slow,$(ASAP7_SLOW_CELL_LIBS))

$(ECO_SLICE_ABSTRACT)/era_slice_fast.lib: $(ECO_SLICE_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	$(call eco_slice_abstract,fast,$(ASAP7_FAST_CELL_LIBS))

$(ECO_SLICE_ABSTRACT)/era_slice_typical.lib: $(ECO_SLICE_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	$(call eco_slice_abstract,typical,$(ASAP7_TYPICAL_CELL_LIBS))

.PHONY: eco-slice-abstract
eco-slice-abstract: $(ECO_SLICE_ABSTRACT)/era_slice.lef $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib \
  $(ECO_SLICE_ABSTRACT)/era_slice_fast.lib $(ECO_SLICE_ABSTRACT)/era_slice_typical.lib

# Logic of the top patch
ECO_TOP_BUILD = $(ECO_BUILD)/top
ECO_TOP_PATCH = $(ECO_TOP_BUILD)/patch/top_patch.v

$(ECO_TOP_PATCH): $(call sums,flow/eco/top_patch.sv flow/eco/top_patch.sdc)
	mkdir -p $(@D)
	$(call synth_logic,top_patch,flow/eco/top_patch.sv,$@,$(ECO_PATCH_LIBS),$(FLOW_DONT_USE),flow/eco/top_patch.sdc) 2>&1 | tee $(@D)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Synthesis of the patched top, against the patched slice's view
ECO_TOP_NETLIST = $(ECO_TOP_BUILD)/synth/era_top.v
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_TOP_NETLIST): $(ECO_SRC)/applied $(call sums,$(TOP_SDC)) $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib $(call sums,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=era_top \
	SYNTH_RTL="$(ECO_TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_CELL_LIBS="$(ASAP7_SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS) $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(ECO_SLICE_ABSTRACT)/era_slice.lef" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages \
	$(SYNTH) 2>&1 | tee $(@D).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco-top-synth
eco-top-synth: $(ECO_TOP_NETLIST)

# Apply the patch to the routed top, with the patched slice's views
ECO_TOP_FLOW_HOME = $(CURDIR)/$(ECO_TOP_BUILD)/flow
ECO_TOP_RESULTS = $(ECO_TOP_FLOW_HOME)/results/asap7/era_top/eco
ECO_TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(ECO_SLICE_ABSTRACT)/era_slice.lef

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_TOP_PATCH) $(ECO_SLICE_ABSTRACT)/era_slice.lef $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib $(ECO_SLICE_ABSTRACT)/era_slice_fast.lib $(call sums,flow/eco/top_eco.tcl)
	rm -rf $(ECO_TOP_FLOW_HOME)
	mkdir -p $(@D) $(ECO_TOP_BUILD)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	LEFS="$(ECO_TOP_LEFS)" \
	SLOW_LIBS="$(ASAP7_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib" \
	FAST_LIBS="$(ASAP7_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(ECO_SLICE_ABSTRACT)/era_slice_fast.lib" \
	DATABASE=$< SDC=$(TOP_RESULTS)/6_1_fill.sdc PATCH=$(ECO_TOP_PATCH) OUTPUT=$@.part \
	PLATFORM_DIR=$(ASAP7_DIR) FILL_CELLS="$(TOP_FILL_CELLS)" THREADS=$(TOP_THREADS) \
	$(PNR) flow/eco/top_eco.tcl 2>&1 | tee $(ECO_TOP_BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Final report and GDS merge of the patched top, with the patched slice
ECO_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(ECO_TOP_FLOW_HOME) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	TOP_NETLIST=$(CURDIR)/$(ECO_TOP_NETLIST) \
	TOP_SLICE_LEF=$(abspath $(ECO_SLICE_ABSTRACT)/era_slice.lef) \
	TOP_SLICE_SLOW_LIB=$(abspath $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib) \
	TOP_SLICE_FAST_LIB=$(abspath $(ECO_SLICE_ABSTRACT)/era_slice_fast.lib) \
	TOP_SLICE_GDS=$(abspath $(ECO_SLICE_FINAL)/era_slice.gds) \
	TOP_LAYOUT_SETTINGS=$(PNR_SETTINGS)

$(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds &: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_SLICE_FINAL)/era_slice.gds
	$(ECO_TOP_FLOW) do-6_report do-gds 2>&1 | tee $(ECO_TOP_BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(ECO_TOP_RESULTS)/6_final.gds

ECO_TOP_FINAL = $(ECO_TOP_BUILD)/final

$(ECO_TOP_FINAL)/era_top.def $(ECO_TOP_FINAL)/era_top.gds &: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds $(call sums,scripts/write_gds.py)
	mkdir -p $(ECO_TOP_FINAL)
	DATABASE=$< DEF=$(ECO_TOP_FINAL)/era_top.def $(PNR) flow/common/write_def.tcl
	$(WRITE_GDS) -rd input=$(ECO_TOP_RESULTS)/6_final.gds -rd output=$(ECO_TOP_FINAL)/era_top.gds

.PHONY: eco-top-final
eco-top-final: $(ECO_TOP_FINAL)/era_top.def $(ECO_TOP_FINAL)/era_top.gds

# Abstract and timing views of the patched top, one corner a session
ECO_TOP_ABSTRACT = $(ECO_TOP_BUILD)/abstract
eco_top_abstract = CORNER=$(1) ABSTRACT_NAME=era_top MODE=func LEFS="$(ECO_TOP_LEFS)" \
	LIBS="$(2) $(TOP_MACRO_LIBS) $(3)" CLOCK_TREE_BUILT=1 ROUTED=1 \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(TOP_SDC) ABSTRACT_DIR=$(ECO_TOP_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(ECO_TOP_ABSTRACT)_$(1).log; test $${PIPESTATUS[0]} -eq 0

$(ECO_TOP_ABSTRACT)/era_top.lef $(ECO_TOP_ABSTRACT)/era_top_slow.lib &: $(ECO_TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib
	$(call eco_top_abstract,slow,$(ASAP7_SLOW_CELL_LIBS),$(ECO_SLICE_ABSTRACT)/era_slice_slow.lib)

$(ECO_TOP_ABSTRACT)/era_top_fast.lib: $(ECO_TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(ECO_SLICE_ABSTRACT)/era_slice_fast.lib
	$(call eco_top_abstract,fast,$(ASAP7_FAST_CELL_LIBS),$(ECO_SLICE_ABSTRACT)/era_slice_fast.lib)

$(ECO_TOP_ABSTRACT)/era_top_typical.lib: $(ECO_TOP_RESULTS)/6_final.odb $(call sums,flow/slice/abstract.tcl) $(ECO_SLICE_ABSTRACT)/era_slice_typical.lib
	$(call eco_top_abstract,typical,$(ASAP7_TYPICAL_CELL_LIBS),$(ECO_SLICE_ABSTRACT)/era_slice_typical.lib)

.PHONY: eco-top-abstract
eco-top-abstract: $(ECO_TOP_ABSTRACT)/era_top.lef $(ECO_TOP_ABSTRACT)/era_top_slow.lib \
  $(ECO_TOP_ABSTRACT)/era_top_fast.lib $(ECO_TOP_ABSTRACT)/era_top_typical.lib

# Released revision
# Release 1.2 is the ECO revision, and the hand-off, the layout figures, the
# scan shift and flat timing read its layouts. RELEASE_REVISION=base gives
# them the layouts of release 1.1 instead.
RELEASE_REVISION ?= eco
ifeq ($(RELEASE_REVISION),base)
RELEASE_SLICE_RESULTS = $(SLICE_RESULTS)
RELEASE_SLICE_ABSTRACT = $(SLICE_ABSTRACT)
RELEASE_SLICE_FINAL = $(SLICE_FINAL)
RELEASE_SLICE_NETLIST = $(SLICE_NETLIST)
RELEASE_TOP_RESULTS = $(TOP_RESULTS)
RELEASE_TOP_ABSTRACT = $(TOP_ABSTRACT)
RELEASE_TOP_FINAL = $(TOP_FINAL)
RELEASE_TOP_NETLIST = $(TOP_NETLIST)
RELEASE_TOP_DESIGN = designs/era_top.json
else ifeq ($(RELEASE_REVISION),eco)
RELEASE_SLICE_RESULTS = $(ECO_SLICE_RESULTS)
RELEASE_SLICE_ABSTRACT = $(ECO_SLICE_ABSTRACT)
RELEASE_SLICE_FINAL = $(ECO_SLICE_FINAL)
RELEASE_SLICE_NETLIST = $(ECO_SLICE_NETLIST)
RELEASE_TOP_RESULTS = $(ECO_TOP_RESULTS)
RELEASE_TOP_ABSTRACT = $(ECO_TOP_ABSTRACT)
RELEASE_TOP_FINAL = $(ECO_TOP_FINAL)
RELEASE_TOP_NETLIST = $(ECO_TOP_NETLIST)
RELEASE_TOP_DESIGN = designs/era_top_eco.json
else
$(error RELEASE_REVISION is base or eco, not $(RELEASE_REVISION))
endif

# Picture of the patched slice with the ECO's cells marked, for the documents
.PHONY: eco-picture
eco-picture: $(ECO_SLICE_FINAL)/era_slice.gds $(ECO_SLICE_FINAL)/era_slice.def
	mkdir -p $(ECO_SLICE_BUILD)/picture doc/images
	$(KLAYOUT) -zz -r flow/eco/eco_picture.py -rd gds=$(ECO_SLICE_FINAL)/era_slice.gds \
	  -rd def=$(ECO_SLICE_FINAL)/era_slice.def -rd image=$(ECO_SLICE_BUILD)/picture/era_slice_eco.png
	magick $(ECO_SLICE_BUILD)/picture/era_slice_eco.png -resize 800x doc/images/era_slice_eco.png
