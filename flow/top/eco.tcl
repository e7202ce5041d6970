# Top routed timing repair

foreach name {LEFS SLOW_LIBS FAST_LIBS DATABASE SDC OUTPUT PLATFORM_DIR FILL_CELLS ROUTED_REPAIR } {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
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
if {[info exists ::env(DONT_USE)]} {
  set_dont_use $::env(DONT_USE)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the slack on the extracted wires
proc report_slack {label} {
  extract_parasitics -for_timing
  puts "eco.tcl: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_slack before

# Take out the fillers for the repairs
remove_fillers

# Take out hold cells that the extracted wires no longer need
# The tree stage and global route pad hold on estimated clocks, in which the
# top's tree is 39 to 49 ps slower than once extracted, so many ends hold far
# more than their margin (73.9 ps at FF on a lane input behind nine hold
# cells). A hold cell goes when every path through it keeps 25 ps of hold
# slack without its delay at FF, where hold binds: the routed repair's 15 ps,
# and 10 ps for the wire that replaces the cell. Its nets are routed again,
# and the routed repair pads any end that then misses its margin at SS.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {[finite $slack] && $slack >= 25.0} {
    lappend hold_cells [list [get_full_name $cell] $slack]
  }
}
set removed 0
set rerouted {}
foreach entry [lsort -real -decreasing -index 1 $hold_cells] {
  set cell [get_cells [lindex $entry 0]]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  set delay 0.0
  foreach edge {rise fall} {
    set out_arrival [get_property $output arrival_min_$edge]
    set in_arrival [get_property $input arrival_min_$edge]
    if {![finite $out_arrival] || ![finite $in_arrival]} {
      set delay ""
      break
    }
    set delay [expr {max($delay, $out_arrival - $in_arrival)}]
  }
  if {![finite $slack] || $delay eq "" || $slack - $delay < 25.0} continue
  lappend rerouted [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]
  remove_buffers [get_full_name $cell]
  incr removed
}

# Set each lane port buffer back below its slice pin
# The tree stage and global route pad hold on the lane inputs in the band of
# rows under the lane pins, and in run top_port_eco_10 legalization then
# pushed 16 lane port buffers into the north channel, 114 to 126 um from their
# slice pins, where the wire cost lane0_data[68] its late cover (27.4 ps
# against 30). A lane port buffer more than 10 um from its slice pin goes
# back to its place below the pin, where global placement set it, before the
# pads take room, and is legalized with every other cell held.
set block [ord::get_db_block]
set band_rows 4
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_limit [expr {10 * [$block getDbUnitsPerMicron]}]
set returned {}
foreach bterm [$block getBTerms] {
  if {![string match lane* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach other [$buffer getITerms] {
      if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
      foreach pin [[$other getNet] getITerms] {
        if {![[[$pin getInst] getMaster] isBlock]} continue
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
        set y [expr {[[[$pin getInst] getBBox] yMin] - $band_rows * $site_height}]
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) <= $lane_limit} continue
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend returned $buffer
        lappend rerouted [[$bterm getNet] getName] [[$other getNet] getName]
        puts [format "eco.tcl: lane port buffer %s of %s back from %.1f um" [$buffer getName] [$bterm getName] \
          [expr {(abs($bx - $x) + abs($by - $y)) / double([$block getDbUnitsPerMicron])}]]
      }
    }
  }
}
if {[llength $returned]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $returned $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $returned {
    puts [format "eco.tcl: lane port buffer %s legalized at (%.2f, %.2f) um" [$buffer getName] \
      {*}[lmap v [$buffer getLocation] {expr {$v / double([$block getDbUnitsPerMicron])}}]]
  }
}
puts "eco.tcl: [llength $returned] lane port buffers set back below their slice pins"

# Pad the slice ports that miss the early side of their budgets
# Each slice met hold against its budgets' minimum delay of 0, where the
# derates of its own tree alone opened its clocks 26 ps apart at SS. Across
# both levels the launching and capturing clock paths separate at the clock
# pin and open twice as far, so some ports of each instance lie on the early
# side of what the slice closed against. The list gives each such port the
# buffers that its worst cover in flat timing asks for, placed at the slice
# pin on the top's side.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
set pad_cells {}
if {[info exists ::env(EARLY_PADS)] && $::env(EARLY_PADS) ne ""} {
  set pad_file [open $::env(EARLY_PADS)]
  set rows {}
  while {[gets $pad_file line] >= 0} {
    if {[string match "#*" $line] || $line eq "instance,port,direction,pads"} continue
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      puts "eco.tcl: FAIL: unparsed line in $::env(EARLY_PADS): $line"
      exit 1
    }
    lappend rows $fields
  }
  close $pad_file
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  foreach row $rows {
    lassign $row instance port direction count
    if {![string is integer -strict $count] || $count < 1} {
      puts "eco.tcl: FAIL: $instance/$port of the pad list asks for '$count' pads"
      exit 1
    }

    # A row without an instance pads an output port of the block
    # Flat timing counts the block's output delays from the slices' mean clock
    # arrival, with no common path to credit, so an output that the top's own
    # view holds can miss in flat timing. The pads go between the port's
    # driver and the port, beside its pin, and the port keeps its net.
    if {$instance eq "-"} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || $direction ne "output" || [$bterm getIoType] ne "OUTPUT"} {
        puts "eco.tcl: FAIL: $port of the pad list is not a connected output of the block"
        exit 1
      }
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
      set source [odb::dbNet_create $block early_pad_[string map {\[ _ \] _} $port]_src]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $source
      }
      lappend rerouted [$net getName] [$source getName]
      for {set k 0} {$k < $count} {incr k} {
        set name "early_pad_[string map {\[ _ \] _} $port]_$k"
        set cell [odb::dbInst_create $block $pad_master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend pad_cells $cell
        set output_net [expr {$k == $count - 1 ? $net : [odb::dbNet_create $block ${name}_net]}]
        foreach iterm [$cell getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL"} continue
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $source
          } else {
            $iterm connect $output_net
          }
        }
        set source $output_net
      }
      continue
    }

    set slice [$block findInst $instance]
    set pin [expr {$slice eq "NULL" ? "NULL" : [$slice findITerm $port]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      puts "eco.tcl: FAIL: $instance/$port of the pad list is not in the layout"
      exit 1
    }
    set net [$pin getNet]
    lappend rerouted [$net getName]
    set box [$pin getBBox]
    set slice_box [$slice getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] <= [$slice_box yMin]} {
      set y [expr {[$slice_box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$slice_box yMax] + 2 * $row_height}]
    }
    if {$direction eq "input"} {
      set loads [list $pin]
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin && [$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        puts "eco.tcl: FAIL: $instance/$port drives a port of the block directly"
        exit 1
      }
    }
    set source $net
    for {set k 0} {$k < $count} {incr k} {
      set name "early_pad_[string map {\[ _ \] _ / _} $instance/$port]_$k"
      set cell [odb::dbInst_create $block $pad_master $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend pad_cells $cell
      set output_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $source
        } else {
          $iterm connect $output_net
        }
      }
      set source $output_net
    }
    foreach load $loads {
      $load disconnect
      $load connect $source
    }
  }
  global_connect

  # Legalize the pads alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pad_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco.tcl: [llength $pad_cells] pad cells on [llength $rows] slice and block ports"
}

