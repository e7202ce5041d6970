# Hand-off views and final layout figures

# Every source below is named by the path that its own rule builds, so make
# remakes a missing or stale view before it copies it. Include this file
# after flow/top/top.mk and flow/eco/eco.mk, which set the released revision's
# layouts (RELEASE_*).
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
HANDOFF_TOP_GDS ?= $(RELEASE_TOP_FINAL)/era_top.gds
HANDOFF_BUDGETS = $(wildcard constraints/era_slice_budget_v*.tcl)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_SHIFT_CORNERS = slow fast
OPENROAD ?= openroad

# Cell views for timing the clock gates in every mode
# The kit's clock gates pass the clock only "when" the enable or the test
# enable is high, and the timer then leaves the registers behind a gate
# without a clock wherever case analysis holds the test enable, as in shift
# mode. Sign-off times them, so the hand-off's sessions read run-time copies
# of the kit's sequential views without those conditions, and the
# integration notes say so. The rule fails unless it removed some.
HANDOFF_RUN_LIBS = $(BUILD)/handoff_libs
HANDOFF_GATE_WHEN = when : "(ENA) + (!ENA \* SE)";
handoff_libs = $(patsubst $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_%,$(HANDOFF_RUN_LIBS)/asap7sc7p5t_SEQ_%,$(1))
HANDOFF_CELL_LIBS_slow = $(call handoff_libs,$(ASAP7_SLOW_CELL_LIBS))
HANDOFF_CELL_LIBS_typical = $(call handoff_libs,$(ASAP7_TYPICAL_CELL_LIBS))
HANDOFF_CELL_LIBS_fast = $(call handoff_libs,$(ASAP7_FAST_CELL_LIBS))
HANDOFF_ALL_RUN_LIBS = $(filter $(HANDOFF_RUN_LIBS)/%,$(HANDOFF_CELL_LIBS_slow) $(HANDOFF_CELL_LIBS_typical) $(HANDOFF_CELL_LIBS_fast))

$(HANDOFF_RUN_LIBS)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/$(HANDOFF_GATE_WHEN)/d' $< > $@.part
	test $$(grep -c '$(HANDOFF_GATE_WHEN)' $<) -gt 0
	test $$(grep -c '$(HANDOFF_GATE_WHEN)' $@.part) -eq 0
	mv $@.part $@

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
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF)/lib/era_top_shift_$(corner).lib $(HANDOFF)/lib/era_slice_shift_$(corner).lib) \
  $(HANDOFF)/netlist/era_slice.v \
  $(HANDOFF)/netlist/era_top.v \
  $(HANDOFF)/spef/era_slice.spef \
  $(HANDOFF)/spef/era_top.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/constraints/era_top_$(mode)_$(corner).sdc $(HANDOFF)/constraints/era_slice_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/constraints/era_slice.sdc \
  $(patsubst constraints/%,$(HANDOFF)/constraints/%,$(HANDOFF_BUDGETS)) \
  $(HANDOFF)/constraints/era_top.sdc

# Slice views for the top, by the paths that the slice's rules build
# The top names them by absolute path so that its own targets never rebuild
# the slice. A hand-off from a clean checkout must build the slice first, so
# make handoff hands the top these paths instead.
HANDOFF_SLICE_VIEWS = \
  TOP_SLICE_LEF=$(RELEASE_SLICE_ABSTRACT)/era_slice.lef \
  TOP_SLICE_SLOW_LIB=$(RELEASE_SLICE_ABSTRACT)/era_slice_slow.lib \
  TOP_SLICE_FAST_LIB=$(RELEASE_SLICE_ABSTRACT)/era_slice_fast.lib \
  TOP_SLICE_TYPICAL_LIB=$(RELEASE_SLICE_ABSTRACT)/era_slice_typical.lib \
  TOP_SLICE_GDS=$(RELEASE_SLICE_FINAL)/era_slice.gds

define handoff_copy
mkdir -p $(@D)
cp $< $@
endef

