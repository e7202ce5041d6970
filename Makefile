# Chamomile-ERA build

SHELL = /bin/bash
.DEFAULT_GOAL = help

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
THREADS = 6

# Content stamps
# Each stage depends on the checksums of its source files, so that it is redone
# when their content changes and not when a checkout only renews their dates.
sums = $(patsubst %,$(BUILD)/sums/%.md5,$(1))

$(BUILD)/sums/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/common/asap7.mk

# Slice sources and parameters
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/era_slice.json"))["files"]))')
DESC_DEPTH ?= 32
SLICE_SDC = constraints/era_slice.sdc
SLICE_BUDGETS = $(wildcard constraints/era_slice_budget_v*.tcl)
SLICE_BUILD = $(BUILD)/slice
SLICE_NETLIST = $(SLICE_BUILD)/synth/era_slice.v

# Continuous integration runs these in order
CI_TARGETS = ci-function four-state ci-slice-place ci-slice-floorplan ci-slice-eq ci-slice-early \
  ci-slice-views ci-top-place ci-top-floorplan ci-top-early

# Check the sources and the bench at both levels, with the mutants of both
# and the coverage of the block, whose files hold every module
.PHONY: ci-function
ci-function:
	signoff run signoff/era_slice.toml --only lock,design,bench,mutants
	signoff run signoff/era_top.toml --only lock,design,bench,mutants,coverage

# Write the slice's views from its placement, for the top's CI run
.PHONY: ci-slice-views
ci-slice-views:
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_STAGE=3_place

.PHONY: test
test:
	for target in $(CI_TARGETS); do $(MAKE) --no-print-directory $$target || exit 1; done

.PHONY: help
help:
	@echo "make slice-synth         synthesize era_slice into $(SLICE_NETLIST)"
	@echo "make slice-place         floorplan, scan and placement of era_slice"
	@echo "make slice-cts           clock tree and timing repair of era_slice"
	@echo "make slice-final         routing, fill and GDS of era_slice into $(SLICE_BUILD)/final"
	@echo "make slice-abstract      abstract LEF and timing views of era_slice"
	@echo "make ci-slice-place      CI: synthesis and placement with the flow's checks"
	@echo "make ci-slice-floorplan  CI: placed slice against the floorplan and scan targets"
	@echo "make ci-slice-eq         CI: equivalence of the placed netlist with the RTL"
	@echo "make ci-slice-early      CI: early sign-off of the placed slice"
	@echo "make test                every CI target in turn"
	@echo "make model               protocol models"

# Synthesis
$(SLICE_NETLIST): $(call sums,$(SLICE_RTL)) $(call sums,$(SLICE_SDC)) $(call sums,$(SLICE_BUDGETS)) $(call sums,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=era_slice \
	SYNTH_RTL="$(SLICE_RTL)" \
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

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# Slice layout
# The flow takes the netlist as given. A new netlist clears the flow's
# results, since make is told to take its copy of the netlist as old.
SLICE_FLOW_HOME = $(SLICE_BUILD)/flow
SLICE_RESULTS = $(SLICE_FLOW_HOME)/results/asap7/era_slice/base
SLICE_DEFS = $(SLICE_BUILD)/def
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDF*_L SDF*_SL ICG* DFFHQx4* DFF*_L DFF*_SL
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SLICE_NETLIST) \
	-o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(call sums,$(SLICE_SDC)) $(call sums,$(SLICE_BUDGETS))
	rm -rf $(SLICE_FLOW_HOME) $(SLICE_DEFS)
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $@
	cp $(SLICE_SDC) $(@D)/1_2_yosys.sdc

SLICE_FLOW_SETTINGS = flow/slice/config.mk flow/common/asap7.mk \
	flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/pdn.tcl \
	flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
	flow/common/spares.mk flow/common/spares.tcl

# The flow judges its stages by date alone, so a changed setting clears the
# stage that it feeds and those after it first.
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_2_yosys.v $(call sums,$(SLICE_FLOW_SETTINGS))
	rm -f $(foreach stage,2 3 4 5 6,$(SLICE_RESULTS)/$(stage)_*)
	$(SLICE_FLOW) $(CURDIR)/$@

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) $(CURDIR)/$@

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) $(CURDIR)/$@

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call sums,flow/slice/cts.tcl flow/slice/cts_wires.tcl flow/slice/sram_clock.tcl flow/common/scan_order.tcl)
	rm -f $(foreach stage,4 5 6,$(SLICE_RESULTS)/$(stage)_*)
	$(SLICE_FLOW) $(CURDIR)/$@

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_FLOW) $(CURDIR)/$@

