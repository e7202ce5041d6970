# Metal-only revision: the descriptor levels register

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/*.patch)

# Patched copy of the RTL and the bench
# The base's sources stay as they are, so that its layouts rebuild exactly.
# The patches apply to a copy.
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
ECO_TOP_BUILD = $(ECO_BUILD)/top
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

# Metal-only change of a routed level
# The patch script picks spare cells of the base's routed database and writes
# the connections to change. Every other net is held as it is while the
# changed nets are routed on M2 to M4 in a scratch layout, and only their
# wiring is spliced into the base's final DEF, which becomes the fill stage
# of a flow variant of its own: $(call metal_eco,LEVEL,BUILD,RESULTS,BASE_DB,BASE_DEF,LEFS,PATCH_SCRIPT)
ECO_THREADS = 6
ECO_ROUTE_LAYERS = M2-M4

define metal_eco
$(2)/patch/edits.txt: $(4) $$(call sums,$(7))
	mkdir -p $$(@D)
	LEFS="$(6)" DATABASE=$(4) EDITS=$$@.part \
	$$(PNR) $(7) 2>&1 | tee $$(@D)/patch.log; test $$$${PIPESTATUS[0]} -eq 0
	mv $$@.part $$@

$(2)/route/scratch.def: $(5) $(2)/patch/edits.txt $$(call sums,flow/eco/metal_eco.py)
	mkdir -p $$(@D)
	LEFS="$(6)" python3 flow/eco/metal_eco.py scratch $(5) $(2)/patch/edits.txt $$@

$(2)/route/routed.def: $(2)/route/scratch.def $$(call sums,flow/eco/metal_route.tcl tools/wiring_check.tcl)
	LEFS="$(6)" SCRATCH_DEF=$$< ROUTED_DEF=$$@.part ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) THREADS=$(ECO_THREADS) \
	WIRING_CHECK=$(PNR_WIRING_CHECK) \
	$$(PNR) flow/eco/metal_route.tcl 2>&1 | tee $(2)/route/route.log; test $$$${PIPESTATUS[0]} -eq 0
	mv $$@.part $$@

$(2)/route/$(1).def: $(5) $(2)/patch/edits.txt $(2)/route/routed.def
	LEFS="$(6)" python3 flow/eco/metal_eco.py splice $(5) $(2)/patch/edits.txt $(2)/route/routed.def $$@

$(3)/6_1_fill.odb: $(2)/route/$(1).def $$(call sums,flow/eco/read_def.tcl)
	rm -rf $(2)/flow
	mkdir -p $$(@D)
	cp $$(dir $(4))6_1_fill.sdc $$(@D)/6_1_fill.sdc
	LEFS="$(6)" DEF=$$< DATABASE=$$@.part $$(PNR) flow/eco/read_def.tcl
	mv $$@.part $$@
endef

# Slice: the descriptor levels register on spare cells
ECO_SLICE_FLOW_HOME = $(ECO_SLICE_BUILD)/flow
ECO_SLICE_RESULTS = $(ECO_SLICE_FLOW_HOME)/results/asap7/era_slice/eco
$(eval $(call metal_eco,era_slice,$(ECO_SLICE_BUILD),$(ECO_SLICE_RESULTS),$(SLICE_RESULTS)/6_final.odb,$(SLICE_FINAL)/era_slice.def,$(SLICE_VIEW_LEFS),flow/eco/slice_patch.tcl))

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

# Synthesis of the patched top, against the patched slice's view
ECO_TOP_NETLIST = $(ECO_TOP_BUILD)/synth/era_top.v
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TOP_SYNTH_RTL = $(subst $(ECO_SRC)/rtl/era_id_bit.sv,flow/common/era_id_bit_cells.sv,$(ECO_TOP_RTL))

$(ECO_TOP_NETLIST): $(ECO_SRC)/applied $(call sums,$(TOP_SDC) flow/common/era_id_bit_cells.sv) $(ECO_SLICE_ABSTRACT)/era_slice_slow.lib $(call sums,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=era_top \
	SYNTH_RTL="$(ECO_TOP_SYNTH_RTL)" \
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

# Top: the identifier's new value on its tie cells
ECO_TOP_FLOW_HOME = $(CURDIR)/$(ECO_TOP_BUILD)/flow
ECO_TOP_RESULTS = $(ECO_TOP_FLOW_HOME)/results/asap7/era_top/eco
ECO_TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(ECO_SLICE_ABSTRACT)/era_slice.lef
$(eval $(call metal_eco,era_top,$(ECO_TOP_BUILD),$(ECO_TOP_RESULTS),$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL)/era_top.def,$(ECO_TOP_LEFS),flow/eco/top_patch.tcl))
$(ECO_TOP_BUILD)/route/routed.def $(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_SLICE_ABSTRACT)/era_slice.lef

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
# Release 1.3 is the metal-only revision, and the hand-off, the layout
# figures, the scan shift and flat timing read its layouts.
# RELEASE_REVISION=base gives them the base's layouts instead.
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

# Picture of the patched slice with the spares and the used ones marked
.PHONY: eco-picture
eco-picture: $(ECO_SLICE_FINAL)/era_slice.gds $(ECO_SLICE_FINAL)/era_slice.def $(ECO_SLICE_BUILD)/patch/edits.txt
	mkdir -p $(ECO_SLICE_BUILD)/picture doc/images
	$(KLAYOUT) -zz -r flow/eco/eco_picture.py -rd gds=$(ECO_SLICE_FINAL)/era_slice.gds \
	  -rd def=$(ECO_SLICE_FINAL)/era_slice.def -rd edits=$(ECO_SLICE_BUILD)/patch/edits.txt \
	  -rd image=$(ECO_SLICE_BUILD)/picture/era_slice_eco.png
	magick $(ECO_SLICE_BUILD)/picture/era_slice_eco.png -resize 800x doc/images/era_slice_eco.png

# Spare cells that the change uses, by kind and place, and those left
.PHONY: eco-spare-use
eco-spare-use: $(ECO_SLICE_BUILD)/patch/edits.txt $(ECO_TOP_BUILD)/patch/edits.txt $(call sums,scripts/spare_use.py)
	python3 scripts/spare_use.py era_slice $(SLICE_FINAL)/era_slice.def $(ECO_SLICE_BUILD)/patch/edits.txt > $(ECO_BUILD)/spare_use.rst.part
	echo >> $(ECO_BUILD)/spare_use.rst.part
	python3 scripts/spare_use.py era_top $(TOP_FINAL)/era_top.def $(ECO_TOP_BUILD)/patch/edits.txt >> $(ECO_BUILD)/spare_use.rst.part
	mv $(ECO_BUILD)/spare_use.rst.part $(ECO_BUILD)/spare_use.rst
	cat $(ECO_BUILD)/spare_use.rst

# Small picture of the released block, the patched top, for the README
.PHONY: eco-top-picture
eco-top-picture: $(ECO_TOP_FINAL)/era_top.def $(call sums,flow/common/picture.tcl)
	mkdir -p $(ECO_BUILD)/picture doc/images
	LEFS="$(ECO_TOP_LEFS)" DEF=$< IMAGE=$(ECO_BUILD)/picture/era_top_eco.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	magick $(ECO_BUILD)/picture/era_top_eco.png -resize 800x doc/images/era_top_release.png