# The flow's final stage writes the netlist and parasitics together with the
# database, so they are remade through the database's rule.
$(RELEASE_SLICE_RESULTS)/6_final.v $(RELEASE_SLICE_RESULTS)/6_final.spef: $(RELEASE_SLICE_RESULTS)/6_final.odb
$(RELEASE_TOP_RESULTS)/6_final.v $(RELEASE_TOP_RESULTS)/6_final.spef: $(RELEASE_TOP_RESULTS)/6_final.odb

# Layouts
$(HANDOFF)/gds/era_slice.gds: $(RELEASE_SLICE_FINAL)/era_slice.gds
	$(handoff_copy)

$(HANDOFF)/gds/era_top.gds: $(HANDOFF_TOP_GDS)
	$(handoff_copy)

# Slice abstract and timing views
$(HANDOFF)/lef/era_slice.lef: $(RELEASE_SLICE_ABSTRACT)/era_slice.lef
	$(handoff_copy)

$(HANDOFF)/lib/era_slice_%.lib: $(RELEASE_SLICE_ABSTRACT)/era_slice_%.lib
	$(handoff_copy)

# Block abstract and timing views
$(HANDOFF)/lef/era_top.lef: $(RELEASE_TOP_ABSTRACT)/era_top.lef
	$(handoff_copy)

$(HANDOFF)/lib/era_top_%.lib: $(RELEASE_TOP_ABSTRACT)/era_top_%.lib
	$(handoff_copy)

# Netlists and parasitics
$(HANDOFF)/netlist/era_slice.v: $(RELEASE_SLICE_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF)/netlist/era_top.v: $(RELEASE_TOP_RESULTS)/6_final.v
	$(handoff_copy)

