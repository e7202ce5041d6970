# Scan chain order by clock leaf

# The chains are stitched at placement by position alone, so most links join
# flops on different leaves of the tree, and each such link carries the skew
# and the derated clock path that the two leaves do not share. Once the tree
# is built the level's own chains are cut again from its flops taken leaf by
# leaf, so that a link crosses leaves only where a leaf ends.

set block [ord::get_db_block]
set max_length 250

proc scan_order_is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc scan_order_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc scan_order_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}
proc scan_order_buffer_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Find the next link of a chain from a net, through buffers and inverters
# Timing repair may have moved a link behind the inverters of a flop's
# functional output. Returns the SI pin of the next flop, the scan_out port, or "" for a slice
# pin or nothing.
set ::scan_order_buffers [dict create]
proc scan_order_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[scan_order_is_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found $pin
      } elseif {[scan_order_is_buffer $inst]} {
        lappend pending [scan_order_buffer_output $inst]
        dict set ::scan_order_buffers [$inst getName] 1
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Trace the level's own chains from their ports
proc scan_order_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in(\[([0-9]+)\])?$} [$bterm getName] -> - bit]} continue
    if {$bit eq ""} {
      set bit 0
    }
    set next [scan_order_next [$bterm getNet]]
    if {[llength $next] != 1 || [$next getName] eq [$bterm getName]} continue
    if {[catch {$next getInst}]} continue
    set flops {}
    set head [$next getNet]
    set tail ""
    while {1} {
      set flop [$next getInst]
      lappend flops $flop
      set links [scan_order_next [[$flop findITerm QN] getNet]]
      if {[llength $links] != 1} {
        error "scan_order: [llength $links] scan links leave [$flop getName]"
      }
      set next [lindex $links 0]
      if {[catch {$next getInst}]} {
        set tail $next
        break
      }
      if {[llength $flops] > 1000} {
        error "scan_order: the chain from [$bterm getName] does not end"
      }
    }
    lappend chains [list $bit $head $tail $flops]
  }
  return [lsort -integer -index 0 $chains]
}
set chains [scan_order_chains $block]
if {[llength $chains] == 0} {
  error "scan_order: no chain of this level found"
}

# Check that the chains hold every function flop and no spare flop
# Spare flops (spare_<group>_) keep their scan inputs tied low, off the
# chains, and are neither counted nor moved here.
set chained [dict create]
foreach chain $chains {
  foreach flop [lindex $chain 3] {
    dict set chained [$flop getName] 1
  }
}
set unchained {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![scan_order_is_flop $inst]} continue
  set name [$inst getName]
  if {[regexp {^spare_[0-9]+_} $name]} {
    if {[dict exists $chained $name]} {
      error "scan_order: spare flop $name is on a chain"
    }
    incr spare_flops
  } elseif {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  error "scan_order: [llength $unchained] function flops are on no chain: [lrange $unchained 0 4]"
}

# Find where each chain's last flop meets its scan_out port
# Walk back from the port over the cells that serve it alone. The pin where
# the walk stops, the port itself or such a cell's input, is moved to the
# new last flop.
proc scan_order_tail_pin {port} {
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver [scan_order_driver $net]
    if {$driver eq ""} {
      error "scan_order: [$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_order_is_flop $inst] || ![scan_order_is_buffer $inst]} {
      return $pin
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $pin
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin $input
      }
    }
    set net [$pin getNet]
  }
}

# Group the flops by the net on their clock pin
set flop_count 0
set leaves [dict create]
foreach chain $chains {
  foreach flop [lindex $chain 3] {
    set clock [[$flop findITerm CLK] getNet]
    dict lappend leaves [$clock getName] $flop
    incr flop_count
  }
}
set chain_count [llength $chains]
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$length > $max_length} {
  error "scan_order: $flop_count flops need chains of $length, over $max_length"
}

# Order the leaves along the die by their centres
proc scan_order_centre {flops} {
  set sx 0.0
  set sy 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]
}
set groups {}
dict for {name flops} $leaves {
  lassign [scan_order_centre $flops] x y
  lappend groups [list $name $x $y $flops]
}
set groups [lsort -real -index 1 $groups]

# Cut the sequence of leaves into chains of equal length
# A leaf that spans a cut is split, and each part stays whole in its chain.
set sequence {}
foreach group $groups {
  foreach flop [lindex $group 3] {
    lappend sequence [list [lindex $group 0] $flop]
  }
}
set parts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set part [dict create]
  foreach entry [lrange $sequence $first $last] {
    dict lappend part [lindex $entry 0] [lindex $entry 1]
  }
  lappend parts $part
}

# Order the flops of one leaf from the nearest to a point onwards
proc scan_order_walk {flops x y} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [$flop getLocation] x y
  }
  return $order
}

# Run each chain down the west half of its leaves and back up the east half
set orders {}
foreach part $parts {
  set segments {}
  dict for {name flops} $part {
    lassign [scan_order_centre $flops] x y
    lappend segments [list $x $y $flops]
  }
  set segments [lsort -real -index 0 $segments]
  set half [expr {([llength $segments] + 1) / 2}]
  set west [lsort -real -decreasing -index 1 [lrange $segments 0 [expr {$half - 1}]]]
  set east [lsort -real -increasing -index 1 [lrange $segments $half end]]
  set order {}
  lassign [lindex $west 0] x y
  foreach segment [concat $west $east] {
    set walk [scan_order_walk [lindex $segment 2] $x $y]
    set order [concat $order $walk]
    lassign [[lindex $walk end] getLocation] x y
  }

  # Keep synchronizer first stages off the chain ends
  if {[llength $order] > 1 && [string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# Count the links that cross leaves, before and after
proc scan_order_crossings {orders} {
  set crossings 0
  foreach order $orders {
    set previous ""
    foreach flop $order {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $clock ne $previous} {
        incr crossings
      }
      set previous $clock
    }
  }
  return $crossings
}
set before [scan_order_crossings [lmap chain $chains {lindex $chain 3}]]

# Find each chain's tail pin before any link moves
set tails {}
foreach chain $chains {
  lassign $chain bit head port flops
  lappend tails [scan_order_tail_pin $port]
}

# Cut every old link
foreach chain $chains {
  foreach flop [lindex $chain 3] {
    [$flop findITerm SI] disconnect
  }
}
foreach tail $tails {
  $tail disconnect
}

# Wire the new chains
set longest 0
foreach chain $chains order $orders tail $tails {
  lassign $chain bit head port flops
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
  }
  $tail connect $net
  set longest [expr {max($longest, [llength $order])}]
}

# Remove the chains' buffers left without loads, and the nets they drove
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $::scan_order_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out [scan_order_buffer_output $inst]
    if {$out eq "NULL"} continue
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set changed 1
    }
  }
}

set after [scan_order_crossings $orders]
puts "scan_order: $flop_count flops on [dict size $leaves] clock leaves in $chain_count chains, the longest of $longest, $spare_flops spare flops off the chains"
puts "scan_order: links across leaves $before before, $after after, $removed unloaded buffers removed"
