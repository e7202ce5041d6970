# Spare cells, placed after global placement
#
# The core is cut into squares of SPARE_PITCH_UM, and every square that holds
# at least SPARE_MIN_CELLS function cells gets one group of spare cells, set
# at the free place nearest to the centre of those cells, so that the spares
# lie among the logic that a later change to the metal layers alone would
# touch, and none in empty ground. Cells that then lie more than two pitches
# from every group get a group among them, square by square. A group is two
# abutting runs in adjacent rows: the cells of SPARE_KINDS, a clock gate in
# every SPARE_GATE_EVERY-th group, a tie-low cell that holds every input of
# the group, and a tie-high cell whose output stays open for a change that
# needs a constant one. The flop's and the clock gate's clock pins are tied
# low too, off the tree, so that the tree is balanced to the function
# registers alone; a change that takes a spare flop joins its clock pin to the
# nearest leaf net. Every spare cell and its tie net is kept from repair.
# Spare cells are named spare_<group>_<kind>_<n>.

proc spare_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "spares.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set block [ord::get_db_block]
set ::spare_block $block
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round([spare_setting SPARE_PITCH_UM] * $dbu)}]
set kinds [spare_setting SPARE_KINDS]
set gate_every [spare_setting SPARE_GATE_EVERY]
set flop_master_name [spare_setting SPARE_FLOP]
set gate_master_name [spare_setting SPARE_GATE]
set keep_out [expr {round([spare_setting SPARE_MACRO_CLEARANCE_UM] * $dbu)}]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares.tcl: no master $name"
  }
  return $master
}

# Cells of one group, in the order they abut
set group_masters {}
foreach entry $kinds {
  lassign [split $entry :] name count
  for {set i 0} {$i < $count} {incr i} {
    lappend group_masters [list $name $i]
  }
}
set tie_low [spare_master TIELOx1_ASAP7_75t_R]
set tie_high [spare_master TIEHIx1_ASAP7_75t_R]
set flop_master [spare_master $flop_master_name]
set gate_master [spare_master $gate_master_name]

# Split the group into two runs of about equal width
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach entry $group_masters {
  incr group_width [[spare_master [lindex $entry 0]] getWidth]
}
incr group_width [expr {[$tie_low getWidth] + [$tie_high getWidth] + [$gate_master getWidth]}]
set run_width [expr {(($group_width / 2 + [$flop_master getWidth]) / $site_width + 1) * $site_width}]

# Areas that a group may not touch: macros with a clearance, and hard
# placement blockages
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_obstacles [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_clear {x0 y0 x1 y1} {
  foreach obstacle $::spare_obstacles {
    lassign $obstacle a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 0
    }
  }
  return 1
}

# Free stretches of each row, by the row's lower edge
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [expr {$y0 + $row_height}]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $::spare_obstacles {
    lassign $obstacle a0 b0 a1 b1
    if {$b1 <= $y0 || $b0 >= $y1} continue
    set cut {}
    foreach stretch $free {
      lassign $stretch x0 x1
      if {$a1 <= $x0 || $a0 >= $x1} {
        lappend cut $stretch
        continue
      }
      if {$a0 > $x0} {
        lappend cut [list $x0 $a0]
      }
      if {$a1 < $x1} {
        lappend cut [list $a1 $x1]
      }
    }
    set free $cut
  }
  foreach stretch $free {
    lassign $stretch x0 x1
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$x1 - $x0 >= $run_width} {
      dict lappend segments $y0 [list $x0 $x1 $row]
    }
  }
}

# Tell whether a two-run group at x, y meets one already placed
set ::spare_groups {}
proc spare_taken {x y width height} {
  foreach placed $::spare_groups {
    lassign $placed a b
    if {$x < $a + $width && $x + $width > $a && $y < $b + $height && $y + $height > $b} {
      return 1
    }
  }
  return 0
}

# Function cells by square
set core [$block getCoreArea]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend cells $key [list $x $y]
}

