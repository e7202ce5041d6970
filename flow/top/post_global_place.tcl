# Regions released and lane buffers set

# Release the regions above the slices
# Global placement has put the port and merge registers above their
# slices. Legalization treats a region as a fence, and would push the repair
# buffers of the channel's other nets out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "post_global_place.tcl: released [$region getName]"
  odb::dbRegion_destroy $region
}

# Open the south band again
set die [$block getDieArea]
set slice_y [[[$block findInst u_slice0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax] && [$box yMax] == $slice_y} {
    odb::dbBlockage_destroy $blockage
  }
}

# Set each lane port buffer directly below the slice pin it serves
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [expr {$slice_y - 4 * $row_height}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match lane* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach other [$buffer getITerms] {
      if {$other eq $iterm || [[$other getMTerm] getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
      foreach pin [[$other getNet] getITerms] {
        if {![[[$pin getInst] getMaster] isBlock]} continue
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
        $buffer setLocation $x $row_y
        incr moved
      }
    }
  }
}
puts "post_global_place.tcl: $moved lane port buffers set below their slice pins"

# Set each open tie cell of the identifier beside the one that drives its bit
set ::env(ID_PLACE) 1
source [file join $::env(TOP_ROOT) flow top identifier.tcl]
unset ::env(ID_PLACE)

# Spare cells
source $::env(SPARES_TCL)
