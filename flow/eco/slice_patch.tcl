# Slice patch: the descriptor levels register on spare cells
#
# Register 9 reads the free entries of both descriptor queues. Address 9 reads
# 0 in the base, so each of the twelve read data bits that the register
# fills takes an OR with its queue's free bit:
#   D'[i] = D[i] | (select & free[i]), select = access & ~write & ~reset & (addr == 9)
# The script finds the base's registers by name, taps each signal where a
# net of it (the flop's own output or one behind its buffers and inverters)
# runs on M4 or below near the patch, takes the nearest free spare cell of
# each kind, and writes the connections to change for the metal-only flow.

foreach name {DATABASE EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slice_patch.tcl: FAIL: $name is not set"
    exit 1
  }
}
proc fail {message} {
  puts "slice_patch.tcl: FAIL: $message"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Registers by their RTL name
set ::registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set ::registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "register $name is not in the database"
  }
  return [dict get $::registers $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driver"
}

# Tell whether a net's wiring stays on M4 and below
proc low_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[regexp {^M([0-9])$} $layer -> level] && $level > 4} {
      return 0
    }
  }
  return 1
}

# Nets of a register's value, through buffers and inverters
# Each entry is a net and its polarity: 1 where it carries the value, 0 where
# it carries the complement. The scan flops have only an inverted output.
proc value_nets {register_name} {
  set flop [register $register_name]
  set start [[$flop findITerm QN] getNet]
  set found [list [list $start 0]]
  set pending [list [list $start 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set next_polarity $polarity
      } elseif {[regexp {^INV} $master]} {
        set next_polarity [expr {1 - $polarity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend found [list [$output getNet] $next_polarity]
        lappend pending [list [$output getNet] $next_polarity]
      }
    }
  }
  return $found
}

# The net of a register's value nearest to a point
# A net is as near as its nearest pin, where its wires already run. A net
# that only gains a pin keeps its wiring and gets a branch on M4 and below,
# so any net of the value serves, but one that runs on M4 and below alone is
# taken where it lies within 20 um more. Returns the net, its polarity and
# the place of its pin nearest the point.
proc tap {register_name point} {
  set best ""
  foreach entry [value_nets $register_name] {
    lassign $entry net polarity
    set nearest ""
    foreach iterm [$net getITerms] {
      set pin_point [location [$iterm getInst]]
      set here [distance $pin_point $point]
      if {$nearest eq "" || $here < $nearest} {
        set nearest $here
        set nearest_point $pin_point
      }
    }
    if {![low_net $net]} {
      incr nearest 20000
    }
    if {$best eq "" || $nearest < $best_distance} {
      set best [list $net $polarity $nearest_point]
      set best_distance $nearest
    }
  }
  return $best
}

# Free spare cells by kind
set ::spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
  dict lappend ::spares $kind $inst
}
set ::used {}
proc spare {kind point} {
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {[lsearch -exact $::used $inst] >= 0} continue
    set here [distance [location $inst] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind"
  }
  lappend ::used $best
  return $best
}

# Free spare cells of several kinds from one group, the group nearest a point
proc spare_group {kinds point} {
  set best ""
  foreach inst [dict get $::spares [lindex $kinds 0]] {
    if {[lsearch -exact $::used $inst] >= 0} continue
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    set members {}
    foreach kind $kinds {
      set found ""
      foreach other [dict get $::spares $kind] {
        if {[string match ${group}_* [$other getName]] && [lsearch -exact $::used $other] < 0 && [lsearch -exact $members $other] < 0} {
          set found $other
          break
        }
      }
      if {$found eq ""} break
      lappend members $found
    }
    if {[llength $members] != [llength $kinds]} continue
    set here [distance [location $inst] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $members
      set best_distance $here
    }
  }
  if {$best eq ""} {
    fail "no group has free spares of $kinds"
  }
  lappend ::used {*}$best
  return $best
}