# The parasitics are extracted from the final DEF as sign-off extracts it,
# and the date in the header is left empty so that a rebuild repeats.
handoff_spef = mkdir -p $(@D) $(HANDOFF_LOGS); \
	LEFS="$(1)" DEF=$< PLATFORM_DIR=$(ASAP7_DIR) SPEF=$@.part \
	$(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/write_spef.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1; status=$$?; \
	grep '^write_spef' $(HANDOFF_LOGS)/$(@F).log; test $$status -eq 0 && \
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@.part && mv $@.part $@

$(HANDOFF)/spef/era_slice.spef: $(RELEASE_SLICE_FINAL)/era_slice.def $(call sums,scripts/write_spef.tcl)
	$(call handoff_spef,$(SLICE_VIEW_LEFS))

$(HANDOFF)/spef/era_top.spef: $(RELEASE_TOP_FINAL)/era_top.def $(HANDOFF)/lef/era_slice.lef $(call sums,scripts/write_spef.tcl)
	$(call handoff_spef,$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(HANDOFF)/lef/era_slice.lef)

# Shift-mode timing views
# The functional views are the abstract's (make slice-abstract and the top's
# abstract rules). The shift-mode views come from the same script with
# MODE=shift, at SS and FF, one corner a session, with the clock gates'
# views above, and the block's are written over the slices' shift-mode
# views of the same corner.
TOP_SLICE_SHIFT_SLOW_LIB ?= $(RELEASE_SLICE_ABSTRACT)/era_slice_shift_slow.lib
TOP_SLICE_SHIFT_FAST_LIB ?= $(RELEASE_SLICE_ABSTRACT)/era_slice_shift_fast.lib

$(RELEASE_SLICE_ABSTRACT)/era_slice_shift_%.lib: $(RELEASE_SLICE_RESULTS)/6_final.odb $(HANDOFF_ALL_RUN_LIBS) $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	CORNER=$* MODE=shift LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(HANDOFF_CELL_LIBS_$*) $(SLICE_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=1 ROUTED=1 PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) ABSTRACT_DIR=$(RELEASE_SLICE_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(RELEASE_SLICE_ABSTRACT)_shift_$*.log; test $${PIPESTATUS[0]} -eq 0

$(RELEASE_TOP_ABSTRACT)/era_top_shift_slow.lib: $(TOP_SLICE_SHIFT_SLOW_LIB)
$(RELEASE_TOP_ABSTRACT)/era_top_shift_fast.lib: $(TOP_SLICE_SHIFT_FAST_LIB)
$(RELEASE_TOP_ABSTRACT)/era_top_shift_%.lib: $(RELEASE_TOP_RESULTS)/6_final.odb $(HANDOFF_ALL_RUN_LIBS) $(call sums,flow/slice/abstract.tcl) $(call sums,$(TOP_SDC))
	CORNER=$* ABSTRACT_NAME=era_top MODE=shift LEFS="$(TOP_LEFS)" \
	LIBS="$(HANDOFF_CELL_LIBS_$*) $(TOP_MACRO_LIBS) $(filter %/era_slice_shift_$*.lib,$^)" CLOCK_TREE_BUILT=1 ROUTED=1 \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(TOP_SDC) ABSTRACT_DIR=$(RELEASE_TOP_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(RELEASE_TOP_ABSTRACT)_shift_$*.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/lib/era_slice_shift_%.lib: $(RELEASE_SLICE_ABSTRACT)/era_slice_shift_%.lib
	$(handoff_copy)

$(HANDOFF)/lib/era_top_shift_%.lib: $(RELEASE_TOP_ABSTRACT)/era_top_shift_%.lib
	$(handoff_copy)

# Constraints of each mode and corner
# Each level's constraint file serves both modes through MODE and counts its
# port budgets from the register nearest the mean clock arrival, which
# differs between corners. Each mode is therefore written out resolved, as
# plain SDC, at SS, TT and FF, each in a session of its own with that corner's
# views and the released parasitics. The stem is MODE_CORNER.
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))
handoff_mode_sdc = mkdir -p $(@D) $(HANDOFF_LOGS); \
	LEVEL=$(1) MODE=$(handoff_mode) CORNER=$(handoff_corner) SDC=$(2) OUTPUT=$@ LEFS="$(3)" LIBS="$(4)" \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1).spef \
	$(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1; status=$$?; \
	grep '^write_mode_sdc' $(HANDOFF_LOGS)/$(@F).log; test $$status -eq 0

$(HANDOFF)/constraints/era_slice_%.sdc: $(HANDOFF)/netlist/era_slice.v $(HANDOFF)/spef/era_slice.spef $(HANDOFF_ALL_RUN_LIBS) $(call sums,$(SLICE_SDC) $(SLICE_BUDGETS) scripts/write_mode_sdc.tcl)
	$(call handoff_mode_sdc,era_slice,$(SLICE_SDC),$(SLICE_VIEW_LEFS),$(HANDOFF_CELL_LIBS_$(handoff_corner)) $(SLICE_MACRO_LIBS))

# The block is timed over the slices' functional views in both modes, as
# sign-off times it.
$(HANDOFF)/constraints/era_top_%.sdc: $(HANDOFF)/netlist/era_top.v $(HANDOFF)/spef/era_top.spef $(HANDOFF_ALL_RUN_LIBS) \
  $(HANDOFF)/lef/era_slice.lef $(foreach corner,slow typical fast,$(HANDOFF)/lib/era_slice_$(corner).lib) $(call sums,$(TOP_SDC) scripts/write_mode_sdc.tcl)
	$(call handoff_mode_sdc,era_top,$(TOP_SDC),$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(HANDOFF)/lef/era_slice.lef,$(HANDOFF_CELL_LIBS_$(handoff_corner)) $(TOP_MACRO_LIBS) $(HANDOFF)/lib/era_slice_$(handoff_corner).lib)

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
handoff-bad: $(HANDOFF)/netlist/era_slice.v $(HANDOFF)/spef/era_slice.spef $(HANDOFF_ALL_RUN_LIBS)
	mkdir -p $(HANDOFF_LOGS)
	if LEVEL=era_slice MODE=shift CORNER=slow SDC=$(SLICE_RESULTS)/5_route.sdc OUTPUT=$(HANDOFF_LOGS)/wrong_mode.sdc \
	  LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(HANDOFF_CELL_LIBS_slow) $(SLICE_MACRO_LIBS)" \
	  NETLIST=$(HANDOFF)/netlist/era_slice.v SPEF=$(HANDOFF)/spef/era_slice.spef \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/wrong_mode.log 2>&1; then \
	  echo "handoff-bad: FAIL: constraints of the wrong mode were written"; exit 1; fi
	grep "write_mode_sdc: FAIL: clk has a period of 941.176" $(HANDOFF_LOGS)/wrong_mode.log
	@echo "handoff-bad: pass: constraints of the wrong mode were refused"

# Figures of the final layouts
# These measure the layouts as they stand and build none of them, since a
# placed top is rebuilt from synthesis. A missing layout fails the figures.
FIGURES = $(BUILD)/figures
FIGURES_SLICE_DB ?= $(RELEASE_SLICE_RESULTS)/6_final.odb
FIGURES_TOP_DB ?= $(firstword $(wildcard $(RELEASE_TOP_RESULTS)/6_final.odb) $(RELEASE_TOP_RESULTS)/3_place.odb)
FIGURES_COUNTS = $(FIGURES)/slice_counts.tcl
# The layouts keep the base synthesis's cell names, so the functional cells
# are told by those of the base netlists in either revision.
FIGURES_SLICE_NETLIST = $(SLICE_NETLIST)
FIGURES_TOP_NETLIST = $(TOP_NETLIST)
FIGURES_CELLS = $(FIGURES)/cells.csv
# The spare plan is read from each level's flow settings.
FIGURES_SLICE_SPARES = flow/common/spares.mk flow/slice/config.mk
FIGURES_TOP_SPARES = flow/common/spares.mk flow/top/config.mk

.PHONY: layout-figures
layout-figures:
	mkdir -p $(FIGURES)
	rm -f $(FIGURES_COUNTS) $(FIGURES_CELLS)
	DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) SPARE_CONFIG="$(FIGURES_SLICE_SPARES)" \
	SLICE_COUNTS=$(FIGURES_COUNTS) CELLS_CSV=$(FIGURES_CELLS) \
	$(PNR) scripts/layout_figures.tcl 2>&1 | tee $(FIGURES)/slice.log; slice=$${PIPESTATUS[0]}; \
	DATABASE=$(FIGURES_TOP_DB) NETLIST=$(FIGURES_TOP_NETLIST) SPARE_CONFIG="$(FIGURES_TOP_SPARES)" \
	SLICE_COUNTS=$(FIGURES_COUNTS) CELLS_CSV=$(FIGURES_CELLS) \
	$(PNR) scripts/layout_figures.tcl 2>&1 | tee $(FIGURES)/top.log; top=$${PIPESTATUS[0]}; \
	test $$slice -eq 0 -a $$top -eq 0

