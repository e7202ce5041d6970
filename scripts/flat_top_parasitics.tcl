# Placement parasitics of the top for flat timing

foreach name {LEFS LIBS DATABASE PLATFORM_DIR SPEF} {
    if {![info exists ::env($name)]} {
        puts "flat_top_parasitics: FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(DATABASE)] {
    if {![file exists $path]} {
        puts "flat_top_parasitics: FAIL: $path is missing"
        exit 1
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Read the placed top
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
puts "flat_top_parasitics: read $::env(DATABASE)"

# Estimate the wires from the placement
# The estimate stands in for the top's extracted SPEF until the top is
# routed, so flat timing reads both the same way.
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "flat_top_parasitics: FAIL: no parasitics written to $::env(SPEF)"
    exit 1
}
puts "flat_top_parasitics: wrote $::env(SPEF)"
