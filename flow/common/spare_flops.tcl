# Keep the spare flops once the tree is built
#
# The tree builder refuses a kept sink, so spares.tcl leaves the spare flops
# free until the tree has given each a leaf. From here on no repair may
# resize, move into other logic or remove them.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "spare_flops.tcl: [$inst getName] has no clock"
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "spare_flops.tcl: $kept spare flops kept"
