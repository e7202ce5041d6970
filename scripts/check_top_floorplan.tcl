# era_top floorplan and scan check

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_top_floorplan: pass: $message"
  } else {
    puts "check_top_floorplan: FAIL: $message"
    incr ::failures
  }
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set tolerance [expr {round(0.05 * $dbu)}]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Check the slices: hardened, R0, one row, lane order from the west
set slices {}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_slice$lane]
  if {$inst eq "NULL"} {
    check 0 "u_slice$lane exists"
    continue
  }
  lappend slices $inst
  check [[$inst getMaster] isBlock] "u_slice$lane is a hardened block"
  check {[$inst getOrient] eq "R0"} "u_slice$lane is in R0 ([$inst getOrient])"
  check [$inst isFixed] "u_slice$lane is fixed"
}
if {[llength $slices] == 4} {
  set boxes [lmap inst $slices {$inst getBBox}]
  set y [[lindex $boxes 0] yMin]
  foreach box $boxes lane {0 1 2 3} {
    check {[$box yMin] == $y} "u_slice$lane stands in one row with u_slice0"
  }
  for {set lane 0} {$lane < 3} {incr lane} {
    set gap [expr {[[lindex $boxes [expr {$lane + 1}]] xMin] - [[lindex $boxes $lane] xMax]}]
    check {$gap > 0} "u_slice$lane lies west of u_slice[expr {$lane + 1}]"
    if {$lane != 1} {
      check {$gap <= 12 * $dbu} "channel between u_slice$lane and u_slice[expr {$lane + 1}] is [um $gap] um, at most 12"
    } else {
      set middle_x0 [[lindex $boxes 1] xMax]
      set middle_x1 [[lindex $boxes 2] xMin]
      check {$gap > 12 * $dbu} "middle between u_slice1 and u_slice2 is [um $gap] um"
    }
  }
}

# Check the keep-outs: no cell over a macro or in a plain channel
set macros {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set overlaps 0
set in_channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  incr cells
  set box [$inst getBBox]
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      incr overlaps
    }
  }
  if {[llength $slices] == 4} {
    foreach lane {0 2} {
      set west [[lindex $slices $lane] getBBox]
      set east [[lindex $slices [expr {$lane + 1}]] getBBox]
      if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
        incr in_channels
      }
    }
  }
}
check {$cells > 0} "$cells standard cells are placed"
check {$overlaps == 0} "$overlaps cells overlap a slice or SRAM"
check {$in_channels == 0} "$in_channels cells stand in the plain channels"
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "era_slice"} continue
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] + $dbu && [$box xMax] > [$other xMin] - $dbu && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      incr halo_rows
    }
  }
}
check {$halo_rows == 0} "$halo_rows rows come within 1 um of an SRAM's side"

# Check that the merge registers stand above their inner slice
foreach {merge slice} {u_merge_west u_slice1 u_merge_east u_slice2} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set count 0
  set outside 0
  foreach cell [$block getInsts] {
    if {![string match ${merge}.* [$cell getName]] || ![[$cell getMaster] isSequential]} continue
    incr count
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    if {$x < [$box xMin] - 2 * $dbu || $x > [$box xMax] + 2 * $dbu || [$cell_box yMin] < [$box yMax]} {
      incr outside
    }
  }
  check {$count > 0 && $outside == 0} "$outside of $count $merge registers outside the channel above $slice, with 2 um to spare"
}

# Check the pins: lanes on the south edge below their slice pins, the rest
# mid-strip on the north edge
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^lane([0-3])_(.*)$} $name -> lane suffix]} {
    if {[$box yMin] > [$die yMin]} {
      lappend misplaced "$name (not on the south edge)"
      continue
    }
    set slice [$block findInst u_slice$lane]
    if {$suffix eq "reset"} {
      set slice_box [$slice getBBox]
      if {$x < [$slice_box xMin] || $x > [$slice_box xMax]} {
        lappend misplaced "$name (not below its slice)"
      }
      continue
    }
    set mterm [[$slice getMaster] findMTerm lane_$suffix]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set slice_x [expr {[lindex [$slice getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
    if {abs($slice_x - $x) > $tolerance} {
      lappend misplaced "$name ([um [expr {$x - $slice_x}]] um from the slice pin)"
    }
  } else {
    if {[$box yMax] < [$die yMax]} {
      lappend misplaced "$name (not on the north edge)"
    } elseif {[info exists middle_x0] && ($x < $middle_x0 - 40 * $dbu || $x > $middle_x1 + 40 * $dbu)} {
      lappend misplaced "$name (not mid-strip)"
    }
  }
}
check {[llength $misplaced] == 0} "pin sides and places [lrange $misplaced 0 4]"

# Check the routing layers of the flow and that no signal wire lies above M7
set config [open $::env(TOP_CONFIG)]
set text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $text -> lowest
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $text -> highest
check {[info exists lowest] && $lowest in {M1 M2}} "lowest routing layer [expr {[info exists lowest] ? $lowest : {unset}}]"
check {[info exists highest] && $highest eq "M7"} "highest routing layer [expr {[info exists highest] ? $highest : {unset}}]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires signal wire shapes above M7"
set mesh {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set mesh [[$shape getTechLayer] getName] 1
      }
    }
  }
}
check {[dict exists $mesh M8] && [dict exists $mesh M9]} "power straps on M8 and M9"

# Trace the scan chains back from their scan_out ports
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
set chained {}
set chains 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set length 0
  set start ""
  set members {}
  while {$net ne "NULL"} {
    set input [$block findBTerm "scan_in\[$bit\]"]
    if {[$input getNet] eq $net} {
      set start top
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set start none
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set start slice
      break
    } elseif {[string match SDFH* [$master getName]]} {
      incr length
      lappend members [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[$master getName]"
      break
    }
    if {$length > 100000} break
  }
  if {$start eq "slice"} {
    if {$length > 0} {
      lappend broken "scan_out\[$bit\] (mixes top flops into a slice chain)"
    }
    continue
  }
  if {$start ne "top" || $length == 0} {
    lappend broken "scan_out\[$bit\] (starts at $start, not at scan_in\[$bit\])"
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  foreach member $members {
    dict set chained $member 1
  }
}
# Spare flops (spare_<group>_) stay off the chains and are counted apart
set flops 0
set unchained 0
set spare_flops 0
set spares_chained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    incr spare_flops
    if {[dict exists $chained [$inst getName]]} {
      incr spares_chained
    }
    continue
  }
  incr flops
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
check {$chains > 0} "$chains top scan chains"
check {$longest <= 250} "longest top chain holds $longest flops, at most 250"
check {$unchained == 0} "$unchained of $flops top flops outside every chain"
check {$spares_chained == 0} "$spares_chained of $spare_flops spare flops on a chain"
check {[llength $broken] == 0} "chains end at their own ports [lrange $broken 0 4]"

if {$failures} {
  puts "check_top_floorplan: $failures checks failed"
  exit 1
}
puts "check_top_floorplan: all checks passed"
