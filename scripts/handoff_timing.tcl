# Time the released views of one level in one mode at one corner
#
# Reads the released netlist and parasitics with the views of one corner
# and the released constraint file of that mode and corner, as an
# integrator would, and writes the worst slack of each check as one CSV row:
# level,mode,corner,setup_ps,hold_ps,period_ps
# Every figure that cannot be found fails the script.

foreach name {LEVEL MODE CORNER NETLIST SPEF SDC LEFS LIBS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_timing: FAIL: $name is not given"
        exit 1
    }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        puts "handoff_timing: FAIL: $file cannot be read"
        exit 1
    }
}

# The constraint file must say that it holds at this mode and corner
set header [open $::env(SDC) r]
set first [gets $header]
close $header
set corner_names {slow SS typical TT fast FF}
set expected "# $level constraints in $mode mode at [dict get $corner_names $corner] ($corner)"
if {$first ne $expected} {
    puts "handoff_timing: FAIL: $::env(SDC) begins with '$first', where '$expected' was expected"
    exit 1
}

# Read the released views at this corner alone
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Check that the mode took effect
set period [get_property [get_clocks clk] period]
set want [expr {$mode eq "shift" ? 10000.0 : 941.176}]
if {abs($period - $want) > 0.01} {
    puts "handoff_timing: FAIL: clk has a period of $period ps in $mode mode, where $want ps was expected"
    exit 1
}

# Worst slack of each check, in ps
set row [list $level $mode $corner]
foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "handoff_timing: FAIL: no $check path was timed in $mode mode at $corner"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "handoff_timing: %s %s %s %s slack %.2f ps at %s" $level $mode $corner $check $slack $endpoint]
    lappend row [format %.2f $slack]
}
lappend row $period
set file [open $::env(OUTPUT) w]
puts $file [join $row ,]
close $file
puts "handoff_timing: wrote $::env(OUTPUT)"