# Edits
set ::edits {}
set ::touched [dict create]
set ::new_nets 0
proc new_net {} {
  set name "eco_net_[incr ::new_nets]"
  lappend ::edits "net $name"
  dict set ::touched $name 1
  return $name
}
proc move_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![low_net $old]} {
      fail "[$old getName] leaves [$inst getName]/$pin and runs above M4"
    }
    lappend ::edits "disconnect [$inst getName] $pin"
    dict set ::touched [$old getName] 1
  }
  lappend ::edits "connect [$inst getName] $pin $net_name"
  dict set ::touched $net_name 1
}
proc gate {kind inputs point} {
  return [wire_gate [spare $kind $point] $inputs]
}
proc wire_gate {inst inputs} {
  foreach {pin net_name} $inputs {
    move_pin $inst $pin $net_name
  }
  set output [new_net]
  lappend ::edits "connect [$inst getName] Y $output"
  dict set ::net_points $output [location $inst]
  return $output
}
proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set ::net_points [dict create]
proc net_point {net_name} {
  if {[dict exists $::net_points $net_name]} {
    return [dict get $::net_points $net_name]
  }
  return [location [driver [$::block findNet $net_name]]]
}
set ::block $block

# Centre of the twelve read data flops
set bits {0 1 2 3 4 5 16 17 18 19 20 21}
set points {}
foreach bit $bits {
  lappend points [location [register "u_config.cfg_rdata\[$bit\]"]]
}
set ::centre [middle $points]

