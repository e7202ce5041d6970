# era_top floorplan

set block [ord::get_db_block]
set ::top_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::top_dbu
proc um {value} {
  return [expr {round($value * $::top_dbu)}]
}
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set die [$block getDieArea]

# Find the slices in lane order
set slices {}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_slice$lane]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan.tcl: u_slice$lane is missing or not a hardened block"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Place the slices in R0, two on each side of the middle
set grid [um 0.432]
proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}
set pitch_inner [snap_up [expr {$slice_width + [um $::env(SLICE_CHANNEL_UM)]}] $grid]
set pitch_middle [snap_up [expr {$slice_width + [um $::env(MIDDLE_UM)]}] $grid]
set slice_y [expr {$core_y0 + [um $::env(SOUTH_BAND_UM)]}]
set slice_top [expr {$slice_y + $slice_height}]
set slice_x [list 0 $pitch_inner [expr {$pitch_inner + $pitch_middle}] [expr {2 * $pitch_inner + $pitch_middle}]]
foreach inst $slices x $slice_x {
  $inst setOrient R0
  $inst setLocation $x $slice_y
  $inst setPlacementStatus FIRM
}
set middle_x0 [expr {[lindex $slice_x 1] + $slice_width}]
set middle_x1 [lindex $slice_x 2]
puts "floorplan.tcl: channels [expr {($pitch_inner - $slice_width) / double($dbu)}] um,\
  middle [expr {($middle_x1 - $middle_x0) / double($dbu)}] um,\
  north channel [expr {($core_y1 - $slice_top) / double($dbu)}] um"

# Find the span of each slice's lane pins
set lane_x0 $slice_width
set lane_x1 0
foreach mterm [$slice_master getMTerms] {
  if {![string match lane_* [$mterm getName]]} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set lane_x0 [expr {min($lane_x0, [$box xMin])}]
  set lane_x1 [expr {max($lane_x1, [$box xMax])}]
}
set lane_x0 [expr {max(0, $lane_x0 - [um 5.4])}]
set lane_x1 [expr {min($slice_width, $lane_x1 + [um 5.4])}]

# Keep rows only under the lane pins, in the middle and in the north channel
# The south band holds the lane port buffers alone, and the plain channels
# stay free of cells because row pieces that short would get no well taps.
set band_spans [lmap x $slice_x {list [expr {$x + $lane_x0}] [expr {$x + $lane_x1}]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  if {$y < $slice_y} {
    set spans $band_spans
  } elseif {$y < $slice_top} {
    set spans [list [list $middle_x0 $middle_x1]]
  } else {
    set spans [list [list [$box xMin] [$box xMax]]]
  }
  odb::dbRow_destroy $row
  set piece 0
  foreach span $spans {
    lassign $span x0 x1
    set x0 [snap_up $x0 $site_width]
    set sites [expr {($x1 - $x0) / $site_width}]
    odb::dbRow_create $block ${name}_$piece $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr piece
  }
}

# Block placement in the south band outside the lane pin spans
set x0 [$die xMin]
foreach span [concat $band_spans [list [list [$die xMax] [$die xMax]]]] {
  if {[lindex $span 0] > $x0} {
    odb::dbBlockage_create $block $x0 [$die yMin] [lindex $span 0] $slice_y
  }
  set x0 [lindex $span 1]
}

# Block placement in the plain channels, which have no rows
foreach left [lrange $slices 0 2] right [lrange $slices 1 3] {
  set x0 [[$left getBBox] xMax]
  set x1 [[$right getBBox] xMin]
  if {$x1 - $x0 < [um 14] && $x1 > $x0} {
    odb::dbBlockage_create $block $x0 $slice_y $x1 $slice_top
  }
}

# Find the top's SRAMs
set counters {}
set queues {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend counters $inst }
    fakeregfile_64x64 { lappend queues $inst }
  }
}
if {[llength $counters] != 1 || [llength $queues] != 2} {
  error "floorplan.tcl: [llength $counters] counter SRAMs and [llength $queues] queue macros, expected 1 and 2"
}

# Place the counter SRAM against u_slice2 with its pins facing the middle
set counter [lindex $counters 0]
$counter setOrient R0
$counter setLocation [expr {$middle_x1 - [[$counter getMaster] getWidth]}] $slice_y
$counter setPlacementStatus FIRM

# Stack the descriptor queues against u_slice1, pins facing the middle
# Each is moved down onto the M4 tracks, which its pins on M4 would
# otherwise miss, since the gap above it is not a multiple of the pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_y0 track_count track_pitch
set queue_y $slice_top
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queues] {
  set master [$inst getMaster]
  set pin_box [lindex [[lindex [[$master findMTerm rdata_out[0]] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set queue_y [expr {$queue_y - [$master getHeight] - [um 2.16]}]
  set queue_y [expr {$queue_y - (($queue_y + $pin_y - $track_y0) % $track_pitch)}]
  $inst setOrient MY
  $inst setLocation $middle_x0 $queue_y
  $inst setPlacementStatus FIRM
}

# Put each lane's pins directly below the slice's lane pins
foreach inst $slices {
  set lane [string range [$inst getName] end end]
  set x_origin [lindex [$inst getLocation] 0]
  foreach mterm [$slice_master getMTerms] {
    set name [$mterm getName]
    if {![string match lane_* $name]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {$x_origin + ([$box xMin] + [$box xMax]) / 2}]
    set port lane${lane}_[string range $name 5 end]
    place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] 0.2] \
      -pin_size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] 0.4] -force_to_die_boundary
  }
}

# Put each lane's reset indication just east of its lane pins
# It comes from a register of the top, not from the slice, and goes to the
# same link layer as the lane's credit.
set credit_box [lindex [[lindex [[$slice_master findMTerm lane_credit] getMPins] 0] getGeometry] 0]
set credit_layer [[$credit_box getTechLayer] getName]
foreach inst $slices {
  set lane [string range [$inst getName] end end]
  set x [expr {([lindex [$inst getLocation] 0] + $lane_x1 - [um 2.7]) / double($dbu)}]
  place_pin -pin_name lane${lane}_reset -layer $credit_layer -location [list $x 0.2] \
    -pin_size [list [expr {([$credit_box xMax] - [$credit_box xMin]) / double($dbu)}] 0.4] -force_to_die_boundary
}

# Put egress, clock, reset and scan pins mid-strip on the north edge
# Each slice's scan pins go to the end of the row nearest that slice, and
# the top's own scan pins lie beside the egress pins.
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lmap bit [lsort -integer $bits] {string cat $base "\[$bit\]"}]
}
proc scan_owner {block port} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return top
}
foreach owner {u_slice0 u_slice1 top u_slice2 u_slice3} {
  set scan($owner) {}
}
foreach port [concat [bus_bits $block scan_in] [bus_bits $block scan_out]] {
  lappend scan([scan_owner $block $port]) $port
}
set north [concat $scan(u_slice0) $scan(u_slice1) [bus_bits $block egress_data] [bus_bits $block egress_bytes]]
lappend north egress_last egress_first egress_valid egress_ready clk rst_n scan_en
lappend north {*}$scan(top) {*}$scan(u_slice2) {*}$scan(u_slice3)
set pitch 0.096
set centre [expr {($middle_x0 + $middle_x1) / 2.0 / $dbu}]
set x [expr {$centre - ([llength $north] - 1) * $pitch / 2}]
set y [expr {[$die yMax] / double($dbu) - 0.2}]
foreach port $north {
  place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan.tcl: port [$bterm getName] has no place"
  }
}