# Bad layouts for the figures
# u_slice1 is moved 13 um east in memory, which widens its channel past the
# limit for any channel built, and a missing database must fail as well. The
# slice is then measured against a hold target of 100 cells, which no layout
# built meets, with a buffer added under a name of no kind, without its
# netlist, and from a copy of its final DEF without the spare groups that
# stand within 100 um of spare_0, which is more than the spacing bound of
# twice the pitch, so that the cells around spare_0 lose every group in reach.
FIGURES_SLICE_DEF ?= $(RELEASE_SLICE_FINAL)/era_slice.def
FIGURES_SPARE_GAP_UM = 100

.PHONY: layout-figures-bad
layout-figures-bad:
	mkdir -p $(FIGURES)
	if MOVE_INSTANCE="u_slice1 13" DATABASE=$(FIGURES_TOP_DB) NETLIST=$(FIGURES_TOP_NETLIST) SPARE_CONFIG="$(FIGURES_TOP_SPARES)" \
	  SLICE_COUNTS=$(FIGURES_COUNTS) $(PNR) scripts/layout_figures.tcl > $(FIGURES)/top_moved.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: slices moved apart passed"; exit 1; fi
	grep "FAIL: channel u_slice0 to u_slice1" $(FIGURES)/top_moved.log
	if DATABASE=$(FIGURES)/missing.odb $(PNR) scripts/layout_figures.tcl > $(FIGURES)/missing.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a missing database passed"; exit 1; fi
	grep "FAIL: layout" $(FIGURES)/missing.log
	if HOLD_LIMIT=100 DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) SPARE_CONFIG="$(FIGURES_SLICE_SPARES)" \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_hold_limit.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a slice over its hold target passed"; exit 1; fi
	grep "FAIL: era_slice hold cells .* at most 100$$" $(FIGURES)/slice_hold_limit.log
	if ADD_INSTANCE="stray_buffer BUFx2_ASAP7_75t_R" DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES_SLICE_NETLIST) \
	  SPARE_CONFIG="$(FIGURES_SLICE_SPARES)" $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_unclassed.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a cell of no kind passed"; exit 1; fi
	grep "FAIL: era_slice placed cells by kind" $(FIGURES)/slice_unclassed.log
	if DATABASE=$(FIGURES_SLICE_DB) NETLIST=$(FIGURES)/missing.v SPARE_CONFIG="$(FIGURES_SLICE_SPARES)" \
	  $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_no_netlist.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a slice without its netlist passed"; exit 1; fi
	grep "FAIL: synthesized netlist" $(FIGURES)/slice_no_netlist.log
	python3 scripts/spare_fault.py $(FIGURES_SLICE_DEF) $(FIGURES)/slice_spares_removed.def $(FIGURES_SPARE_GAP_UM)
	if DEF=$(FIGURES)/slice_spares_removed.def LEFS="$(SLICE_VIEW_LEFS)" NETLIST=$(FIGURES_SLICE_NETLIST) \
	  SPARE_CONFIG="$(FIGURES_SLICE_SPARES)" $(PNR) scripts/layout_figures.tcl > $(FIGURES)/slice_spares_removed.log 2>&1; then \
	  echo "layout-figures-bad: FAIL: a slice with a region bare of spares passed"; exit 1; fi
	grep "FAIL: era_slice function cells within" $(FIGURES)/slice_spares_removed.log
	@echo "layout-figures-bad: pass: every bad layout failed"