$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds &: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) $(CURDIR)/$(SLICE_RESULTS)/6_final.gds

# Hand the final layout over under the slice's name
# The GDS is written again without the stream's dates, so that a rebuild of
# one commit gives the same bytes; the script compares the copy with the
# merged GDS shape by shape.
SLICE_FINAL = $(SLICE_BUILD)/final
KLAYOUT ?= klayout
WRITE_GDS = $(KLAYOUT) -zz -r scripts/write_gds.py

$(SLICE_FINAL)/era_slice.def $(SLICE_FINAL)/era_slice.gds &: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds $(call sums,scripts/write_gds.py)
	mkdir -p $(SLICE_FINAL)
	DATABASE=$< DEF=$(SLICE_FINAL)/era_slice.def $(PNR) flow/common/write_def.tcl
	$(WRITE_GDS) -rd input=$(SLICE_RESULTS)/6_final.gds -rd output=$(SLICE_FINAL)/era_slice.gds

# Export each stage as DEF
$(SLICE_DEFS)/%.def: $(SLICE_RESULTS)/%.odb $(call sums,flow/common/write_def.tcl)
	mkdir -p $(@D)
	DATABASE=$< DEF=$@ $(PNR) flow/common/write_def.tcl

# Draw a stage
$(SLICE_DEFS)/%.png: $(SLICE_DEFS)/%.def $(call sums,flow/common/picture.tcl)
	LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl

# Time a stage at the slow corner
$(SLICE_BUILD)/timing/%/setup.txt: $(SLICE_RESULTS)/%.odb $(call sums,flow/common/report_timing.tcl) $(call sums,$(SLICE_SDC))
	mkdir -p $(@D)
	LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) REPORTS=$(@D) \
	CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$*),0,1) ROUTED=$(if $(filter 5_% 6_%,$*),1,0) \
	$(PNR) flow/common/report_timing.tcl 2>&1 | tee $(@D).log

.PHONY: slice-floorplan slice-place slice-cts slice-final
slice-floorplan: $(SLICE_DEFS)/2_floorplan.def
slice-place: slice-floorplan $(SLICE_DEFS)/3_place.def
slice-cts: slice-place $(SLICE_DEFS)/4_cts.def
slice-final: slice-cts $(SLICE_DEFS)/5_route.def $(SLICE_FINAL)/era_slice.def $(SLICE_FINAL)/era_slice.gds

# Abstract and timing views for the top
# Each corner is written in a session of its own, from the routed slice, so
# that the views carry its insertion delay and extracted wires.
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract
SLICE_VIEW_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(SLICE_MACRO_LEFS)

$(SLICE_ABSTRACT)/era_slice.lef $(SLICE_ABSTRACT)/era_slice_slow.lib $(SLICE_ABSTRACT)/era_slice_slow_registers.txt &: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	CORNER=slow LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(SLICE_ABSTRACT_STAGE)),0,1) \
	ROUTED=$(if $(filter 5_% 6_%,$(SLICE_ABSTRACT_STAGE)),1,0) \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)_slow.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_ABSTRACT)/era_slice_fast.lib: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	CORNER=fast LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(ASAP7_FAST_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(SLICE_ABSTRACT_STAGE)),0,1) \
	ROUTED=$(if $(filter 5_% 6_%,$(SLICE_ABSTRACT_STAGE)),1,0) \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)_fast.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_ABSTRACT)/era_slice_typical.lib: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(call sums,flow/slice/abstract.tcl) $(call sums,$(SLICE_SDC))
	CORNER=typical LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(ASAP7_TYPICAL_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(SLICE_ABSTRACT_STAGE)),0,1) \
	ROUTED=$(if $(filter 5_% 6_%,$(SLICE_ABSTRACT_STAGE)),1,0) \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	$(PNR) flow/slice/abstract.tcl 2>&1 | tee $(SLICE_ABSTRACT)_typical.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: slice-abstract
slice-abstract: $(SLICE_ABSTRACT)/era_slice.lef $(SLICE_ABSTRACT)/era_slice_slow.lib $(SLICE_ABSTRACT)/era_slice_fast.lib $(SLICE_ABSTRACT)/era_slice_typical.lib

# Checks of the placed slice
SLICE_CHECKS = $(SLICE_BUILD)/checks

