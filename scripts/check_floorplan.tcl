# era_slice floorplan and scan check

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: pass: $message"
    } else {
        puts "check_floorplan: FAIL: $message"
        incr ::failures
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the flow's settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# Check the routing layers and the supply pins
set layer_number {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set bottom_layer [dict get $settings MIN_ROUTING_LAYER]
check {[dict get $layer_number $top_layer] <= 6} "signals route no higher than M6 ($bottom_layer to $top_layer)"
check {[dict get $layer_number $bottom_layer] >= 1} "signals route no lower than M1"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                incr high_shapes
            }
        }
    }
}
check {$high_shapes == 0} "no grid shape above M6 ($high_shapes found)"

# Check the pins: lane on the south edge in bit order, the rest centred on the north edge
set lane_x {}
set north_x {}
set wrong_side {}
set wrong_layer {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
                continue
            }
            if {[dict get $layer_number $layer] < 4 || [dict get $layer_number $layer] > 6} {
                lappend wrong_layer $name
            }
            if {[string match lane_* $name]} {
                if {[$box yMin] != [$die yMin]} {
                    lappend wrong_side $name
                }
                if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
                    lappend lane_x [list $bit $x]
                }
            } else {
                if {[$box yMax] != [$die yMax]} {
                    lappend wrong_side $name
                }
                lappend north_x $x
            }
        }
    }
}
check {[llength $wrong_side] == 0} "lane pins on the south edge, the others on the north ([llength $wrong_side] misplaced [lrange $wrong_side 0 4])"
check {[llength $wrong_layer] == 0} "signal pins on M4 to M6 ([llength $wrong_layer] elsewhere)"
check {[dict keys $supply_layers] eq "M6"} "supply pins on M6 ([dict keys $supply_layers])"
set lane_order [lmap entry [lsort -integer -index 0 $lane_x] {lindex $entry 1}]
check {[llength $lane_order] == 128 && $lane_order eq [lsort -integer $lane_order]} "lane_data pins in bit order from the west"
set north_centre [expr {([tcl::mathfunc::min {*}$north_x] + [tcl::mathfunc::max {*}$north_x]) / 2.0}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
check {abs($north_centre - $die_centre) <= 5 * $dbu} "north pins centred ([um [expr {$north_centre - $die_centre}]] um off the middle)"

# Check the macros: banks in facing pairs with read data north, link between
# the pairs, map and table facing, all against the north edge
proc macro {block pattern master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc west_first {a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set banks [lsort -command west_first [macro $block *bank* fakeram_256x128]]
set link [macro $block *link* fakeram7_256x34]
set map [macro $block *map* fakeram_256x64]
set table [macro $block *table* fakeram_256x64]
check {[llength $banks] == 4 && [llength $link] == 1 && [llength $map] == 1 && [llength $table] == 1} "four banks, link, map and table found"
if {[llength $banks] == 4 && [llength $link] == 1 && [llength $map] == 1 && [llength $table] == 1} {
    set orientations [lmap inst $banks {$inst getOrient}]
    check {$orientations eq {R180 MX R180 MX}} "banks west to east face in pairs with read data north ($orientations)"
    set names [lmap inst $banks {regexp -inline {bank\d+} [$inst getName]}]
    check {$names eq {bank0 bank1 bank2 bank3}} "banks in order west to east ($names)"
    set link_box [$link getBBox]
    check {[$link_box xMin] >= [[[lindex $banks 1] getBBox] xMax] && [$link_box xMax] <= [[[lindex $banks 2] getBBox] xMin]} "link memory between the bank pairs"
    check {abs([[[lindex $banks 0] getBBox] yMin] - [$link_box yMin]) <= $dbu / 2} "link memory level with the banks' address pins"
    check {[$map getOrient] eq "R180" && [$table getOrient] eq "MX" && [[$map getBBox] xMax] < [[$table getBBox] xMin]} "map and table side by side with pins facing"
    foreach inst [concat $banks $map $table] {
        check {abs([[$inst getBBox] yMax] - [$core yMax]) <= $dbu / 2} "[$inst getName] against the north edge"
    }
}

# Check the keep-outs and the utilization
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set intrusions 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr intrusions
        }
    }
}
check {$intrusions == 0} "no cell within [um $halo] um of a macro ($intrusions found)"
set utilization [expr {($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
check {$utilization >= 0.47 && $utilization <= 0.57} "utilization [format %.1f [expr {100 * $utilization}]]% of the core, planned 52%"

# Trace every scan chain back from its output through buffers and inverters
# Spare flops (spare_<group>_) stay off the chains and are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none {}}
}
set chained 0
set spares_chained 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out(\[\d+\])?$} [$bterm getName]]} {
        continue
    }
    set length 0
    set net [$bterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            lappend broken [$bterm getName]
            break
        }
        lassign [driver_of $net] kind term
        if {$kind eq "port"} {
            if {![string match scan_in* [$term getName]]} {
                lappend broken [$bterm getName]
            }
            break
        } elseif {$kind ne "inst"} {
            lappend broken [$bterm getName]
            break
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
                incr spares_chained
            } else {
                incr length
            }
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend broken "[$bterm getName] at $master"
            break
        }
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
}
check {[llength $broken] == 0} "every chain runs from scan_in to scan_out ([llength $broken] broken [lrange $broken 0 3])"
check {$chained == $scan_flops && $scan_flops > 0} "chains hold all $scan_flops function scan flops ($chained chained)"
check {$spares_chained == 0} "chains hold none of the $spare_flops spare flops ($spares_chained chained)"
check {$longest <= 250} "longest chain $longest flops, at most 250"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
