# Slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the macros by master and name
proc slice_macros {block master pattern count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master matching $pattern, found [llength $found]"
    }
    return $found
}
proc bank_number {inst} {
    regexp {bank\D*(\d+)} [$inst getName] -> number
    return $number
}
proc by_bank_number {a b} {
    expr {[bank_number $a] - [bank_number $b]}
}
set banks [lsort -command by_bank_number [slice_macros $block fakeram_256x128 *bank* 4]]
set link [lindex [slice_macros $block fakeram7_256x34 *link* 1] 0]
set map [lindex [slice_macros $block fakeram_256x64 *map* 1] 0]
set table [lindex [slice_macros $block fakeram_256x64 *table* 1] 0]

proc width_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] / double([[$master getLib] getDbUnitsPerMicron])}
}
proc height_of {inst} {
    set master [$inst getMaster]
    expr {[$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])}
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "floorplan: [$inst getName] at $x $y $orientation"
}

# Place the map and table at the north-east corner, pins facing
# Both are flipped so that address and control lie toward the logic below.
set map_channel 10.0
set map_width [width_of $map]
set map_x [expr {$core_ux - 2 * $map_width - $map_channel}]
set map_y [expr {$core_uy - [height_of $map]}]
place_fixed $map $map_x $map_y R180
place_fixed $table [expr {$map_x + $map_width + $map_channel}] $map_y MX

# Place the banks along the north edge in facing pairs
# R180 puts the pins on the east side and MX on the west side, and both put
# read data at the north end. The link memory stands between the pairs with
# its read data beside the banks' address pins.
set bank_channel 12.0
set link_gap 5.0
set back_gap 2.0
set east_gap 10.0
set bank_width [width_of [lindex $banks 0]]
set link_width [width_of $link]
set group_width [expr {4 * $bank_width + 2 * $bank_channel + $link_gap + $link_width + $back_gap}]
set x [expr {$map_x - $east_gap - $group_width}]
set bank_y [expr {$core_uy - [height_of [lindex $banks 0]]}]
if {$x < $core_lx} {
    error "floorplan: the macros need [expr {$core_lx - $x}] um more core width"
}

place_fixed [lindex $banks 0] $x $bank_y R180
set x [expr {$x + $bank_width + $bank_channel}]
place_fixed [lindex $banks 1] $x $bank_y MX
set x [expr {$x + $bank_width + $link_gap}]
place_fixed $link $x $bank_y R0
set x [expr {$x + $link_width + $back_gap}]
place_fixed [lindex $banks 2] $x $bank_y R180
set x [expr {$x + $bank_width + $bank_channel}]
place_fixed [lindex $banks 3] $x $bank_y MX

# Swap the flops for scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