$(SLICE_CHECKS)/place.log: $(SLICE_RESULTS)/3_place.odb $(call sums,flow/slice/check_place.tcl) $(call sums,$(SLICE_SDC))
	mkdir -p $(@D)
	@if grep -E 'SDC-0' $(SLICE_BUILD)/synth.log; then \
	  echo "check_place: FAIL: synthesis warned of the constraints"; exit 1; \
	else echo "check_place: pass: synthesis read the constraints without warnings"; fi
	LEFS="$(SLICE_VIEW_LEFS)" LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SDC=$(SLICE_SDC) \
	$(PNR) flow/slice/check_place.tcl 2>&1 | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links, so it works in the real folder.
SLICE_EQ = $(shell realpath -m $(BUILD))/eq/slice

$(SLICE_BUILD)/eq/era_slice.v: $(SLICE_RESULTS)/3_place.odb $(call sums,flow/common/write_netlist.tcl)
	mkdir -p $(@D)
	LEFS="$(SLICE_VIEW_LEFS)" DATABASE=$< NETLIST=$@ REMOVE_SCAN_OUTPUTS=1 \
	$(PNR) flow/common/write_netlist.tcl

.PHONY: ci-slice-place ci-slice-floorplan ci-slice-eq ci-slice-early
ci-slice-place: $(SLICE_CHECKS)/place.log $(SLICE_DEFS)/3_place.def

ci-slice-floorplan: $(SLICE_DEFS)/3_place.def $(call sums,scripts/check_floorplan.tcl) $(call sums,flow/slice/config.mk)
	LEFS="$(SLICE_VIEW_LEFS)" DEF=$< FLOW_CONFIG=flow/slice/config.mk \
	openroad -exit -no_init scripts/check_floorplan.tcl

ci-slice-early: $(SLICE_DEFS)/3_place.def
	signoff run signoff/era_slice.toml --early $<

ci-slice-eq: $(SLICE_BUILD)/eq/era_slice.v
	EQ_DIR=$(SLICE_EQ) EQ_TOP=era_slice EQ_RTL="$(SLICE_RTL)" \
	EQ_PARAMETERS="DESC_DEPTH=$(DESC_DEPTH)" EQ_REMOVED_PORTS=scan_out EQ_CONSTANTS=scan_en=0 \
	EQ_LIBS="$(ASAP7_SLOW_CELL_LIBS) $(SLICE_MACRO_LIBS)" EQ_NETLIST=$< \
	EQ_STAGES=$(SLICE_BUILD)/synth/stages EQ_THREADS=$(THREADS) \
	$(EQUIVALENCE)

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model

-include flow/top/top.mk

# Released layouts, which the hand-off, the layout figures, the scan shift
# and flat timing read
RELEASE_SLICE_RESULTS = $(SLICE_RESULTS)
RELEASE_SLICE_ABSTRACT = $(SLICE_ABSTRACT)
RELEASE_SLICE_FINAL = $(SLICE_FINAL)
RELEASE_SLICE_NETLIST = $(SLICE_NETLIST)
RELEASE_TOP_RESULTS = $(TOP_RESULTS)
RELEASE_TOP_ABSTRACT = $(TOP_ABSTRACT)
RELEASE_TOP_FINAL = $(TOP_FINAL)
RELEASE_TOP_NETLIST = $(TOP_NETLIST)
RELEASE_TOP_DESIGN = designs/era_top.json

# Directed cases that fail on the design as built
# They stay in the bench as listed misses (signoff/pending), and this rule runs
# them on their own, outside CI, each over the draws LISTED_MISS_SEEDS. It
# fails while any draw of them fails. With none listed it says so and runs
# nothing.
LISTED_MISSES = load_single_sixty
LISTED_MISS_SEEDS = 1 2 3 4 5 6 7 8 9 10
MISSES_BUILD = $(BUILD)/listed_misses

.PHONY: listed-misses
listed-misses:
ifeq ($(strip $(LISTED_MISSES)),)
	@echo "listed-misses: no directed case is listed as a miss, nothing to run"