# Lay a strong repeater chain to each late slice input of the list
# Timing repair sees the slices' own setup arcs, which leave the long nets
# into the outer slices 200 ps of slack, so it drove the west outer slice's
# sweep time and read start through ten small inverters and missed their
# budgets by up to 24 ps. Each listed input gets a chain of its own from its
# driving register or block input, one buffer of 12 drive every 80 um, and
# the old buffers lose the branch.
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set chain_step [expr {80 * [$block getDbUnitsPerMicron]}]
set chain_cells {}
set chained 0
set chain_rows {}
if {[info exists ::env(LATE_CHAINS)] && $::env(LATE_CHAINS) ne ""} {
  set chain_file [open $::env(LATE_CHAINS)]
  while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || [string match "instance,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      puts "eco.tcl: FAIL: unparsed line in $::env(LATE_CHAINS): $line"
      exit 1
    }
    lappend chain_rows [lrange $fields 0 1]
  }
  close $chain_file
}
foreach row $chain_rows {
  lassign $row slice_name port
  set slice [$block findInst $slice_name]
  set pin [expr {$slice eq "NULL" ? "NULL" : [$slice findITerm $port]}]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![$pin isInputSignal]} {
    puts "eco.tcl: FAIL: $slice_name/$port of the chain list is not a connected slice input"
    exit 1
  }
  # Walk back through buffers and inverters to the driving register
  set net [$pin getNet]
  set driver ""
  set driver_port 0
  set inversions 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      # A block input port drives the net: the chain starts at its pin
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
        set driver [lindex $bterms 0]
        set driver_port 1
      }
      break
    }
    set cell [$output getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      set driver $output
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} break
  }
  if {$driver eq ""} {
    puts "eco.tcl: FAIL: $slice_name/$port of the chain list has no driving register or block input"
    exit 1
  }

  # Keep the sense with an inverter at the end of an odd walk
  set source_net [$driver getNet]
  if {$driver_port} {
    set driver_box [$driver getBBox]
    set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set driver_name [$driver getName]
  } else {
    lassign [[$driver getInst] getLocation] x0 y0
    set driver_name [[$driver getInst] getName]
  }
  set box [$pin getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {[[$slice getBBox] yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int($length / $chain_step))}]
  set old_net [$pin getNet]
  set source $source_net
  for {set k 1} {$k <= $count + ($inversions % 2)} {incr k} {
    set master $chain_master
    if {$k > $count} {
      set master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    }
    set fraction [expr {min(1.0, ($k - 1) / double($count))}]
    set name "north_chain_[string map {\[ _ \] _} $slice_name/$port]_$k"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $cell setPlacementStatus PLACED
    lappend chain_cells $cell
    set output_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $source
      } else {
        $iterm connect $output_net
      }
    }
    set source $output_net
  }
  $pin disconnect
  $pin connect $source
  lappend rerouted [$source_net getName] [$old_net getName]

  # Take out the buffers that now drive nothing
  set net $old_net
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    set input_net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set net $input_net
    if {$net ne "NULL"} {
      lappend rerouted [$net getName]
    }
  }
  incr chained
  puts [format "eco.tcl: %s/%s %.0f um from %s, chain of %d" $slice_name $port [expr {$length / double([$block getDbUnitsPerMicron])}] $driver_name $count]
}
if {[llength $chain_cells]} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $chain_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "eco.tcl: $chained late slice inputs given chains of [llength $chain_cells] cells"

foreach name [lsort -unique $rerouted] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "eco.tcl: removed $removed hold cells, [llength [get_cells -quiet hold*]] remain"
report_slack "after removing hold cells"

# Repair on the extracted wires
source $::env(ROUTED_REPAIR)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_slack after

write_db $::env(OUTPUT)
puts "eco.tcl: wrote $::env(OUTPUT)"
