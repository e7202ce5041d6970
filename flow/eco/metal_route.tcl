# Metal-only ECO routing

foreach name {LEFS SCRATCH_DEF ROUTED_DEF ROUTE_LAYERS WIRING_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "metal_route.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc fail {message} {
  puts "metal_route.tcl: FAIL: $message"
  exit 1
}

regsub {\.def(\.part)?$} $::env(ROUTED_DEF) {} report_stem

proc step_done {name start} {
  puts [format "metal_route.tcl: %s took %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read the scratch layout
set start [clock milliseconds]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set changed {}
set kept {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } else {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      lappend kept $net
    }
  }
}
set cells [llength [$block getInsts]]
if {[llength $changed] == 0} {
  fail "the scratch layout has no regular net to route"
}
puts "metal_route.tcl: [llength $changed] nets to route, [llength $kept] of them keep their wiring, $held special nets held, $cells cells"
step_done "reading" $start

# Find the highest layer of the kept wiring
set tech [ord::get_db_tech]
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set router_level $top_level
foreach net $kept {
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } elseif {[$shape isVia]} {
      set layer [[$shape getVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $router_level} {
      set router_level [$layer getRoutingLevel]
    }
  }
}
set router_top [[$tech findRoutingLayer $router_level] getName]
puts "metal_route.tcl: detailed routing up to $router_top"

# Route the changed nets on the ECO layers alone
# Every other net is special in the scratch layout, so the detailed router
# takes its wires as fixed shapes and can neither move nor reroute them. The
# global router leaves the nets with wiring alone, and the detailed router
# joins their added pins to the kept wiring.
set start [clock milliseconds]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
global_route -verbose
step_done "global route" $start

# Keep new vias off the layers above the ECO layers
# The detailed router routes a net anew where it has wire above its top
# layer, so the top goes up to the kept wiring. An obstruction over the die
# on each cut layer above the ECO layers then keeps new vias below them,
# because the layer settings alone let a branch land on an M5 wire. The
# router reports the old vias on these layers as violations that it cannot
# solve and warns that the layout does not close. The rule check below runs
# without the obstructions and is the one that counts.
set base_obstructions [llength [$block getObstructions]]
set die [$block getDieArea]
proc add_obstructions {} {
  set obstructions {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getLowerLayer] eq "NULL" || [$layer getUpperLayer] eq "NULL"} continue
    set below [[$layer getLowerLayer] getRoutingLevel]
    if {$below >= $::top_level && $below < $::router_level} {
      lappend obstructions [odb::dbObstruction_create $::block $layer [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]]
    }
  }
  return $obstructions
}
set ::tech $tech
set ::block $block
set ::die $die
set ::top_level $top_level
set ::router_level $router_level

# Route, and route again where markers are left
# A second pass starts from the routing of the first and mends what it
# left, such as an end-of-line space beside a held wire.
set route_report ${report_stem}_route_drc.rpt
set drc_report ${report_stem}_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  set start [clock milliseconds]
  set obstructions [add_obstructions]
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $router_top \
    -output_drc $route_report -droute_end_iter 64 -verbose 1
  step_done "detailed route, pass $pass with [llength $obstructions] via obstructions" $start
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength [$block getObstructions]] != $base_obstructions} {
    fail "the scratch layout holds [llength [$block getObstructions]] obstructions after routing, $base_obstructions before"
  }
  drt::check_drc -output_file $drc_report
  set category [$block findMarkerCategory DRC]
  set pass_markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "metal_route.tcl: pass $pass leaves $pass_markers DRC markers"
  if {$pass_markers == 0} break
}

# Check that no cell came or went
# An antenna diode would be a cell change, which a metal-only ECO must not
# make, so an added cell fails the run.
set now [llength [$block getInsts]]
if {$now != $cells} {
  fail "the router left $now cells where the scratch layout had $cells"
}

# Check that every changed net with two pins or more has wiring
set unrouted {}
foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets have no wiring: [lrange $unrouted 0 19]"
}

# Check the rules over the whole layout
set start [clock milliseconds]
set drc_report ${report_stem}_drc.rpt
drt::check_drc -output_file $drc_report
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set report_file [open $drc_report]
set report_lines [regexp -all -line {violation type} [read $report_file]]
close $report_file
puts "metal_route.tcl: $markers DRC markers, $report_lines violations in $drc_report"
step_done "rule check" $start
if {$markers > 0 || $report_lines > 0} {
  fail "the routed layout breaks the rules, see $drc_report"
}

# Check antennas
# A diode that cured a violation would be a cell change, so a violation
# fails the run.
set antenna_report ${report_stem}_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
puts "metal_route.tcl: $antennas antenna violations"
if {$antennas > 0} {
  fail "antenna violations would need diodes, see $antenna_report"
}

# Check the wiring for opens
set wiring_faults -1
source $::env(WIRING_CHECK)
puts "metal_route.tcl: $wiring_faults wiring faults"
if {$wiring_faults != 0} {
  fail "the routed nets have $wiring_faults wiring faults"
}

# Write the routed scratch layout
write_def $::env(ROUTED_DEF)
puts "metal_route.tcl: wrote $::env(ROUTED_DEF)"
