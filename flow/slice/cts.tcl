# Slice timing repair after the clock tree

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs ahead of their registers
source $::env(SRAM_CLOCK_TCL)

# Order the chains by clock leaf
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