# Timing of the released views
# Each level is timed in each mode at SS, TT and FF, one session each, from
# the released netlist, parasitics and Liberty views and the released
# constraint file of that mode and corner, as an integrator would time it.
# The block is timed over the slices' functional views of the corner, as
# sign-off times it. The worst setup and hold slack of each session must
# equal the sign-off run's figure of the same level, mode and corner
# (HANDOFF_SIGNOFF, by default the runs that make signoff records) within
# HANDOFF_TOLERANCE_PS.
HANDOFF_TIMING = $(BUILD)/handoff_timing
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TOLERANCE_PS ?= 0.1
HANDOFF_TIMING_JOBS ?= 6
HANDOFF_LEVELS = era_slice era_top
HANDOFF_TIMING_ROWS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner).csv)))
HANDOFF_MACRO_LIBS_era_slice = $(SLICE_MACRO_LIBS)
HANDOFF_MACRO_LIBS_era_top = $(TOP_MACRO_LIBS)

# The stem is LEVEL_MODE_CORNER, and the level's name holds one underscore.
handoff_timing_level = $(subst $(eval) ,_,$(wordlist 1,2,$(subst _, ,$*)))
handoff_timing_mode = $(word 3,$(subst _, ,$*))
handoff_timing_corner = $(word 4,$(subst _, ,$*))

HANDOFF_LEFS_era_slice = $(SLICE_VIEW_LEFS)
HANDOFF_LEFS_era_top = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(HANDOFF)/lef/era_slice.lef
handoff_timing_run = LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1).spef SDC=$(4) OUTPUT=$(5) \
	LEFS="$(HANDOFF_LEFS_$(1))" \
	LIBS="$(HANDOFF_CELL_LIBS_$(3)) $(HANDOFF_MACRO_LIBS_$(1)) $(if $(filter era_top,$(1)),$(HANDOFF)/lib/era_slice_$(3).lib)" \
	$(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/handoff_timing.tcl

$(HANDOFF_TIMING)/%.csv: $(HANDOFF)/MANIFEST $(HANDOFF_ALL_RUN_LIBS) $(call sums,scripts/handoff_timing.tcl)
	mkdir -p $(@D)
	$(call handoff_timing_run,$(handoff_timing_level),$(handoff_timing_mode),$(handoff_timing_corner),$(HANDOFF)/constraints/$*.sdc,$@.part) \
	  > $(HANDOFF_TIMING)/$*.log 2>&1; status=$$?; \
	grep '^handoff_timing' $(HANDOFF_TIMING)/$*.log; test $$status -eq 0
	mv $@.part $@

.PHONY: handoff-timing handoff-timing-bad
handoff-timing:
	$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) $(HANDOFF_TIMING_ROWS)
	python3 scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --table $(HANDOFF_TIMING)/table.txt $(HANDOFF_TIMING_ROWS)

