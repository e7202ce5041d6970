# Hand-off views and final layout figures

# Every source below is named by the path that its own rule builds, so make
# remakes a missing or stale view before it copies it. Include this file
# after flow/top/top.mk, which sets TOP_BUILD and TOP_RESULTS.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/final/era_top.gds
HANDOFF_BUDGETS = $(wildcard constraints/era_slice_budget_v*.tcl)
HANDOFF_MODES = func shift

HANDOFF_FILES = \
  $(HANDOFF)/gds/era_slice.gds \
  $(HANDOFF)/gds/era_top.gds \
  $(HANDOFF)/lef/era_slice.lef \
  $(HANDOFF)/lef/era_top.lef \
  $(HANDOFF)/lib/era_top_slow.lib \
  $(HANDOFF)/lib/era_top_fast.lib \
  $(HANDOFF)/lib/era_top_typical.lib \
  $(HANDOFF)/lib/era_slice_slow.lib \
  $(HANDOFF)/lib/era_slice_fast.lib \
  $(HANDOFF)/lib/era_slice_typical.lib \
  $(HANDOFF)/netlist/era_slice.v \
  $(HANDOFF)/netlist/era_top.v \
  $(HANDOFF)/spef/era_slice.spef \
  $(HANDOFF)/spef/era_top.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/constraints/era_top_$(mode).sdc $(HANDOFF)/constraints/era_slice_$(mode).sdc) \
  $(HANDOFF)/constraints/era_slice.sdc \
  $(patsubst constraints/%,$(HANDOFF)/constraints/%,$(HANDOFF_BUDGETS)) \
  $(HANDOFF)/constraints/era_top.sdc

# Slice views for the top, by the paths that the slice's rules build
# The top names them by absolute path so that its own targets never rebuild
# the slice. A hand-off from a clean checkout must build the slice first,
# so make handoff hands the top these paths instead.
HANDOFF_SLICE_VIEWS = \
  TOP_SLICE_LEF=$(SLICE_ABSTRACT)/era_slice.lef \
  TOP_SLICE_SLOW_LIB=$(SLICE_ABSTRACT)/era_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(SLICE_ABSTRACT)/era_slice_fast.lib \
  TOP_SLICE_TYPICAL_LIB=$(SLICE_ABSTRACT)/era_slice_typical.lib \
  TOP_SLICE_GDS=$(SLICE_FINAL)/era_slice.gds

define handoff_copy
mkdir -p $(@D)
cp $< $@
endef

# The flow's final stage writes the netlist and parasitics together with the
# database, so they are remade through the database's rule.
$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.odb
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb

# Layouts
$(HANDOFF)/gds/era_slice.gds: $(SLICE_FINAL)/era_slice.gds
	$(handoff_copy)

$(HANDOFF)/gds/era_top.gds: $(HANDOFF_TOP_GDS)
	$(handoff_copy)

# Slice abstract and timing views
$(HANDOFF)/lef/era_slice.lef: $(SLICE_ABSTRACT)/era_slice.lef
	$(handoff_copy)

$(HANDOFF)/lib/era_slice_%.lib: $(SLICE_ABSTRACT)/era_slice_%.lib
	$(handoff_copy)

# Block abstract and timing views
$(HANDOFF)/lef/era_top.lef: $(TOP_ABSTRACT)/era_top.lef
	$(handoff_copy)

$(HANDOFF)/lib/era_top_%.lib: $(TOP_ABSTRACT)/era_top_%.lib
	$(handoff_copy)

# Netlists and parasitics
$(HANDOFF)/netlist/era_slice.v: $(SLICE_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF)/netlist/era_top.v: $(TOP_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF)/spef/era_slice.spef: $(SLICE_RESULTS)/6_final.spef
	$(handoff_copy)

$(HANDOFF)/spef/era_top.spef: $(TOP_RESULTS)/6_final.spef
	$(handoff_copy)

# Constraints of each mode
# Each level's constraint file serves both modes through MODE and counts its
# port budgets from a register that the sign-off helper finds on the layout.
# Each mode is therefore written out resolved, as plain SDC.
handoff_mode_sdc = mkdir -p $(@D) $(HANDOFF_LOGS); \
	MODE=$* SDC=$(1) OUTPUT=$@ LEFS="$(2)" LIBS="$(3)" DATABASE=$< \
	$(PNR) scripts/write_mode_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(@F).log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/constraints/era_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb $(call sums,$(SLICE_SDC) $(SLICE_BUDGETS) scripts/write_mode_sdc.tcl)
	$(call handoff_mode_sdc,$(SLICE_SDC),$(SLICE_VIEW_LEFS),$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS))

