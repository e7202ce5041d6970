# Top routed timing repair

foreach name {LEFS SLOW_LIBS FAST_LIBS DATABASE SDC OUTPUT PLATFORM_DIR FILL_CELLS ROUTED_REPAIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read the routed top at both corners
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(DONT_USE)]} {
  set_dont_use $::env(DONT_USE)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the slack on the extracted wires
proc report_slack {label} {
  extract_parasitics -for_timing
  puts "eco.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_slack before

# Repair on the extracted wires, with the fillers out of the way
remove_fillers
source $::env(ROUTED_REPAIR)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_slack after

write_db $::env(OUTPUT)
puts "eco.tcl: wrote $::env(OUTPUT)"
