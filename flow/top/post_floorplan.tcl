# Scan flops and merge regions

# Swap the top's flops for scan flops
source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

# Guide each merge register into the north channel above its inner slice
# The outer slice's 512-bit read bus then crosses one slice to the merge,
# and the merged bus continues to the middle, as the floorplan intends.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {merge slice} {u_merge_west u_slice1 u_merge_east u_slice2} {
  set box [[$block findInst $slice] getBBox]
  set region [odb::dbRegion_create $block ${merge}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [$core yMax]
  set group [odb::dbGroup_create $region ${merge}_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match ${merge}.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }

  # Add the select gates in front of the merge registers
  foreach inst [$group getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach driver [[$data getNet] getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || [$gate getGroup] ne "NULL"} continue
      if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
      $group addInst $gate
      incr members
    }
  }
  if {$members == 0} {
    error "post_floorplan.tcl: no cell of $merge found"
  }
  puts "post_floorplan.tcl: $members cells of $merge above $slice"
}

# Clock the slices early by their own insertion until the tree is built
# The slice views carry the slice's clock tree inside their arcs. Setting
# their clock pins that much earlier lines the slice flops up with the top's
# ideal registers, as the balanced tree will. The tree stage propagates the
# clock and drops this latency.
set view [open $::env(TOP_SLICE_SLOW_LIB)]
set text [read $view]
close $view
set insertion {}
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}
foreach kind {min max} {
  if {[regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    lappend insertion $value
  }
}
if {[llength $insertion] == 2} {
  set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set_clock_latency [expr {-$insertion}] [get_pins u_slice*/clk]
  puts "post_floorplan.tcl: slice clock pins [format %.1f $insertion] ps early"
} else {
  puts "post_floorplan.tcl: the slice views have no clock tree inside"
}