else
	mkdir -p $(MISSES_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module era_cases_tb --Mdir $(MISSES_BUILD)/obj -o era_cases_tb \
	  $(FOUR_STATE_MODELS) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/era_top.json"))["files"]))') \
	  tb/era_cases_pkg.sv tb/era_cases_tb.sv > $(MISSES_BUILD)/build.log
	status=0; \
	for name in $(LISTED_MISSES); do \
	  failed=0; \
	  for seed in $(LISTED_MISS_SEEDS); do \
	    log=$(MISSES_BUILD)/$$name.$$seed.log; \
	    $(MISSES_BUILD)/obj/era_cases_tb +case=$$name +seed=$$seed +period_ns=0.941176 > $$log 2>&1; \
	    if ! grep -q "^BENCH PASS" $$log || grep -qE "^(ERROR|BENCH FAIL)" $$log; then \
	      failed=$$((failed + 1)); grep -E "^(ERROR|BENCH)" $$log | head -1; \
	    fi; \
	  done; \
	  echo "listed-misses: case $$name failed in $$failed of $(words $(LISTED_MISS_SEEDS)) draws"; \
	  [ $$failed -eq 0 ] || status=1; \
	done; \
	exit $$status
endif

# Trim rules compared on the loads of the listed misses
# Builds each variant of tests/trim_variants/variants.py beside the design
# and runs the two load cases over 20 draws, outside CI (run egress_sixty).
.PHONY: trim-variants
trim-variants:
	TRIM_VARIANTS_DIR=$(BUILD)/trim_variants tests/trim_variants/run.sh

# Bench of record at other descriptor queue depths
# The block builds its slices at the default depth of 32. This rule runs every
# run of the block's bench with the four slices and the reference model at a
# depth of 8 and of 16, outside CI, and fails if any run fails. The bad rule
# sets the model to 16 and leaves the slices at 32, which it must fail.
BENCH_DEPTHS = 8 16
BENCH_DEPTHS_RUN = BENCH_DEPTHS_MODELS="$(FOUR_STATE_MODELS)" BENCH_DEPTHS_DESIGN=designs/era_top.json \
	tools/bench_depths.sh

.PHONY: bench-depths bench-depths-bad
bench-depths:
	BENCH_DEPTHS="$(BENCH_DEPTHS)" BENCH_DEPTHS_DIR=$(BUILD)/bench_depths \
	  BENCH_DEPTHS_TOPS="era_tb era_desc_depth" BENCH_DEPTHS_EXTRA=tests/desc_depth/era_desc_depth.sv \
	  $(BENCH_DEPTHS_RUN)

bench-depths-bad:
	@if BENCH_DEPTHS=16 BENCH_DEPTHS_DIR=$(BUILD)/bench_depths_bad BENCH_DEPTHS_TOPS=era_tb \
	  BENCH_DEPTHS_EXTRA= $(BENCH_DEPTHS_RUN); then \
	  echo "bench-depths-bad: the slices at 32 passed against a model at 16"; exit 1; \
	else \
	  echo "bench-depths-bad: pass, the runs fail with the slices at 32 and the model at 16"; \
	fi

# Four-state reset check
# No control output of the block may be unknown once the reset has acted.
FOUR_STATE_MODELS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x256 fakeregfile_64x64 ICGx2_ASAP7_75t_R,tb/models/$(macro).sv)

FOUR_STATE_SOURCES = $(FOUR_STATE_MODELS) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_TOP_DESIGN)"))["files"]))') tests/four_state/era_four_state_tb.sv
FOUR_STATE_BASE_SOURCES = $(FOUR_STATE_MODELS) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/era_top.json"))["files"]))') tests/four_state/era_four_state_tb.sv
FOUR_STATE_RUN = FOUR_STATE_TOP=era_four_state_tb \
	FOUR_STATE_MEMORIES="fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x256 fakeregfile_64x64" \
	$(FOUR_STATE)

.PHONY: four-state
four-state:
	FOUR_STATE_FILES="$(FOUR_STATE_SOURCES)" $(FOUR_STATE_RUN)

# The check on two broken copies of the base RTL, each of which it must fail: lane_credit
# without its reset value, and a map entry trusted without the allocation and
# pair of its context, so that the credits follow the memories' contents
FOUR_STATE_BAD = $(BUILD)/four_state_bad

