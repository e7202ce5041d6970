# Timing report of a layout stage

# Read the views of one corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ROUTED)} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Report slack, the worst paths and what is left unconstrained
set reports $::env(REPORTS)
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/hold.txt
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt
report_design_area
puts "report_timing: reports in $reports"
