# Top patch: the identifier of the revision on its tie cells
#
# Each bit of the identifier is driven by one of its two tie cells. Where the
# revision's value differs, the bit's loads move to the other cell's net.

foreach name {DATABASE EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_patch.tcl: FAIL: $name is not set"
    exit 1
  }
}
proc fail {message} {
  puts "top_patch.tcl: FAIL: $message"
  exit 1
}

# Identifier of the revision
set identifier 0x45524103

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find each bit's two tie cells and their nets
set cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {gen_id[^0-9]*([0-9]+).*u_bit.*(u_high|u_low)$} [$inst getName] -> bit kind]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set cells $bit $kind [$iterm getNet]
    }
  }
}
if {[dict size $cells] != 32} {
  fail "[dict size $cells] identifier bits found, not 32"
}

set edits {}
set touched 0
set old_value 0
for {set bit 0} {$bit < 32} {incr bit} {
  set high [dict get $cells $bit u_high]
  set low [dict get $cells $bit u_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    fail "bit $bit has a tie cell without a net"
  }
  set high_loads [expr {[llength [$high getITerms]] - 1}]
  set low_loads [expr {[llength [$low getITerms]] - 1}]
  if {($high_loads > 0) == ($low_loads > 0)} {
    fail "bit $bit has loads on [expr {$high_loads > 0 ? {both} : {neither}}] of its tie cells"
  }
  set value [expr {$high_loads > 0}]
  set old_value [expr {$old_value | ($value << $bit)}]
  set wanted [expr {($identifier >> $bit) & 1}]
  if {$value == $wanted} continue

  # Move the bit's loads to the other tie cell
  set from [expr {$value ? $high : $low}]
  set to [expr {$value ? $low : $high}]
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    lappend edits "disconnect $inst $pin" "connect $inst $pin [$to getName]"
  }
  incr touched 2
  puts "top_patch.tcl: bit $bit moves from [$from getName] to [$to getName]"
}
puts [format "top_patch.tcl: identifier 32'h%08X in the base, 32'h%08X in the revision" $old_value $identifier]

set file [open $::env(EDITS) w]
puts $file "# Identifier of the revision, written by flow/eco/top_patch.tcl"
foreach edit $edits {
  puts $file $edit
}
close $file
puts "top_patch.tcl: 0 spare cells, [llength $edits] edits, $touched nets connected or disconnected"