# Merge each bit into the logic that drives its flop
# Nets that run above M4 stay as they are, the flop's D net among them, so
# the merge goes back through the driving logic to a set of inputs that sets
# the gate's output by itself: an inverter's input, a NAND input, the single
# input of an AO gate, or every input of one AND term. Each input of the set
# takes input | (select & free), or input & ~(select & free) where low sets
# the output. A gate further back is taken only where its output feeds
# nothing else.
proc forcing_sets {master} {
  set table {
    {^(INV|CKINV)x} {{A} 1 0 {A} 0 1}
    {^(BUF|HB[0-9])x} {{A} 1 1 {A} 0 0}
    {^NAND2x} {{A} 0 1 {B} 0 1 {A B} 1 0}
    {^NAND3x} {{A} 0 1 {B} 0 1 {C} 0 1}
    {^NOR2x} {{A} 1 0 {B} 1 0 {A B} 0 1}
    {^NOR3x} {{A} 1 0 {B} 1 0 {C} 1 0}
    {^AND2x} {{A} 0 0 {B} 0 0 {A B} 1 1}
    {^AND3x} {{A} 0 0 {B} 0 0 {C} 0 0 {A B C} 1 1}
    {^AND4x} {{A} 0 0 {B} 0 0 {C} 0 0 {D} 0 0}
    {^OR2x} {{A} 1 1 {B} 1 1 {A B} 0 0}
    {^OR3x} {{A} 1 1 {B} 1 1 {C} 1 1}
    {^OR4x} {{A} 1 1 {B} 1 1 {C} 1 1 {D} 1 1}
    {^AO21x} {{B} 1 1 {A1 A2} 1 1}
    {^AO22x} {{A1 A2} 1 1 {B1 B2} 1 1}
    {^AO211x} {{B} 1 1 {C} 1 1 {A1 A2} 1 1}
    {^AO221x} {{C} 1 1 {A1 A2} 1 1 {B1 B2} 1 1}
    {^AO32x} {{B1 B2} 1 1 {A1 A2 A3} 1 1}
    {^AOI21x} {{B} 1 0 {A1 A2} 1 0}
    {^AOI22x} {{A1 A2} 1 0 {B1 B2} 1 0}
    {^OA21x} {{B} 0 0 {A1 A2} 0 0}
    {^OA211x} {{B} 0 0 {C} 0 0 {A1 A2} 0 0}
    {^OA22x} {{A1 A2} 0 0 {B1 B2} 0 0}
    {^OA331x} {{C} 0 0 {A1 A2 A3} 0 0 {B1 B2 B3} 0 0}
    {^OA332x} {{C1 C2} 0 0 {A1 A2 A3} 0 0 {B1 B2 B3} 0 0}
    {^OAI21x} {{B} 0 1 {A1 A2} 0 1}
  }
  foreach {pattern sets} $table {
    if {[regexp $pattern $master]} {
      return $sets
    }
  }
  return {}
}
proc fanout {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}
proc merge {net level free select depth} {
  set gate_inst [driver $net]
  set deeper {}
  foreach {pins input_level output_level} [forcing_sets [[$gate_inst getMaster] getName]] {
    if {$output_level != $level} continue
    set inputs {}
    foreach pin $pins {
      set iterm [$gate_inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set inputs {}
        break
      }
      lappend inputs $pin [$iterm getNet]
    }
    if {$inputs eq ""} continue
    set low 1
    foreach {pin input} $inputs {
      set low [expr {$low && [low_net $input]}]
    }
    if {$low && $::dry} {
      dict set ::plan $::current_bit [list [location $gate_inst] $input_level [expr {[llength $inputs] / 2}]]
      return 1
    }
    if {$low} {
      # A high input takes AO21 (select, free, input); a low one takes
      # AO21 (input, NAND2 (select, free)) with its B input left tied low
      set gate_point [location $gate_inst]
      lassign [tap $free $gate_point] free_tap polarity tap_point
      set free_net [$free_tap getName]
      if {!$polarity} {
        set free_net [gate INVx1 [list A $free_net] $tap_point]
      }
      if {!$input_level && [llength $inputs] == 2} {
        # Take the NAND2 and the AO21 from the group kept for this bit
        lassign [dict get $::reserved $::current_bit] nand ao
        set blocked [wire_gate $nand [list A $select B $free_net]]
        lassign $inputs pin input
        set merged [wire_gate $ao [list A1 [$input getName] A2 $blocked]]
        move_pin $gate_inst $pin $merged
      } else {
        if {!$input_level} {
          set blocked [gate NAND2x1 [list A $select B $free_net] $gate_point]
        }
        foreach {pin input} $inputs {
          if {$input_level} {
            set merged [gate AO21x1 [list A1 $select A2 $free_net B [$input getName]] $gate_point]
          } else {
            set merged [gate AO21x1 [list A1 [$input getName] A2 $blocked] $gate_point]
          }
          move_pin $gate_inst $pin $merged
        }
      }
      puts "slice_patch.tcl: $free merged at [$gate_inst getName] ([[$gate_inst getMaster] getName]) pins $pins, [expr {$depth + 1}] gates before its flop"
      return 1
    }
    if {[llength $pins] == 1} {
      set input [lindex $inputs 1]
      if {[fanout $input] == 1 && [$input getBTerms] eq ""} {
        lappend deeper $input $input_level
      }
    }
  }
  if {$depth < 4} {
    foreach {input input_level} $deeper {
      if {[merge $input $input_level $free $select [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
# Plan the merges first
# A dry pass finds each bit's merge gate, so that the pairs of a low merge
# can take the groups nearest their gates before the select's decode takes
# cells, and the select's buffers can stand among the merges.
set ::dry 1
set ::plan [dict create]
set ::reserved [dict create]
foreach bit $bits {
  set ::current_bit $bit
  set flop [register "u_config.cfg_rdata\[$bit\]"]
  if {![merge [[$flop findITerm D] getNet] 1 "" {} 0]} {
    fail "no input before [$flop getName] runs on M4 and below and sets the flop's input"
  }
}
set ::dry 0
foreach bit $bits {
  lassign [dict get $::plan $bit] gate_point input_level inputs
  if {!$input_level && $inputs == 1} {
    dict set ::reserved $bit [spare_group {NAND2x1 AO21x1} $gate_point]
  }
}

# Select: the AND of seven literals
# A literal is a register's value or its complement. Each comes from the
# nearest net of its register, in whichever polarity runs there: two
# complements meet in a NOR2, two values in a NAND2, and an inverter turns
# one when the two left differ.
set terms {}
foreach {register_name want} {
  u_config.addr[3] 1 u_config.addr[2] 0 u_config.addr[1] 0 u_config.addr[0] 1
  u_config.access 1 u_config.write 0 reset 0
} {
  lassign [tap $register_name $::centre] net polarity tap_point
  lappend terms [list [$net getName] [expr {$polarity == $want}]]
  dict set ::net_points [$net getName] $tap_point
}
while {[llength $terms] > 1} {
  # Join the terms of one level in pairs, so that the tree stays shallow
  set next {}
  set values [lsearch -all -inline -index 1 $terms 1]
  set complements [lsearch -all -inline -index 1 $terms 0]
  while {[llength $complements] >= 2} {
    set complements [lassign $complements first second]
    set point [middle [list [net_point [lindex $first 0]] [net_point [lindex $second 0]]]]
    lappend next [list [gate NOR2x1 [list A [lindex $first 0] B [lindex $second 0]] $point] 1]
  }
  while {[llength $values] >= 2} {
    set values [lassign $values first second]
    set point [middle [list [net_point [lindex $first 0]] [net_point [lindex $second 0]]]]
    lappend next [list [gate NAND2x1 [list A [lindex $first 0] B [lindex $second 0]] $point] 0]
  }
  set left [concat $values $complements]
  if {[llength $left] == 2} {
    # A value and a complement: turn the complement
    lassign $left value complement
    set turned [gate INVx1 [list A [lindex $complement 0]] [net_point [lindex $complement 0]]]
    set point [middle [list [net_point [lindex $value 0]] [net_point $turned]]]
    lappend next [list [gate NAND2x1 [list A [lindex $value 0] B $turned] $point] 0]
  } else {
    set next [concat $next $left]
  }
  set terms $next
}

# Buffer the select for each half of the bits
# The select reaches a gate beside each of the twelve bits, so each half,
# bits 0 to 5 and 16 to 21, takes a buffer of its own among its merges.
lassign [lindex $terms 0] select polarity
if {!$polarity} {
  set select [gate INVx1 [list A $select] [net_point $select]]
}
set selects [dict create]
foreach half {0 16} {
  set points {}
  for {set bit $half} {$bit < $half + 6} {incr bit} {
    lappend points [lindex [dict get $::plan $bit] 0]
  }
  dict set selects $half [gate BUFx2 [list A $select] [middle $points]]
}

foreach bit $bits {
  set ::current_bit $bit
  set flop [register "u_config.cfg_rdata\[$bit\]"]
  if {$bit < 16} {
    set free "u_desc_high.free\[$bit\]"
  } else {
    set free "u_desc_low.free\[[expr {$bit - 16}]\]"
  }
  set half [expr {$bit < 16 ? 0 : 16}]
  if {![merge [[$flop findITerm D] getNet] 1 $free [dict get $selects $half] 0]} {
    fail "no input before [$flop getName] runs on M4 and below and sets the flop's input"
  }
}

# Write the edits and what they use
set file [open $::env(EDITS) w]
puts $file "# Descriptor levels register, written by flow/eco/slice_patch.tcl"
foreach edit $::edits {
  puts $file $edit
}
close $file
set kinds [dict create]
foreach inst $::used {
  regexp {^spare_[0-9]+_([A-Za-z0-9]+)_} [$inst getName] -> kind
  dict incr kinds $kind
  lassign [location $inst] x y
  puts [format "slice_patch.tcl: uses %s at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "slice_patch.tcl: [llength $::used] spare cells ($kinds), [llength $::edits] edits, [dict size $::touched] nets connected or disconnected"