# Tell whether a group already placed lies within reach of x, y
proc spare_reached {x y width height reach} {
  foreach placed $::spare_groups {
    lassign $placed a b
    set dx [expr {max($a - $x, $x - $a - $width, 0)}]
    set dy [expr {max($b - $y, $y - $b - $height, 0)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Order the squares, dense ones first
# A square with fewer than SPARE_MIN_CELLS cells has no group of its own and
# relies on its neighbours' groups. Every square is therefore visited again
# after the dense ones and takes a group among those of its cells that lie
# more than two pitches, the layout figures' bound, from every group placed
# so far. The resizer's buffers count too, because its later repair can move
# function cells tens of um towards them.
set min_cells [spare_setting SPARE_MIN_CELLS]
set reach [expr {2 * $pitch}]
set squares [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $cells]]]
set order {}
foreach pass {dense reach} {
  foreach key $squares {
    lappend order $pass $key
  }
}
set group 0
set spare_cells 0
set sparse 0
set reached 0
foreach {pass key} $order {
  set members_xy [dict get $cells $key]
  if {$pass eq "dense" && [llength $members_xy] < $min_cells} {
    incr sparse
    continue
  }
  if {$pass eq "reach"} {
    set unreached {}
    foreach xy $members_xy {
      if {![spare_reached {*}$xy $run_width [expr {2 * $row_height}] $reach]} {
        lappend unreached $xy
      }
    }
    if {![llength $unreached]} continue
    set members_xy $unreached
    incr reached
  }

  # Find the free place nearest to the centre of the square's cells
  set sum_x 0
  set sum_y 0
  foreach xy $members_xy {
    incr sum_x [lindex $xy 0]
    incr sum_y [lindex $xy 1]
  }
  set centre_x [expr {$sum_x / [llength $members_xy]}]
  set centre_y [expr {$sum_y / [llength $members_xy]}]
  set best ""
  set best_distance 0
  dict for {y stretches} $segments {
    set upper_y [expr {$y + $row_height}]
    if {![dict exists $segments $upper_y]} continue
    set dy [expr {abs($upper_y - $centre_y)}]
    if {$best ne "" && $dy >= $best_distance} continue
    foreach stretch $stretches {
      lassign $stretch x0 x1 row
      set x [expr {$centre_x - $run_width / 2}]
      set x [expr {$x < $x0 ? $x0 : ($x > $x1 - $run_width ? $x1 - $run_width : $x)}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set upper ""
      foreach other [dict get $segments $upper_y] {
        lassign $other u0 u1 upper_row
        if {$x >= $u0 && $x + $run_width <= $u1} {
          set upper $upper_row
          break
        }
      }
      if {$upper eq "" || [spare_taken $x $y $run_width [expr {2 * $row_height}]]} continue
      set distance [expr {abs($x + $run_width / 2 - $centre_x) + $dy}]
      if {$best ne "" && $distance >= $best_distance} continue
      set best [list $x $y $row $upper]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares.tcl: no free place for a group in square $key"
  }
  lassign $best row_x row_y row upper
  lappend ::spare_groups [list $row_x $row_y]

  set name "spare_$group"
  set low_net [odb::dbNet_create $block "${name}_low"]
  set members {}
  lappend members [list [odb::dbInst_create $block $tie_low "${name}_tielo"] tie]
  lappend members [list [odb::dbInst_create $block $tie_high "${name}_tiehi"] tie]
  foreach entry $group_masters {
    lassign $entry master_name index
    set kind [lindex [split $master_name _] 0]
    set master [spare_master $master_name]
    set role [expr {$master eq $flop_master ? "flop" : "gate"}]
    lappend members [list [odb::dbInst_create $block $master "${name}_${kind}_$index"] $role]
  }
  if {$group % $gate_every == 0} {
    set kind [lindex [split $gate_master_name _] 0]
    lappend members [list [odb::dbInst_create $block $gate_master "${name}_${kind}_0"] gate]
  }

  # Place them in two runs and tie their inputs
  set place_x $row_x
  set place_y $row_y
  set place_row $row
  foreach member $members {
    lassign $member inst role
    set width [[$inst getMaster] getWidth]
    if {$place_row eq $row && $place_x + $width > $row_x + $run_width} {
      set place_x $row_x
      set place_y [expr {$row_y + $row_height}]
      set place_row $upper
    }
    $inst setOrient [$place_row getOrient]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x $width
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$inst getMaster] eq $tie_low} {
          $iterm connect $low_net
        }
        continue
      }
      $iterm connect $low_net
    }
    $inst setDoNotTouch 1
    incr spare_cells
  }
  if {$place_x > $row_x + $run_width} {
    error "spares.tcl: group $group does not fit in two runs of [expr {double($run_width) / $dbu}] um"
  }
  $low_net setDoNotTouch 1
  incr group
}
if {$group == 0} {
  error "spares.tcl: no square of [expr {double($pitch) / $dbu}] um holds $min_cells function cells"
}
# The new cells take the supplies by the level's global connection rules,
# which the floorplan stored; a spare left off either supply is an error.
global_connect
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      error "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
puts "spares.tcl: $group groups, $spare_cells spare cells, one in each square of [expr {double($pitch) / $dbu}] um with $min_cells function cells or more; $sparse squares hold fewer, and $reached groups stand among cells that lay beyond [expr {double($reach) / $dbu}] um of every group"
