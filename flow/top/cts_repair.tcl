# Top clock tree completion and timing repair

# Find the leaves of the register tree
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]

# Tell whether a net hangs on the root through buffers alone
proc ungated_clock_net {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

set leaf_drivers {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[[$pin getInst] getMaster] isSequential] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || [[$driver getMaster] isSequential]} continue
  if {[ungated_clock_net $net $clock_root]} {
    lappend leaf_drivers $driver $net
  }
}
puts "cts_repair.tcl: [expr {[llength $leaf_drivers] / 2}] ungated leaf nets of the register tree"

# Give the slices their trunk
source $::env(TOP_ROOT)/flow/top/clock_trunk.tcl

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Hang each SRAM on a nearby leaf of the register tree
# Only leaves whose registers are clocked within 15 ps of the median leaf are
# taken, because a leaf near the root would clock an SRAM far ahead of the
# registers around it.
estimate_parasitics -placement
set leaf_arrivals {}
foreach {driver net} $leaf_drivers {
  set arrival ""
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isSequential] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
      set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
      break
    }
  }
  lappend leaf_arrivals $arrival
}
set sorted [lsort -real $leaf_arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts "cts_repair.tcl: median leaf clock arrival [format %.1f $median] ps"

# Give each SRAM clock pin a leaf of its own, driven by the largest buffer
# An SRAM clock pin loads a leaf as much as several registers. With the
# tree's own buffer the registers of such a leaf saw clock edges of 81 ps at
# TT, and 64.6 ps with the largest buffer and both pins of a queue on one
# leaf. A buffer of its own for the SRAM clocked it 60 to 70 ps after the
# registers around it.
set leaf_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

set used_leaves {}
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach {driver net} $leaf_drivers arrival $leaf_arrivals {
    if {abs($arrival - $median) > 15 || $net in $used_leaves} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts_repair.tcl: no leaf of the register tree for $inst_name"
  }
  $pin connect $best
  lappend used_leaves $best
  set best_driver [lindex $leaf_drivers [expr {[lsearch -exact $leaf_drivers $best] - 1}]]
  $best_driver swapMaster $leaf_buffer
  puts "cts_repair.tcl: $inst_name/$pin_name on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver, now [$leaf_buffer getName]"
}

# Balance the top's registers and the slices
source $::env(TOP_ROOT)/flow/top/clock_balance.tcl

# Order the top's chains by clock leaf
source $::env(TOP_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
