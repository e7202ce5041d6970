# Slice patch: the descriptor levels register on spare cells
#
# Register 9 reads the free entries of both descriptor queues. Address 9 reads
# 0 in the base, so each of the twelve read data bits that the register
# fills takes an OR with its queue's free bit:
#   D'[i] = D[i] | (select & free[i]), select = access & ~write & ~reset & (addr == 9)
# The script finds the base's registers by name and taps each signal on a net
# of it (the flop's own output or one behind its buffers and inverters) near
# the patch. The six literals of the access meet beside their flops, the
# reset joins them in one NOR2 among the merges, where its buffer tree passes
# early, and two buffers carry the select to the merge cells, which are the
# free spare cells nearest each merge, the latest paths choosing first. The
# script writes the connections to change for the metal-only flow.
#
# A first version decoded all seven literals beside the read data flops and
# tapped the reset at the end of its tree; the run record of release 1.3
# gives the timing of both.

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
proc tap {register_name point {want_polarity -1} {upper_um 20}} {
  set best ""
  foreach entry [value_nets $register_name] {
    lassign $entry net polarity
    if {$want_polarity >= 0 && $polarity != $want_polarity} continue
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
      incr nearest [expr {$upper_um * 1000}]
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

# The nearest free spare cell of any of several kinds
proc spare_any {kinds point} {
  set best ""
  foreach kind $kinds {
    foreach inst [dict get $::spares $kind] {
      if {[lsearch -exact $::used $inst] >= 0} continue
      set here [distance [location $inst] $point]
      if {$best eq "" || $here < $best_distance} {
        set best $inst
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare of $kinds"
  }
  lappend ::used $best
  return $best
}
# A NAND2 and a number of cells that can serve as AND2 (MAJ, AO21, AO22),
# all from one group, the group whose cells lie nearest a point
proc spare_pair {point count} {
  set best ""
  foreach nand [dict get $::spares NAND2x1] {
    if {[lsearch -exact $::used $nand] >= 0} continue
    regexp {^(spare_[0-9]+)_} [$nand getName] -> group
    set cells {}
    foreach kind {MAJx2 AO21x1 AO22x1} {
      foreach inst [dict get $::spares $kind] {
        if {[llength $cells] < $count && [string match ${group}_* [$inst getName]] && [lsearch -exact $::used $inst] < 0} {
          lappend cells $inst
        }
      }
    }
    if {[llength $cells] < $count} continue
    set here [distance [location [lindex $cells 0]] $point]
    if {$best eq "" || $here < $best_distance} {
      set best [list $nand $cells]
      set best_distance $here
    }
  }
  if {$best eq ""} {
    fail "no group has a free NAND2 and $count cells that serve as AND2"
  }
  lassign $best nand cells
  lappend ::used $nand {*}$cells
  return $best
}
proc kind_of {inst} {
  regexp {^spare_[0-9]+_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  return $kind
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

# The twelve read data bits that the register fills
set bits {0 1 2 3 4 5 16 17 18 19 20 21}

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
    if {$low} {
      dict set ::plan $::current_bit [list $gate_inst $pins $input_level $depth]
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
# Plan the merges
# A first pass finds each bit's merge gate and the inputs that it takes, so
# that the spare cells can be chosen by where the merges lie.
set ::plan [dict create]
foreach bit $bits {
  set ::current_bit $bit
  set flop [register "u_config.cfg_rdata\[$bit\]"]
  if {![merge [[$flop findITerm D] getNet] 1 "" {} 0]} {
    fail "no input before [$flop getName] runs on M4 and below and sets the flop's input"
  }
}
set merge_points {}
foreach bit $bits {
  lappend merge_points [location [lindex [dict get $::plan $bit] 0]]
}
set ::merge_centre [middle $merge_points]

# Select: the AND of seven literals
# The six literals of the access (address 9, a read) are registers that sit
# together at the configuration port: they meet in a tree of NAND2 and NOR2
# beside them, which ends in the complement of their AND. The reset, which
# arrives last through its buffer tree, joins in a NOR2 among the merges,
# tapped where its tree passes early, so that the select needs no inverter
# on its long wires.
set literal_points {}
foreach name {addr[3] addr[2] addr[1] addr[0] access write} {
  lappend literal_points [location [register "u_config.$name"]]
}
set decode_point [middle $literal_points]
set select_gate [spare_any NOR2x1 $::merge_centre]
set terms {}
foreach {register_name want} {
  u_config.addr[3] 1 u_config.addr[2] 0 u_config.addr[1] 0 u_config.addr[0] 1
  u_config.access 1 u_config.write 0
} {
  lassign [tap $register_name $decode_point -1 0] net polarity tap_point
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
    lappend next [list [gate NOR2x1 [list A [lindex $first 0] B [lindex $second 0]] $decode_point] 1]
  }
  while {[llength $values] >= 2} {
    set values [lassign $values first second]
    lappend next [list [gate NAND2x1 [list A [lindex $first 0] B [lindex $second 0]] $decode_point] 0]
  }
  set left [concat $values $complements]
  if {[llength $left] == 2} {
    # A value and a complement: turn the complement
    lassign $left value complement
    set turned [gate INVx1 [list A [lindex $complement 0]] $decode_point]
    lappend next [list [gate NAND2x1 [list A [lindex $value 0] B $turned] $decode_point] 0]
  } else {
    set next [concat $next $left]
  }
  set terms $next
}
lassign [lindex $terms 0] access_term polarity
if {$polarity} {
  set access_term [gate INVx1 [list A $access_term] $decode_point]
}
lassign [tap reset $::merge_centre 1] reset_net reset_polarity reset_point
set select [wire_gate $select_gate [list A $access_term B [$reset_net getName]]]
puts "slice_patch.tcl: reset tapped on [$reset_net getName], the select's NOR2 at [dict get $::net_points $select]"

# Merge cells, nearest each merge gate
# An input that must go high takes C | (select & free): AO21 (select, free,
# C), or AO22 (select, free, C, C). An input that must go low takes
# C & NAND2 (select, free): MAJ (C, NAND2, tie low), or AO21 or AO22 with
# the B inputs left on their tie, with the NAND2 beside it. The bits whose
# inputs go high take their cells first, since they have one cell a bit and
# lie between the groups.
set high_cells [dict create]
set low_cells [dict create]
# Merges nearer their flops lie on later paths, and choose first.
set order {}
foreach bit $bits {
  lappend order [list $bit [lindex [dict get $::plan $bit] 3]]
}
set order [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
foreach pass {1 0} {
  foreach bit $order {
    lassign [dict get $::plan $bit] gate_inst pins input_level
    if {$input_level != $pass} continue
    set point [location $gate_inst]
    if {$input_level} {
      set cells {}
      foreach pin $pins {
        lappend cells [spare_any {AO21x1 AO22x1} $point]
      }
      dict set high_cells $bit $cells
    } else {
      lassign [spare_pair $point [llength $pins]] nand cells
      dict set low_cells $bit [list $nand $cells]
    }
  }
}

# Buffer the select for each kind of merge
# The NAND2s of the bits whose inputs go low lead the longer paths: their
# buffer stands by the select's NOR2. The other stands among its loads.
set select_low [wire_gate [spare_any BUFx2 [dict get $::net_points $select]] [list A $select]]
set points {}
dict for {bit cells} $high_cells {
  foreach cell $cells {
    lappend points [location $cell]
  }
}
set select_high [wire_gate [spare_any BUFx2 [middle $points]] [list A $select]]

# The free count's bit, in its true polarity, near a point
# A net that carries the complement takes an inverter where it is tapped.
set ::free_nets [dict create]
proc free_net {free point} {
  if {[dict exists $::free_nets $free]} {
    return [dict get $::free_nets $free]
  }
  lassign [tap $free $point] any any_polarity any_point
  set true [tap $free $point 1]
  if {$true ne "" && [distance [lindex $true 2] $point] <= [distance $any_point $point] + 30000} {
    set net [[lindex $true 0] getName]
  } else {
    set net [gate INVx1 [list A [$any getName]] $any_point]
  }
  dict set ::free_nets $free $net
  return $net
}

foreach bit $bits {
  lassign [dict get $::plan $bit] gate_inst pins input_level
  if {$bit < 16} {
    set free "u_desc_high.free\[$bit\]"
  } else {
    set free "u_desc_low.free\[[expr {$bit - 16}]\]"
  }
  if {$input_level} {
    foreach pin $pins cell [dict get $high_cells $bit] {
      set input [[[$gate_inst findITerm $pin] getNet] getName]
      set free_net [free_net $free [location $cell]]
      if {[kind_of $cell] eq "AO21x1"} {
        set merged [wire_gate $cell [list A1 $select_high A2 $free_net B $input]]
      } else {
        set merged [wire_gate $cell [list A1 $select_high A2 $free_net B1 $input B2 $input]]
      }
      move_pin $gate_inst $pin $merged
    }
  } else {
    lassign [dict get $low_cells $bit] nand cells
    set free_net [free_net $free [location $nand]]
    set blocked [wire_gate $nand [list A $select_low B $free_net]]
    foreach pin $pins cell $cells {
      set input [[[$gate_inst findITerm $pin] getNet] getName]
      if {[kind_of $cell] eq "MAJx2"} {
        set merged [wire_gate $cell [list A $input B $blocked]]
      } else {
        set merged [wire_gate $cell [list A1 $input A2 $blocked]]
      }
      move_pin $gate_inst $pin $merged
    }
  }
  puts "slice_patch.tcl: $free merged at [$gate_inst getName] ([[$gate_inst getMaster] getName]) pins $pins"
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
