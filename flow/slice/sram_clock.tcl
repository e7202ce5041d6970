# SRAM clock lead

# Every SRAM input holds 50 ps after the clock, and the tree clocks the SRAMs
# with the registers that feed them, so each write-data bit took three to
# four hold buffers. The SRAMs' inputs keep over 160 ps of setup slack at SS,
# and their read paths, whose 218 ps clock-to-output holds every read register
# by far, bind setup. The leaf buffer of each SRAM is therefore fed from a
# higher node of the tree, chosen so that the SRAM is clocked about
# SRAM_CLOCK_LEAD ps (at SS) ahead of the registers' mean.
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)

proc sram_clock_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}
proc sram_clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}
proc sram_clock_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

# Find the registers' mean clock arrival
estimate_parasitics -placement
set total 0.0
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set arrival [sram_clock_arrival $clock]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "sram_clock: no clock arrival at [$inst getName]"
  }
  set total [expr {$total + $arrival}]
  incr registers
}
set mean [expr {$total / $registers}]
puts "sram_clock: $registers registers, mean clock arrival [format %.1f $mean] ps"

# Move each SRAM's leaf buffer up the tree
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set arrival [sram_clock_arrival $pin]
  set leaf [sram_clock_driver [$pin getNet]]
  set buffer [$leaf getInst]
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "sram_clock: [$inst getName] shares its leaf with other sinks"
  }
  set input [sram_clock_input $buffer]
  set leaf_delay [expr {$arrival - [sram_clock_arrival [sram_clock_driver [$input getNet]]]}]

  # Walk up and keep the node that lands nearest the target
  set target [expr {$mean - $lead}]
  set best [$input getNet]
  set best_error [expr {abs($arrival - $target)}]
  set net [$input getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [sram_clock_driver $net]
    if {$driver eq ""} break
    set landing [expr {[sram_clock_arrival $driver] + $leaf_delay}]
    if {abs($landing - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($landing - $target)}]
    }
    set upper [sram_clock_input [$driver getInst]]
    if {$upper eq ""} break
    set net [$upper getNet]
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts "sram_clock: [$inst getName] from [format %.1f $arrival] to [format %.1f [sram_clock_arrival $pin]] ps, [$buffer getName] on [$best getName]"
}