# Bad inputs for the timing of the released views
# A file of another corner must be refused, and a file whose hold
# uncertainty was raised by 20 ps must give a figure that differs from
# sign-off's.
HANDOFF_BAD = $(HANDOFF_TIMING)/bad
handoff-timing-bad: $(HANDOFF_TIMING)/era_slice_func_fast.csv
	mkdir -p $(HANDOFF_BAD)
	if $(call handoff_timing_run,era_slice,func,fast,$(HANDOFF)/constraints/era_slice_func_slow.sdc,$(HANDOFF_BAD)/other_corner.csv) \
	  > $(HANDOFF_BAD)/other_corner.log 2>&1; then \
	  echo "handoff-timing-bad: FAIL: a file of another corner was read"; exit 1; fi
	grep "handoff_timing: FAIL: .* begins with '# era_slice constraints in func mode at SS (slow)'" $(HANDOFF_BAD)/other_corner.log
	sed 's/^set_clock_uncertainty -hold 8.0000 /set_clock_uncertainty -hold 28.0000 /' \
	  $(HANDOFF)/constraints/era_slice_func_fast.sdc > $(HANDOFF_BAD)/era_slice_func_fast.sdc
	! cmp -s $(HANDOFF)/constraints/era_slice_func_fast.sdc $(HANDOFF_BAD)/era_slice_func_fast.sdc
	$(call handoff_timing_run,era_slice,func,fast,$(HANDOFF_BAD)/era_slice_func_fast.sdc,$(HANDOFF_BAD)/era_slice_func_fast.csv) \
	  > $(HANDOFF_BAD)/raised_hold.log 2>&1
	if python3 scripts/handoff_compare.py --signoff $(HANDOFF_SIGNOFF) --tolerance $(HANDOFF_TOLERANCE_PS) \
	  $(HANDOFF_BAD)/era_slice_func_fast.csv > $(HANDOFF_BAD)/compare.log 2>&1; then \
	  echo "handoff-timing-bad: FAIL: a raised hold uncertainty passed"; cat $(HANDOFF_BAD)/compare.log; exit 1; fi
	cat $(HANDOFF_BAD)/compare.log
	grep "handoff_compare: FAIL: era_slice func FF hold" $(HANDOFF_BAD)/compare.log
	@echo "handoff-timing-bad: pass: a file of another corner and a raised hold uncertainty both failed"

# A bad copy for the GDS writer's comparison
# The released slice GDS must hold what the merged GDS holds. A copy of it
# with one M3 box widened by 1 nm, one removed and one added must fail, with
# the four boxes that differ listed. The layouts are read as they stand and
# none is built here.
GDS_COMPARE = $(BUILD)/gds_compare
GDS_COMPARE_MERGED ?= $(RELEASE_SLICE_RESULTS)/6_final.gds
GDS_COMPARE_COPY ?= $(RELEASE_SLICE_FINAL)/era_slice.gds

.PHONY: gds-compare-bad
gds-compare-bad:
	mkdir -p $(GDS_COMPARE)
	$(WRITE_GDS) -rd input=$(GDS_COMPARE_MERGED) -rd compare=$(GDS_COMPARE_COPY)
	$(KLAYOUT) -zz -r scripts/gds_fault.py -rd input=$(GDS_COMPARE_COPY) -rd output=$(GDS_COMPARE)/era_slice_bad.gds
	if $(WRITE_GDS) -rd input=$(GDS_COMPARE_MERGED) -rd compare=$(GDS_COMPARE)/era_slice_bad.gds > $(GDS_COMPARE)/bad.log 2>&1; then \
	  cat $(GDS_COMPARE)/bad.log; echo "gds-compare-bad: FAIL: a copy with three boxes at fault passed"; exit 1; fi
	cat $(GDS_COMPARE)/bad.log
	grep -q "^write_gds: FAIL: .* (4 differences listed)$$" $(GDS_COMPARE)/bad.log
	test $$(grep -c "^write_gds: box only in the input: cell era_slice layer 30/0 " $(GDS_COMPARE)/bad.log) -eq 2
	test $$(grep -c "^write_gds: box only in the copy: cell era_slice layer 30/0 " $(GDS_COMPARE)/bad.log) -eq 2
	@echo "gds-compare-bad: pass: the released copy passed, and the copy with a box changed, one removed and one added failed"

