# Placed slice checks

set failures 0
proc verdict {name problems} {
    if {[llength $problems] == 0} {
        puts "check_place: pass: $name"
    } else {
        puts "check_place: FAIL: $name"
        foreach problem [lrange $problems 0 19] {
            puts "check_place:   $problem"
        }
        incr ::failures
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Read the constraints and keep what they warn of
# A name that matches nothing only warns, so every warning fails the check.
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
verdict "constraints read without warnings" \
    [lsearch -all -inline -regexp [split $sdc_text \n] {WARNING|ERROR}]

# Find unconstrained endpoints and other gaps
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# The spare flops stand off the clock tree with their clock pins tied low, so
# they are the only unclocked register pins that may be listed, and the
# count that the warning gives must be theirs.
with_output_to_variable setup_text {check_setup -verbose}
set setup_problems {}
set spare_pins 0
set unclocked 0
foreach line [split $setup_text \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^spare_[0-9]+_SDFHx1_[0-9]+/CLK$} $line]} {
        incr spare_pins
    } elseif {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.$} $line -> unclocked]} {
        continue
    } else {
        lappend setup_problems $line
    }
}
if {$unclocked != $spare_pins} {
    lappend setup_problems "$unclocked unclocked register pins, of which $spare_pins are spare flops' listed clock pins"
}
verdict "every endpoint constrained, $spare_pins spare flops unclocked" $setup_problems

# Check the placement, macros included
with_output_to_variable placement_text {
    catch {check_placement -verbose} placement_error
}
set placement_problems [lsearch -all -inline -regexp [split $placement_text \n] {ERROR|violation|overlap|Fail}]
if {[info exists placement_error] && $placement_error ne ""} {
    lappend placement_problems $placement_error
}
verdict "legal placement" $placement_problems

set core [$block getCoreArea]
set macros {}
set macro_problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_problems "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict "[llength $macros] macros fixed inside the core without overlap" $macro_problems

# Check that every cell and macro is on the supplies
set supply_problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend supply_problems "$net grid: $message"
    }
}
verdict "supplies connected" $supply_problems

if {$failures > 0} {
    puts "check_place: $failures checks failed"
    exit 1
}
puts "check_place: all checks passed"
