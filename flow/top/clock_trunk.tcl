# Slice clock trunk

# Build an H-shaped trunk from the clk port to the four slice clock pins
# The root buffer stands at the port. One branch runs west and one east
# through a repeater to a branch buffer midway between the two slice pins of
# its side, and each slice pin has a leaf buffer above it. The inner and outer
# slice of a side are then equally far from their branch buffer. The trunk
# is built of inverters, four on every way so that the edge keeps its sense,
# because a buffer of the kit takes about twice an inverter's delay at SS.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell [$db findMaster INVx13_ASAP7_75t_R]
set leaf_cell [$db findMaster INVx13_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set channel_y [expr {[[[$block findInst u_slice0] getBBox] yMax] + 2160}]

# Place a trunk inverter on a new net and return that net
proc add_trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $pin connect $input_net
    } else {
      $pin connect $net
    }
  }
  return $net
}

# Find each slice clock pin
foreach name $::top_slice_clock_pins {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Build the root, the branches and the leaves
set root_net [add_trunk_buffer slice_trunk_root $trunk_cell $port_x $channel_y $clock_net]
foreach {side inner outer} {west u_slice1 u_slice0 east u_slice2 u_slice3} {
  set branch_x [expr {($pin_x($inner) + $pin_x($outer)) / 2}]
  set repeater_x [expr {($port_x + $branch_x) / 2}]
  set repeater_net [add_trunk_buffer slice_trunk_${side}_repeater $trunk_cell $repeater_x $channel_y $root_net]
  set branch_net [add_trunk_buffer slice_trunk_${side}_branch $trunk_cell $branch_x $channel_y $repeater_net]
  foreach slice [list $inner $outer] {
    set leaf_net [add_trunk_buffer slice_trunk_${slice}_leaf $leaf_cell $pin_x($slice) $channel_y $branch_net]
    [[$block findInst $slice] findITerm clk] connect $leaf_net
  }
}
global_connect

# Route the trunk at double spacing
# The kit allows only a few widths on M4 to M7, and the router tapers a wire
# of twice the default width back to the default. The smallest wide width,
# five times the default, brought the slices' trunk within 3 ps of the top's
# tree at both corners in the layout's own extraction, but sign-off extracts
# such wires at the default width and found the slices 70 ps later at FF, so
# the trunk keeps the default width and the top's path takes a like share of
# wire delay instead (clock_balance.tcl). Double spacing keeps the M8 mesh's
# coupling off the long runs.
create_ndr -name slice_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[string match slice_trunk_*_clk [$net getName]] && ![string match *_leaf_clk [$net getName]]} {
    assign_ndr -ndr slice_trunk -net [$net getName]
  }
}
puts "clock_trunk.tcl: trunk of 9 inverters to [llength $::top_slice_clock_pins] slice clock pins"
