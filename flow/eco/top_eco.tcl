# Top ECO: the block identifier of release 1.2

foreach name {LEFS SLOW_LIBS FAST_LIBS DATABASE SDC PATCH OUTPUT PLATFORM_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_eco.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc fail {message} {
  puts "top_eco.tcl: FAIL: $message"
  exit 1
}

# Read the routed top at both corners
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
puts "top_eco.tcl: [dict size $start_cells] cells in the start database"

# Find a register of the base by its name
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc register_output {name} {
  return [pin_net [register $name] QN]
}

# Map the patch's ports to the base's nets
set port_nets [dict create]
for {set i 0} {$i < 3} {incr i} {
  dict set port_nets "state_inverted\[$i\]" [register_output "u_config.state\[$i\]\$_SDFFE_PP0P_"]
}
foreach i {0 1 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set port_nets "request_inverted\[$i\]" [register_output "u_config.request\[$i\]\$_DFFE_PP_"]
}

# Name every added cell and net with the ECO prefix
set added {}
proc add_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "could not create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

set touched {}
proc touch {args} {
  foreach net $args {
    if {$net ne "NULL"} {
      lappend ::touched [$net getName]
    }
  }
}

# Route the two low result bits through the patch
set neighbour_flop [register {u_config.result[0]$_DFFE_PP_}]
for {set i 0} {$i < 2} {incr i} {
  set flop [register "u_config.result\[$i\]\$_DFFE_PP_"]
  set old [pin_net $flop D]
  dict set port_nets "result_next\[$i\]" $old
  set new [add_net "eco_result_next_$i"]
  [$flop findITerm D] disconnect
  connect $flop D $new
  dict set port_nets "patched_result_next\[$i\]" $new
  touch $old
}

# Read the patch netlist and add its cells
set patch_file [open $::env(PATCH)]
set patch [read $patch_file]
close $patch_file
set patch_cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $patch]
if {[llength $patch_cells] == 0} {
  fail "no cells in $::env(PATCH)"
}
set inner_nets [dict create]
foreach {match master name pins} $patch_cells {
  set inst [add_cell $master "eco_patch[string map {_ {}} $name]"]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set net [string trim $net]
    if {[dict exists $port_nets $net]} {
      set target [dict get $port_nets $net]
    } elseif {[regexp {^_\d+_$} $net]} {
      if {![dict exists $inner_nets $net]} {
        dict set inner_nets $net [add_net "eco_patch_net[string map {_ {}} $net]"]
      }
      set target [dict get $inner_nets $net]
    } else {
      fail "patch net $net of [$inst getName] has no place in the slice"
    }
    connect $inst $pin $target
  }
}
puts "top_eco.tcl: [llength $added] cells added, [expr {[llength $patch_cells] / 4}] of them from the patch"

# Check that every port of the patch found its net
foreach {port net} $port_nets {
  if {[string first "($port)" $patch] < 0} continue
  if {[llength [$net getITerms]] < 2} {
    fail "net [$net getName] of patch port $port has fewer than two pins"
  }
  touch $net
}

# Place the added cells between the start cells that they connect
# Each round moves every added cell to the mean of the cells on its nets,
# the start cells staying where they are, which settles the chains of the
# patch along the line between their ends.
lassign [$neighbour_flop getLocation] start_x start_y
foreach inst $added {
  $inst setLocation $start_x $start_y
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [$other_inst getLocation] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

# Legalize the added cells alone, with every start cell fixed
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
puts "top_eco.tcl: slack with the patch placed, on estimated wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the touched nets again
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "top_eco.tcl: $rerouted nets routed again"

# Fill and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUTPUT)
puts "top_eco.tcl: wrote $::env(OUTPUT)"