# Shift-mode views read back
# Each shift-mode view is read alone in a session of its own, wrapped in a
# netlist of one instance and timed with the released constraint file of
# its level and corner, less the reference pin. Every arc and check of the
# view must be read, and the slack at every port must equal the figure of
# that port in the sign-off run's shift-mode timing (HANDOFF_SIGNOFF) within
# a share of the level's mean clock arrival at that corner.
# The layout tool writes the views without derates, while sign-off derates
# every delay inside a level by 5% and, at the top, the slices' early delays
# by 15%. The session puts the 5% on the view's arcs, but not on its setup
# and hold values nor on the slices inside the block's view. A port's figure
# rests on a clock path and a data path inside the level, each about as long
# as the clock insertion at most, so the share is 10% in the slice (5% on
# each) and 20% at the top (5% and 15%).
HANDOFF_SHIFT = $(BUILD)/handoff_shift
HANDOFF_SHIFT_VIEWS ?= $(HANDOFF)
HANDOFF_SHIFT_ROOT ?= .
HANDOFF_SHIFT_SHARE_era_slice ?= 0.10
HANDOFF_SHIFT_SHARE_era_top ?= 0.20
HANDOFF_SHIFT_ROWS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_SHIFT)/$(level)_shift_$(corner).csv))
HANDOFF_SHIFT_CELL_LIBS_slow = $(ASAP7_SLOW_CELL_LIBS)
HANDOFF_SHIFT_CELL_LIBS_fast = $(ASAP7_FAST_CELL_LIBS)
handoff_shift_level = $(subst $(eval) ,_,$(wordlist 1,2,$(subst _, ,$(1))))
handoff_shift_corner = $(word 4,$(subst _, ,$(1)))
handoff_shift_run = LEVEL=$(1) CORNER=$(2) VIEW=$(3) SDC=$(HANDOFF_SHIFT_VIEWS)/constraints/$(1)_shift_$(2).sdc \
	LIBS="$(HANDOFF_SHIFT_CELL_LIBS_$(2))" OUTPUT=$(4) $(PNR) scripts/handoff_shift_view.tcl
handoff_shift_compare = python3 scripts/handoff_shift_compare.py --signoff $(HANDOFF_SIGNOFF) --root $(HANDOFF_SHIFT_ROOT) \
	$(foreach level,$(HANDOFF_LEVELS),--share $(level)=$(HANDOFF_SHIFT_SHARE_$(level)))

# The stem is LEVEL_shift_CORNER.
$(HANDOFF_SHIFT)/%.csv: $(HANDOFF_SHIFT_VIEWS)/lib/%.lib $(HANDOFF_SHIFT_VIEWS)/constraints/%.sdc $(call sums,scripts/handoff_shift_view.tcl)
	mkdir -p $(@D)
	$(call handoff_shift_run,$(call handoff_shift_level,$*),$(call handoff_shift_corner,$*),$<,$@.part) > $(HANDOFF_SHIFT)/$*.log 2>&1; \
	status=$$?; grep '^handoff_shift_view' $(HANDOFF_SHIFT)/$*.log; test $$status -eq 0
	mv $@.part $@

.PHONY: handoff-shift-views handoff-shift-views-bad
handoff-shift-views: $(HANDOFF_SHIFT_ROWS)
	$(handoff_shift_compare) --table $(HANDOFF_SHIFT)/table.txt $(HANDOFF_SHIFT_ROWS)

