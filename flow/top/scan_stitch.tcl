# Top scan chain stitching by location

set block [ord::get_db_block]
set max_length 250

# Place the cells once so that the chains can follow their locations
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Find the top's own chains
# The slices' chains pass straight from the block ports to the slice pins.
# The top's own scan_out ports are tied low by the RTL until they are stitched.
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit] && [tied_low [$bterm getNet]]} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan_stitch.tcl: no scan_out port of the top is free for a chain"
}
foreach bit $chains {
  set scan_input [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_input getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    error "scan_stitch.tcl: scan_in\[$bit\] already drives logic"
  }
}

# Collect the scan flops of the top
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
if {$length > $max_length} {
  error "scan_stitch.tcl: $count flops need chains of $length, over $max_length, with [llength $chains] chains"
}

# Order each chain out and back
# Each chain takes a stripe of equal flop count along the strip. It leaves
# from the stripe's end nearest the mid-strip ports along the south half and
# returns along the north half, so that both ends lie near the ports.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set by_y [lsort -integer -index 2 $stripe]
  set half [expr {([llength $by_y] + 1) / 2}]
  set south [lrange $by_y 0 [expr {$half - 1}]]
  set north [lrange $by_y $half end]
  set west_of_centre [expr {[lindex $stripe 0 1] < $centre}]
  set outward [expr {$west_of_centre ? "-decreasing" : "-increasing"}]
  set inward [expr {$west_of_centre ? "-increasing" : "-decreasing"}]
  set order [concat [lsort -integer $outward -index 1 $south] [lsort -integer $inward -index 1 $north]]
  set order [lmap entry $order {lindex $entry 0}]

  # Keep synchronizer first stages off the chain ends
  if {[llength $order] > 1 && [string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# Wire each chain from its scan_in port to its scan_out port
set longest 0
foreach bit $chains order $orders {
  if {[llength $order] == 0} {
    error "scan_stitch.tcl: chain $bit has no flops"
  }
  set scan_input [$block findBTerm "scan_in\[$bit\]"]
  set scan_output [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
  }

  # Move the output port from its tie cell to the last flop
  set tied [$scan_output getNet]
  if {$tied ne "NULL"} {
    $scan_output disconnect
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_output connect $net
  set longest [expr {max($longest, [llength $order])}]
}
puts "scan_stitch.tcl: $count flops in [llength $chains] chains, the longest of $longest"
