# Top clock tree preparation

# Estimate clock wires on M5
# The tree is routed there, at a third of the platform's signal wire figure.
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock net
# The tree builder would put them on one macro tree with the slices, whose
# views carry about 270 ps of insertion delay, and clock them far from the
# registers. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::top_sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "era_slice"} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::top_sram_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
}
puts "cts_prepare.tcl: [llength $::top_sram_clock_pins] SRAM clock pins taken off the clock net"

# Take the slices off the clock net
# Their clock pins get a trunk of their own once the register tree is built,
# so that the slices' registers and the top's meet at one latency.
set ::top_slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "era_slice"} continue
  set pin [$inst findITerm clk]
  lappend ::top_slice_clock_pins [$inst getName]
  $pin disconnect
}
puts "cts_prepare.tcl: [llength $::top_slice_clock_pins] slice clock pins taken off the clock net"