.PHONY: four-state-bad
four-state-bad:
	mkdir -p $(FOUR_STATE_BAD)/reset $(FOUR_STATE_BAD)/trust
	sed '/if (reset)/,/end else/{/lane_credit <= 1.b0;/d}' rtl/slice_ingress.sv > $(FOUR_STATE_BAD)/reset/slice_ingress.sv
	! cmp -s rtl/slice_ingress.sv $(FOUR_STATE_BAD)/reset/slice_ingress.sv
	sed 's/ & s3_allocated & .* & (row.pair == pair);/ \& ~(swept \& (swept_context == s3_context));/' rtl/slice_context.sv > $(FOUR_STATE_BAD)/trust/slice_context.sv
	! cmp -s rtl/slice_context.sv $(FOUR_STATE_BAD)/trust/slice_context.sv
	FOUR_STATE_DIR=$(FOUR_STATE_BAD)/reset/run \
	FOUR_STATE_FILES="$(subst rtl/slice_ingress.sv,$(FOUR_STATE_BAD)/reset/slice_ingress.sv,$(FOUR_STATE_BASE_SOURCES))" \
	$(FOUR_STATE_RUN) > $(FOUR_STATE_BAD)/reset.log 2>&1; test $$? -ne 0
	grep -q "memories 0 FAIL" $(FOUR_STATE_BAD)/reset.log
	@echo "four-state-bad: lane_credit without reset fails: $$(grep -m1 -E 'unknown|assertion' $(FOUR_STATE_BAD)/reset/run/contents0.log)"
	FOUR_STATE_DIR=$(FOUR_STATE_BAD)/trust/run \
	FOUR_STATE_FILES="$(subst rtl/slice_context.sv,$(FOUR_STATE_BAD)/trust/slice_context.sv,$(FOUR_STATE_BASE_SOURCES))" \
	$(FOUR_STATE_RUN) > $(FOUR_STATE_BAD)/trust.log 2>&1; test $$? -ne 0
	grep -q "give other outputs than" $(FOUR_STATE_BAD)/trust.log
	@echo "four-state-bad: map entry trusted alone fails: $$(grep -m1 'give other outputs than' $(FOUR_STATE_BAD)/trust.log)"

# Pictures of the placed and the final slice and block for the documents
# The committed pictures come from this rule, scaled down from the full
# drawings, in which every cell is drawn.
.PHONY: pictures
pictures: $(SLICE_DEFS)/3_place.png $(TOP_DEFS)/3_place.png $(SLICE_DEFS)/6_final.png $(TOP_DEFS)/6_final.png
	mkdir -p doc/images
	magick $(SLICE_DEFS)/3_place.png -resize 800x doc/images/era_slice_place.png
	magick $(TOP_DEFS)/3_place.png -resize 1600x doc/images/era_top_place.png
	magick $(SLICE_DEFS)/6_final.png -resize 800x doc/images/era_slice_final.png
	magick $(TOP_DEFS)/6_final.png -resize 1600x doc/images/era_top_final.png

# Small picture of the released block for the README
.PHONY: release-picture
release-picture: $(TOP_FINAL)/era_top.def $(call sums,flow/common/picture.tcl)
	mkdir -p $(BUILD)/picture doc/images
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$(BUILD)/picture/era_top_release.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	magick $(BUILD)/picture/era_top_release.png -resize 800x doc/images/era_top_release.png
include scripts/handoff.mk
include scripts/scan_shift.mk
include scripts/flat.mk

# Whole sign-off from a clean checkout
# Both levels are built to GDS and judged in full with the release bars
# against the committed record, the slice first, since the block's check of
# its levels reads the slice's run. The project's own checks follow. The
# block's run takes 14 cores. Every step runs even when one fails, and the
# target fails if any did.
SIGNOFF_TOP_CORES = 14
SIGNOFF_CHECKS = layout-figures scan-shift-slice scan-shift-top-final four-state flat-timing \
  handoff handoff-timing handoff-shift-views
SIGNOFF_STEPS = signoff-slice signoff-top $(SIGNOFF_CHECKS)

.PHONY: signoff signoff-slice signoff-top scan-shift-top-final signoff-record
signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-slice:
	$(MAKE) --no-print-directory slice-final slice-abstract
	signoff run signoff/era_slice.toml --release

signoff-top:
	$(MAKE) --no-print-directory top-final top-abstract
	signoff run signoff/era_top.toml -j $(SIGNOFF_TOP_CORES) --release

scan-shift-top-final:
	$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_TOP_NETLIST=$(patsubst $(CURDIR)/%,%,$(RELEASE_TOP_RESULTS))/6_final.v

# Record the sign-off figures
# Run after a change that moves the figures, on layouts that signoff-slice
# and signoff-top have built, and commit runs/signoff.csv with the reason.
signoff-record:
	signoff run signoff/era_slice.toml --record
	signoff run signoff/era_top.toml -j $(SIGNOFF_TOP_CORES) --record
