# Clock balance between the top and the slices

# Read the slices' register insertion written beside their timing view
# The view's own clock tree paths span the SRAMs too, which are clocked ahead
# of the registers, so the registers' earliest and latest arrival at SS are
# read from the file that the slice's abstract writes, and their mean taken.
set registers_file [file rootname $::env(TOP_SLICE_SLOW_LIB)]_registers.txt
if {![file readable $registers_file]} {
  error "clock_balance.tcl: no register insertion in $registers_file"
}
set registers [open $registers_file]
set insertion [string trim [read $registers]]
close $registers
if {[llength $insertion] != 2 || ![string is double -strict [lindex $insertion 0]] || ![string is double -strict [lindex $insertion 1]]} {
  error "clock_balance.tcl: unparsed register insertion '$insertion' in $registers_file"
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
puts "clock_balance.tcl: slice registers clocked [join $insertion { to }] ps, mean [format %.1f $slice_insertion] ps"

# Measure the mean arrival at the slices' registers and at the top's
proc mean_arrivals {} {
  estimate_parasitics -placement
  set slice_sum 0.0
  set slice_count 0
  foreach pin [get_pins u_slice*/clk] {
    set slice_sum [expr {$slice_sum + [get_property $pin arrival_max_rise]}]
    incr slice_count
  }
  set top_sum 0.0
  set top_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
  }
  return [list [expr {$slice_sum / $slice_count}] [expr {$top_sum / $top_count}] $top_count]
}

# Put a delay buffer in front of the loads of a clock net
proc delay_loads {name source loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  set first [lindex $loads 0]
  lassign [[$first getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $pin connect $source
    } else {
      $pin connect $net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  global_connect
  return [lindex [$inst getITerms] 0]
}

# Lead the top's tree out along the channel and back
# A quarter of the trunk's delay is wire, 71 ps to a slice pin at both
# corners, while the top's tree and delay buffers are almost all cell delay,
# which halves from SS to FF. Balanced at SS, the slices were then clocked
# 28 ps after the top at FF. Two buffers of 24 drive, the first at the port,
# each drive 100 um of wire of the default width, out along the north channel
# and back, and give the top's path a like share of wire delay. With the
# scan chains ordered by leaf the top's tree has one level more; at 120 um the
# flat insertion came to 651.8 ps, over its 595 ps limit, at 80 um to 584.1 ps
# with the slices 12.9 ps after the top at FF, and at 100 um to 587.7 ps with
# the levels 3.4 ps apart at SS and 5.9 ps at FF (runs hold_recovery_1).
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set top_loads {}
foreach pin [$port_net getITerms] {
  if {[$pin isOutputSignal] || [string match slice_trunk* [[$pin getInst] getName]]} continue
  lappend top_loads $pin
}
set stage_y [expr {$channel_y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set stage_net [add_trunk_buffer top_trunk_out [$db findMaster BUFx24_ASAP7_75t_R] $port_x $stage_y $port_net]
set top_net [add_trunk_buffer top_trunk_back [$db findMaster BUFx24_ASAP7_75t_R] [expr {$port_x - 100000}] $stage_y $stage_net]
foreach load $top_loads {
  $load disconnect
  $load connect $top_net
}
global_connect
puts "clock_balance.tcl: [llength $top_loads] top clock loads behind two wire stages"

# Delay the earlier side until both meet within 10 ps of the routed offset
# Measured against the slice's register insertion from its own routed timing
# view, rather than the view's clock tree path, which also spans the SRAMs
# that are clocked ahead, the placement estimate and the routed figure once
# agreed within 6 ps (runs hold_recovery_1). In release 1.4 and in four
# layouts of release 1.5 the routed slices came 6 to 38 ps earlier against
# the top than the estimate at the loop's end, and a step of the loop moves a
# side by about 25 ps. The slices are aimed 25 ps late. The skew's margin
# against that spread comes from the slices' SRAM lead (the slice's
# settings), since clocking the slices later cost the lane inputs their late
# cover (run release_1_5).
set routed_offset -25.0
for {set step 0} {$step < 12} {incr step} {
  lassign [mean_arrivals] slice_pin top_mean top_count
  set slice_mean [expr {$slice_pin + $slice_insertion}]
  set difference [expr {$slice_mean + $routed_offset - $top_mean}]
  puts "clock_balance.tcl: step $step slice pins [format %.1f $slice_pin] ps, slice registers [format %.1f $slice_mean] ps, $top_count top registers [format %.1f $top_mean] ps"
  if {abs($difference) <= 10} break
  set top_loads {}
  foreach pin [$top_net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend top_loads $pin
    }
  }
  set trunk_loads {}
  foreach pin [$port_net getITerms] {
    if {![$pin isOutputSignal] && [string match slice_trunk* [[$pin getInst] getName]]} {
      lappend trunk_loads $pin
    }
  }
  if {$difference > 0} {
    delay_loads top_clock_delay_$step $top_net $top_loads
  } else {
    delay_loads slice_trunk_delay_$step $port_net $trunk_loads
  }
}
if {abs($difference) > 10} {
  puts "clock_balance.tcl: warning, the levels stay [format %.1f $difference] ps apart"
}
