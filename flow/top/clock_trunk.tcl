# Slice clock trunk

# Build an H-shaped trunk from the clk port to the four slice clock pins
# A buffer of 24 drive at the port drives one long run west and one east to a
# branch inverter midway between the two slice pins of its side, and each
# slice pin has a leaf inverter above it. The inner and outer slice of a side
# are then equally far from their branch. Repeaters on the long runs cost
# 35 ps of insertion delay on the wide wire below, more than the runs' own
# wire delay.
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
set root_net [add_trunk_buffer slice_trunk_root [$db findMaster BUFx24_ASAP7_75t_R] $port_x $channel_y $clock_net]
foreach {side inner outer} {west u_slice1 u_slice0 east u_slice2 u_slice3} {
  set branch_x [expr {($pin_x($inner) + $pin_x($outer)) / 2}]
  set branch_net [add_trunk_buffer slice_trunk_${side}_branch $trunk_cell $branch_x $channel_y $root_net]
  foreach slice [list $inner $outer] {
    set leaf_net [add_trunk_buffer slice_trunk_${slice}_leaf $leaf_cell $pin_x($slice) $channel_y $branch_net]
    [[$block findInst $slice] findITerm clk] connect $leaf_net
  }
}
global_connect

# Route the trunk wide
# The kit allows only a few widths on M4 to M7, and the router tapers a
# wire of any other width to the default one, so the trunk takes the
# smallest wide width of each layer, five times the default. At the default
# width a quarter of the trunk's delay was wire, which does not scale with the
# corner as the cells do.
create_ndr -name slice_trunk -width {M4:M5 0.12 M6:M7 0.16}
foreach net [$block getNets] {
  if {[string match slice_trunk_*_clk [$net getName]] && ![string match *_leaf_clk [$net getName]]} {
    assign_ndr -ndr slice_trunk -net [$net getName]
  }
}
puts "clock_trunk.tcl: trunk of a root buffer and 6 inverters to [llength $::top_slice_clock_pins] slice clock pins"
