# Slice ECO: the descriptor level as a register

foreach name {LEFS SLOW_LIBS FAST_LIBS DATABASE SDC PATCH OUTPUT PLATFORM_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slice_eco.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc fail {message} {
  puts "slice_eco.tcl: FAIL: $message"
  exit 1
}

# Read the routed slice at both corners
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
puts "slice_eco.tcl: [dict size $start_cells] cells in the start database"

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
dict set port_nets reset_inverted [register_output {reset$_DFF_P_}]
dict set port_nets access_inverted [register_output {u_config.access$_SDFF_PP0_}]
dict set port_nets write_inverted [register_output {u_config.write$_DFF_P_}]
for {set i 0} {$i < 4} {incr i} {
  dict set port_nets "addr_inverted\[$i\]" [register_output "u_config.addr\[$i\]\$_DFF_P_"]
}
for {set i 0} {$i < 6} {incr i} {
  dict set port_nets "wdata_inverted\[$i\]" [register_output "u_config.wdata\[$i\]\$_DFF_P_"]
}
for {set i 0} {$i < 5} {incr i} {
  dict set port_nets "reserved_inverted\[$i\]" [register_output "u_ingress.reserved\[$i\]\$_SDFF_PP0_"]
}
foreach {queue port} {u_desc_high free_high_inverted u_desc_low free_low_inverted} {
  for {set i 0} {$i < 6} {incr i} {
    set kind [expr {$i == 5 ? "PP1" : "PP0"}]
    dict set port_nets "$port\[$i\]" [register_output "$queue.free\[$i\]\$_SDFF_$kind\_"]
  }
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

# Add the register's clock gate beside the other setting registers' gates
# It takes the clock leaf and test enable of the class priority's gate.
set neighbour_gate [register {u_config.gen_gate[3].u_gate.u_icg}]
set gate [add_cell [[$neighbour_gate getMaster] getName] {eco_u_config.gen_gate\[4\].u_gate.u_icg}]
set level_clock [add_net eco_descriptor_watermark_clk]
connect $gate CLK [pin_net $neighbour_gate CLK]
connect $gate SE [pin_net $neighbour_gate SE]
connect $gate GCLK $level_clock
touch [pin_net $neighbour_gate CLK] [pin_net $neighbour_gate SE]
dict set port_nets level_enable [add_net eco_descriptor_watermark_enable]
connect $gate ENA [dict get $port_nets level_enable]

# Add the six level registers as scan flops
set neighbour_flop [register {u_config.cfg_rdata[0]$_SDFF_PP0_}]
set level_flops {}
for {set i 0} {$i < 6} {incr i} {
  set kind [expr {($i == 2 || $i == 3) ? "PP1" : "PP0"}]
  set flop [add_cell SDFHx1_ASAP7_75t_R "eco_u_config.descriptor_watermark\\\[$i\\\]\$_SDFF_$kind\_"]
  lappend level_flops $flop
  connect $flop CLK $level_clock
  connect $flop SE [pin_net $neighbour_flop SE]
  set output [add_net "eco_descriptor_watermark_inverted_$i"]
  connect $flop QN $output
  dict set port_nets "level_inverted\[$i\]" $output
  set next [add_net "eco_descriptor_watermark_next_$i"]
  connect $flop D $next
  dict set port_nets "level_next\[$i\]" $next
}
touch [pin_net $neighbour_flop SE]

# Route the read data of the six low bits through the patch
for {set i 0} {$i < 6} {incr i} {
  set flop [register "u_config.cfg_rdata\[$i\]\$_SDFF_PP0_"]
  set old [pin_net $flop D]
  dict set port_nets "read_data_next\[$i\]" $old
  set new [add_net "eco_cfg_rdata_next_$i"]
  [$flop findITerm D] disconnect
  connect $flop D $new
  dict set port_nets "patched_read_data_next\[$i\]" $new
  touch $old
}

# Take the trim registers off the constant compare
set dead_nets {}
foreach {name port} {u_ingress.desc_trim_high$_SDFF_PP0_ trim_high_next u_ingress.desc_trim_low$_SDFF_PP0_ trim_low_next} {
  set flop [register $name]
  lappend dead_nets [pin_net $flop D]
  [$flop findITerm D] disconnect
  set new [add_net "eco_[string map {u_ingress. {} {$_SDFF_PP0_} {}} $name]_next"]
  connect $flop D $new
  dict set port_nets $port $new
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
puts "slice_eco.tcl: [llength $added] cells added, [expr {[llength $patch_cells] / 4}] of them from the patch"

# Check that every port of the patch found its net
foreach {port net} $port_nets {
  if {[llength [$net getITerms]] < 2} {
    fail "net [$net getName] of patch port $port has fewer than two pins"
  }
  touch $net
}

# Take out the compare that the patch replaces
# A cell goes when none of its outputs drives anything, and its inputs are
# then followed in turn.
set removed {}
set queue {}
foreach net $dead_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set free 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set other 0
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isOutputSignal]} {
          incr other
        }
      }
      if {$other > 0 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set free 0
      }
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {!$free || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} continue
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[$output getWire] ne "NULL"} {
      odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch [$block findNet $input]
    lappend queue $input
  }
}
puts "slice_eco.tcl: removed [llength $removed] cells of the constant compare: [lsort $removed]"

# Add the level registers to the chain of the class priority
# They go ahead of the first class priority flop of the chain, on the scan
# input that it takes from outside the register.
set chain_to ""
foreach inst [$block getInsts] {
  if {![string match {u_config.class_priority*} [$inst getName]]} continue
  set input [pin_net $inst SI]
  set from_outside 1
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match {u_config.class_priority*} [[$iterm getInst] getName]]} {
      set from_outside 0
    }
  }
  if {$from_outside} {
    set chain_to $inst
  }
}
if {$chain_to eq ""} {
  fail "no chain enters the class priority register"
}
set chain_net [pin_net $chain_to SI]
[$chain_to findITerm SI] disconnect
set source $chain_net
foreach flop $level_flops {
  connect $flop SI $source
  set source [pin_net $flop QN]
}
connect $chain_to SI $source
touch $chain_net
puts "slice_eco.tcl: level registers chained on [$chain_net getName], ahead of [$chain_to getName]"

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
puts "slice_eco.tcl: slack with the patch placed, on estimated wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route the touched nets again
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M2-M6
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
puts "slice_eco.tcl: $rerouted nets routed again"

# Fill and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUTPUT)
puts "slice_eco.tcl: wrote $::env(OUTPUT)"
