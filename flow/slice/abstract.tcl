# Abstract and timing view of a hardened level, one corner a session

set corner $::env(CORNER)
set name era_slice
if {[info exists ::env(ABSTRACT_NAME)]} {
    set name $::env(ABSTRACT_NAME)
}
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Name the view by its mode
# The functional view keeps the plain name. A shift-mode view, written from
# the constraints with MODE=shift, is named for its mode and carries no
# abstract and no insertion file, which the functional views give.
set view ${name}_$corner
set shift [expr {[info exists ::env(MODE)] && $::env(MODE) eq "shift"}]
if {$shift} {
    set view ${name}_shift_$corner
}

# Read the views of this corner alone
# With several corners loaded, the fast view would take the slow clock-to-output.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Read the constraints without port drivers
# A driver on clk would be counted into every arc of the view.
set ::env(PORT_DRIVERS) 0
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ROUTED)} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Write the timing view
set period [get_property [get_clocks clk] period]
set expected [expr {$shift ? 10000.0 : 941.176}]
if {abs($period - $expected) > 0.01} {
    puts "abstract: FAIL: clk has a period of $period ps in the view $view, where $expected ps was expected"
    exit 1
}
write_timing_model -library_name $view -cell_name $name $out/$view.lib
puts "abstract: $out/$view.lib"
if {$shift} {
    exit 0
}

# Write the registers' clock insertion beside the view
# The view's clock tree paths span every sink, and the SRAMs are clocked
# ahead of the registers, so the level above balances against this range.
set earliest 1e30
set latest -1e30
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set insertion [open $out/${name}_${corner}_registers.txt w]
puts $insertion [format "%.2f %.2f" $earliest $latest]
close $insertion
puts "abstract: $out/${name}_${corner}_registers.txt, registers clocked [format %.2f $earliest] to [format %.2f $latest] ps"

# Cut the supply pins into pieces at the M5 strap pitch
# The drop analysis of the level above draws a block's current at the middle
# of each supply pin shape. The slice draws it through its M5 straps along
# the whole length of each M6 strap, so the pins are cut into pieces 5.4 um
# long, one for each M5 strap pair, and the current is spread as it is drawn.
set piece [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
            set start [expr {$horizontal ? $x1 : $y1}]
            set end [expr {$horizontal ? $x2 : $y2}]
            for {set from $start} {$from < $end} {incr from $piece} {
                set to [expr {min($from + $piece, $end)}]
                set pin [odb::dbBPin_create $bterm]
                if {$horizontal} {
                    odb::dbBox_create $pin $layer $from $y1 $to $y2
                } else {
                    odb::dbBox_create $pin $layer $x1 $from $x2 $to
                }
                $pin setPlacementStatus $status
            }
        }
    }
}

# Write the abstract once, from the slow session
# Every layer that the level uses is blocked over it, so that a level above
# routes over it on the free layers alone and meets the pins at the edges.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    puts "abstract: $out/$name.lef"
}