# Bad views for the read-back
# One clock-to-output arc of the slice's SS view made 40 ps later must fail
# the comparison at its port. A view cut off halfway must fail to be read,
# and the block's FF view must be refused under the name of its SS view and,
# renamed inside, fail on its figures.
HANDOFF_SHIFT_BAD = $(HANDOFF_SHIFT)/bad
HANDOFF_SHIFT_BAD_PIN = scan_out[0]
handoff_shift_bad_run = $(call handoff_shift_run,$(1),slow,$(HANDOFF_SHIFT_BAD)/$(2).lib,$(HANDOFF_SHIFT_BAD)/$(2).csv) \
	> $(HANDOFF_SHIFT_BAD)/$(2).log 2>&1

handoff-shift-views-bad:
	mkdir -p $(HANDOFF_SHIFT_BAD)
	python3 scripts/shift_view_fault.py $(HANDOFF_SHIFT_VIEWS)/lib/era_slice_shift_slow.lib '$(HANDOFF_SHIFT_BAD_PIN)' 40 \
	  $(HANDOFF_SHIFT_BAD)/late_arc.lib
	$(call handoff_shift_bad_run,era_slice,late_arc); status=$$?; grep '^handoff_shift_view' $(HANDOFF_SHIFT_BAD)/late_arc.log; test $$status -eq 0
	if $(handoff_shift_compare) $(HANDOFF_SHIFT_BAD)/late_arc.csv > $(HANDOFF_SHIFT_BAD)/late_arc_compare.log 2>&1; then \
	  cat $(HANDOFF_SHIFT_BAD)/late_arc_compare.log; echo "handoff-shift-views-bad: FAIL: a view with a late arc passed"; exit 1; fi
	cat $(HANDOFF_SHIFT_BAD)/late_arc_compare.log
	grep -qF "handoff_shift_compare: FAIL: era_slice_shift_slow $(HANDOFF_SHIFT_BAD_PIN) setup slack" $(HANDOFF_SHIFT_BAD)/late_arc_compare.log
	head -c $$(( $$(wc -c < $(HANDOFF_SHIFT_VIEWS)/lib/era_slice_shift_slow.lib) / 2 )) $(HANDOFF_SHIFT_VIEWS)/lib/era_slice_shift_slow.lib \
	  > $(HANDOFF_SHIFT_BAD)/half.lib
	if $(call handoff_shift_bad_run,era_slice,half); then \
	  cat $(HANDOFF_SHIFT_BAD)/half.log; echo "handoff-shift-views-bad: FAIL: a view cut off halfway was read"; exit 1; fi
	grep "ERROR\|FAIL" $(HANDOFF_SHIFT_BAD)/half.log
	cp $(HANDOFF_SHIFT_VIEWS)/lib/era_top_shift_fast.lib $(HANDOFF_SHIFT_BAD)/other_corner.lib
	if $(call handoff_shift_bad_run,era_top,other_corner); then \
	  cat $(HANDOFF_SHIFT_BAD)/other_corner.log; echo "handoff-shift-views-bad: FAIL: a view of another corner was read"; exit 1; fi
	grep "handoff_shift_view: FAIL: .* holds no cell era_top in a library era_top_shift_slow" $(HANDOFF_SHIFT_BAD)/other_corner.log
	sed 's/^library (era_top_shift_fast)/library (era_top_shift_slow)/' $(HANDOFF_SHIFT_VIEWS)/lib/era_top_shift_fast.lib \
	  > $(HANDOFF_SHIFT_BAD)/renamed.lib
	$(call handoff_shift_bad_run,era_top,renamed); status=$$?; grep '^handoff_shift_view' $(HANDOFF_SHIFT_BAD)/renamed.log; test $$status -eq 0
	if $(handoff_shift_compare) $(HANDOFF_SHIFT_BAD)/renamed.csv > $(HANDOFF_SHIFT_BAD)/renamed_compare.log 2>&1; then \
	  cat $(HANDOFF_SHIFT_BAD)/renamed_compare.log; echo "handoff-shift-views-bad: FAIL: FF figures passed at SS"; exit 1; fi
	grep "figures differ\|^era_top_shift_slow " $(HANDOFF_SHIFT_BAD)/renamed_compare.log
	@echo "handoff-shift-views-bad: pass: a late arc, a view cut off halfway and a view of another corner all failed"