$(HANDOFF)/constraints/era_top_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_SLOW_LIB) $(call sums,$(TOP_SDC) scripts/write_mode_sdc.tcl)
	$(call handoff_mode_sdc,$(TOP_SDC),$(TOP_LEFS),$(ASAP7_SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_SLICE_SLOW_LIB))

# Constraint sources and both budget versions
# The slice constraints source their budget file by its path from the
# repository, so the folder keeps that layout.
$(HANDOFF)/constraints/%: constraints/%
	$(handoff_copy)

# Checksums
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && md5sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST.part
	mv $(HANDOFF)/MANIFEST.part $@

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST $(HANDOFF_SLICE_VIEWS)
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF), checksums in $(HANDOFF)/MANIFEST"

# Constraints of the wrong mode
# The routed slice's flow constraints ignore MODE, so written in shift
# mode it keeps the functional period, which the writer must refuse.
.PHONY: handoff-bad
handoff-bad: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF_LOGS)
	if MODE=shift SDC=$(SLICE_RESULTS)/5_route.sdc OUTPUT=$(HANDOFF_LOGS)/wrong_mode.sdc \
	  LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" DATABASE=$< \
	  $(PNR) scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/wrong_mode.log 2>&1; then \
	  echo "handoff-bad: FAIL: constraints of the wrong mode were written"; exit 1; fi
	grep "write_mode_sdc: FAIL: clk has a period of 941.176" $(HANDOFF_LOGS)/wrong_mode.log
	@echo "handoff-bad: pass: constraints of the wrong mode were refused"

# Figures of the final layouts
# These measure the layouts as they stand and build none of them, since a
# placed top is rebuilt from synthesis. A missing layout fails the figures.
FIGURES = $(BUILD)/figures
FIGURES_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
FIGURES_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
FIGURES_COUNTS = $(FIGURES)/slice_counts.tcl
FIGURES_SLICE_NETLIST = $(SLICE_RESULTS)/1_2_yosys.v
FIGURES_TOP_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
FIGURES_CELLS = $(FIGURES)/cells.csv

.PHONY: layout-figures
layout-figures:
	mkdir -p $(FIGURES)
	rm -f $(FIGURES_COUNTS) $(FIGURES_CELLS)
	DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) SLICE_COUNTS=$(FIGURES_COUNTS) CELLS_CSV=$(FIGURES_CELLS) \
	$(PNR) scripts/layout_figures.tcl 2>&1 | tee $(FIGURES)/slice.log; slice=$${PIPESTATUS[0]}; \
	DATABASE=$(FIGURES_TOP_DB) NETLIST=$(FIGURES_TOP_NETLIST) SLICE_COUNTS=$(FIGURES_COUNTS) CELLS_CSV=$(FIGURES_CELLS) \
	$(PNR) scripts/layout_figures.tcl 2>&1 | tee $(FIGURES)/top.log; top=$${PIPESTATUS[0]}; \
	test $$slice -eq 0 -a $$top -eq 0

# Bad layouts for the figures
# u_slice1 is moved 13 um east in memory, which widens its channel past the
# limit for any channel built, and a missing database must fail as well. The
# slice is then measured against a hold target of 100 cells, which no layout
# built meets, with a buffer added under a name of no kind, and without its
# netlist.
.PHONY: layout-figures-bad
layout-figures-bad:
	mkdir -p $(FIGURES)
	if MOVE_INSTANCE="u_slice1 13" DATABASE=$(FIGURES_TOP_DB) NETLIST=$(FIGURES_TOP_NETLIST) SLICE_COUNTS=$(FIGURES_COUNTS) \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/top_moved.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: slices moved apart passed"; exit 1; fi
	grep "FAIL: channel u_slice0 to u_slice1" $(FIGURES)/top_moved.log
	if DATABASE=$(FIGURES)/missing.odb $(PNR) scripts/layout_figures.tcl > $(FIGURES)/missing.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a missing database passed"; exit 1; fi
	grep "FAIL: layout" $(FIGURES)/missing.log
	if HOLD_LIMIT=100 DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_hold_limit.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a slice over its hold target passed"; exit 1; fi
	grep "FAIL: era_slice hold cells .* at most 100$$" $(FIGURES)/slice_hold_limit.log
	if ADD_INSTANCE="spare_buffer BUFx2_ASAP7_75t_R" DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_unclassed.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a cell of no kind passed"; exit 1; fi
	grep "FAIL: era_slice placed cells by kind" $(FIGURES)/slice_unclassed.log
	if DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES)/missing.v \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_no_netlist.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a slice without its netlist passed"; exit 1; fi
	grep "FAIL: synthesized netlist" $(FIGURES)/slice_no_netlist.log
	@echo "layout-figures-bad: pass: every bad layout failed"
