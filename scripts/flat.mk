# Flat timing of the block across both levels

FLAT_BUILD = $(BUILD)/flat
FLAT_STAGE = $(if $(STAGE),$(STAGE),6_final)
FLAT_STAGE_DIR = $(FLAT_BUILD)/$(FLAT_STAGE)
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_THREADS = 4
FLAT_BUDGETS ?= $(lastword $(sort $(wildcard constraints/era_slice_budget_v*.tcl)))
FLAT_SDC = constraints/era_top.sdc

# Layout products, read as they are
# The top's results are named by a relative and the slice's by an absolute
# path, which no rule of the layouts matches, so that flat timing never
# starts a layout run.
FLAT_TOP_RESULTS = $(patsubst $(CURDIR)/%,%,$(RELEASE_TOP_RESULTS))
FLAT_SLICE_RESULTS = $(abspath $(RELEASE_SLICE_RESULTS))
FLAT_SLICE_VIEW = $(abspath $(RELEASE_SLICE_ABSTRACT))
FLAT_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3

FLAT_TOP_MACROS = fakeram7_256x256 fakeregfile_64x64
FLAT_MACRO_LIBS = $(SLICE_MACRO_LIBS) $(foreach macro,$(FLAT_TOP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
FLAT_MACRO_LEFS = $(SLICE_MACRO_LEFS) $(foreach macro,$(FLAT_TOP_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
FLAT_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(FLAT_MACRO_LEFS)

# Top clock by stage
# Until the top has its tree, its registers are timed with an ideal clock
# and the slices with their own trees. FLAT_TOP_CLOCK=aligned gives that
# ideal clock the slices' mean insertion delay, as a balanced top tree
# would, and writes its runs into a folder of their own.
FLAT_TOP_CLOCK_DEFAULT = $(if $(filter 2_% 3_%,$(FLAT_STAGE)),ideal,propagated)
FLAT_TOP_CLOCK ?= $(FLAT_TOP_CLOCK_DEFAULT)
FLAT_OUT = $(FLAT_STAGE_DIR)$(if $(filter-out $(FLAT_TOP_CLOCK_DEFAULT),$(FLAT_TOP_CLOCK)),/$(FLAT_TOP_CLOCK))$(if $(FLAT_VARIANT),/$(FLAT_VARIANT))

# Top netlist and parasitics
# The routed top brings its own netlist and SPEF. An earlier stage is
# written out from its database, with wires estimated from the placement.
ifeq ($(FLAT_STAGE),6_final)
FLAT_TOP_NETLIST = $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF = $(FLAT_TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST = $(FLAT_STAGE_DIR)/era_top.v
FLAT_TOP_SPEF = $(FLAT_STAGE_DIR)/era_top.spef
FLAT_TOP_DATABASE_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
  $(foreach macro,$(FLAT_TOP_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef) $(FLAT_SLICE_VIEW)/era_slice.lef

$(FLAT_TOP_NETLIST): $(FLAT_TOP_RESULTS)/$(FLAT_STAGE).odb $(call sums,flow/common/write_netlist.tcl)
	mkdir -p $(@D)
	LEFS="$(FLAT_TOP_DATABASE_LEFS)" DATABASE=$< NETLIST=$@ \
	$(PNR) flow/common/write_netlist.tcl

$(FLAT_TOP_SPEF): $(FLAT_TOP_RESULTS)/$(FLAT_STAGE).odb $(call sums,scripts/flat_top_parasitics.tcl)
	mkdir -p $(@D)
	LEFS="$(FLAT_TOP_DATABASE_LEFS)" \
	LIBS="$(ASAP7_SLOW_CELL_LIBS) $(foreach macro,$(FLAT_TOP_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib) $(FLAT_SLICE_VIEW)/era_slice_slow.lib" \
	PLATFORM_DIR=$(ASAP7_DIR) DATABASE=$< SPEF=$@ THREADS=$(FLAT_THREADS) \
	$(PNR) scripts/flat_top_parasitics.tcl 2>&1 | tee $@.log; test $${PIPESTATUS[0]} -eq 0
endif

# The slice alone per mode and corner
# It gives the early times at the slice's ports that its own hold closure
# assumed, under its own constraints and the budgets' minimum delays.
flat_corner_libs = $(if $(filter slow,$(word 2,$(subst _, ,$(1)))),$(ASAP7_SLOW_CELL_LIBS),$(ASAP7_FAST_CELL_LIBS)) $(FLAT_MACRO_LIBS)

$(FLAT_OUT)/slice_%.csv: $(FLAT_SLICE_RESULTS)/6_final.v $(FLAT_SLICE_RESULTS)/6_final.spef \
  $(call sums,scripts/flat_timing.tcl) $(call sums,$(SLICE_SDC) $(SLICE_BUDGETS)) $(call sums,$(FLAT_BUDGETS))
	mkdir -p $(@D)
	SCOPE=slice MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	LEFS="$(FLAT_LEFS)" LIBS="$(call flat_corner_libs,$*)" \
	SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v SLICE_SPEF=$(FLAT_SLICE_RESULTS)/6_final.spef \
	SLICE_SDC=$(SLICE_SDC) SLICE_BUDGETS=$(FLAT_BUDGETS) OUT=$(@D) THREADS=$(FLAT_THREADS) \
	$(PNR) scripts/flat_timing.tcl 2>&1 | tee $(@D)/slice_$*.log; test $${PIPESTATUS[0]} -eq 0

# Keep the slice's early times beside the runs that read them
.PRECIOUS: $(FLAT_OUT)/slice_%.csv

# One run per mode and corner
# Each run keeps its exit status, so that a failing run is reported again
# without being redone until its inputs change, and every run of the stage
# is made even when one of them fails.
$(FLAT_OUT)/%.status: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_RESULTS)/6_final.v $(FLAT_SLICE_RESULTS)/6_final.spef \
  $(FLAT_OUT)/slice_%.csv $(call sums,scripts/flat_timing.tcl) $(call sums,$(FLAT_SDC)) $(call sums,$(FLAT_BUDGETS))
	mkdir -p $(@D)
	STAGE=$(FLAT_STAGE) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	TOP_CLOCK=$(FLAT_TOP_CLOCK) LEFS="$(FLAT_LEFS)" \
	LIBS="$(call flat_corner_libs,$*)" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v \
	SLICE_SPEFS="$(foreach instance,$(FLAT_INSTANCES),$(instance)=$(FLAT_SLICE_RESULTS)/6_final.spef)" \
	SDC=$(FLAT_SDC) SLICE_BUDGETS=$(FLAT_BUDGETS) SLICE_OWN=$(@D)/slice_$*.csv OUT=$(@D) THREADS=$(FLAT_THREADS) \
	$(PNR) scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.log; echo $${PIPESTATUS[0]} > $@

# Every mode and corner of one stage
.PHONY: flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run).status)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  if [ "$$(cat $(FLAT_OUT)/$$run.status)" = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	  echo "flat-timing: $(FLAT_STAGE) $$run $$result, summary in $(FLAT_OUT)/$$run.txt"; \
	done; \
	exit $$status

# Check that an unbalanced clock fails
# The routed slices run against a top whose registers are clocked at the
# edge itself, as if the top had no tree, so the skew across the levels
# must fail the run.
.PHONY: flat-timing-bad
flat-timing-bad:
	$(MAKE) --no-print-directory -f Makefile $(FLAT_STAGE_DIR)/ideal/func_slow.status FLAT_TOP_CLOCK=ideal
	@if [ "$$(cat $(FLAT_STAGE_DIR)/ideal/func_slow.status)" = 0 ]; then \
	  echo "flat-timing-bad: FAIL: the unbalanced clock passed"; exit 1; fi
	@grep -q "FAIL: clock skew" $(FLAT_STAGE_DIR)/ideal/func_slow.log || { \
	  echo "flat-timing-bad: FAIL: the run failed without naming the skew"; exit 1; }
	@echo "flat-timing-bad: pass: the unbalanced clock fails on its skew"

# Check that a raised minimum delay fails the early cover
# A copy of the budgets in the build folder raises the lane group's minimum
# delay to FLAT_EARLY_BAD_MINIMUM, past the lane ports' early cover at FF, so
# the slice's own run assumes later lane inputs and a later hold requirement
# at the lane outputs than the flat block gives. Other groups can fail on
# their own, so the check asks for a negative lane cover at all four
# instances, where the budgets as they are leave some of them positive.
FLAT_EARLY_BAD = $(FLAT_STAGE_DIR)/early_bad
FLAT_EARLY_BAD_MINIMUM = 300

.PHONY: flat-timing-early-bad
flat-timing-early-bad:
	mkdir -p $(FLAT_EARLY_BAD)
	{ cat $(FLAT_BUDGETS); echo 'set port_minimums {lane {$(FLAT_EARLY_BAD_MINIMUM) $(FLAT_EARLY_BAD_MINIMUM)}}'; } > $(FLAT_EARLY_BAD)/budgets.tcl
	$(MAKE) --no-print-directory -f Makefile $(FLAT_EARLY_BAD)/func_fast.status FLAT_VARIANT=early_bad FLAT_BUDGETS=$(FLAT_EARLY_BAD)/budgets.tcl
	@if [ "$$(cat $(FLAT_EARLY_BAD)/func_fast.status)" = 0 ]; then \
	  echo "flat-timing-early-bad: FAIL: the raised minimum passed"; exit 1; fi
	@grep -q "FAIL: .* negative early cover" $(FLAT_EARLY_BAD)/func_fast.log || { \
	  echo "flat-timing-early-bad: FAIL: the run failed without naming the early cover"; exit 1; }
	@awk -F, '/^early_cover_lane_/ { count++; if ($$2 >= 0) covered++ } END { exit !(count == 4 && !covered) }' \
	  $(FLAT_EARLY_BAD)/func_fast.csv || { \
	  echo "flat-timing-early-bad: FAIL: an instance's lane ports kept a positive early cover"; exit 1; }
	@echo "flat-timing-early-bad: pass: the raised lane minimum fails every instance on its early cover"

# Check that negative flat slack fails
# A copy of the block constraints in the build folder raises the setup
# uncertainty to FLAT_SLACK_BAD_SETUP and gives the paths between the top's
# own registers a minimum delay of FLAT_SLACK_BAD_HOLD, both far beyond the
# flat slack at SS. The port covers take the uncertainty out again and see no
# path that starts and ends at the top, so the run must fail on its setup and
# hold slack alone.
FLAT_SLACK_BAD = $(FLAT_STAGE_DIR)/slack_bad
FLAT_SLACK_BAD_SETUP = 250
FLAT_SLACK_BAD_HOLD = 1000

.PHONY: flat-timing-slack-bad
flat-timing-slack-bad:
	mkdir -p $(FLAT_SLACK_BAD)
	{ cat $(FLAT_SDC); \
	  echo 'set_clock_uncertainty -setup $(FLAT_SLACK_BAD_SETUP) [get_clocks clk]'; \
	  echo 'set slack_bad_registers [get_cells [lsearch -all -inline -not [lmap cell [all_registers -edge_triggered] {get_full_name $$cell}] u_slice*]]'; \
	  echo 'set_min_delay $(FLAT_SLACK_BAD_HOLD) -from $$slack_bad_registers -to $$slack_bad_registers'; } > $(FLAT_SLACK_BAD)/era_top.sdc
	$(MAKE) --no-print-directory -f Makefile $(FLAT_SLACK_BAD)/func_slow.status FLAT_VARIANT=slack_bad FLAT_SDC=$(FLAT_SLACK_BAD)/era_top.sdc
	@if [ "$$(cat $(FLAT_SLACK_BAD)/func_slow.status)" = 0 ]; then \
	  echo "flat-timing-slack-bad: FAIL: the negative slack passed"; exit 1; fi
	@for check in setup hold; do \
	  grep -q "FAIL: negative $$check slack" $(FLAT_SLACK_BAD)/func_slow.log || { \
	    echo "flat-timing-slack-bad: FAIL: the run failed without naming the $$check slack"; exit 1; }; \
	done
	@if grep "FAIL: .*cover" $(FLAT_SLACK_BAD)/func_slow.log; then \
	  echo "flat-timing-slack-bad: FAIL: a port cover failed too, so the slack alone is not shown to fail"; exit 1; fi
	@echo "flat-timing-slack-bad: pass: negative setup and hold slack fail the run"
