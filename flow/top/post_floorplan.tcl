# Scan flops and merge regions

# Take the layout tool's own settings
if {[info exists ::env(TOP_LAYOUT_SETTINGS)] && $::env(TOP_LAYOUT_SETTINGS) ne ""} {
  source $::env(TOP_LAYOUT_SETTINGS)
}

# Swap the top's flops for scan flops
source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

# Guide cells into the north channel above their slice
# Each slice's own port registers go above it: those that its outputs feed
# directly and those that drive its inputs alone. The merge registers and
# their select gates go above the inner slice of their side, so the outer
# slice's 512-bit read bus crosses one slice and the merged bus continues to
# the middle. Global placement alone drew the port registers of all four
# slices into the channel beside the middle.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc add_member {group inst} {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    return 1
  }
  return 0
}
foreach {slice merge} {u_slice0 {} u_slice1 u_merge_west u_slice2 u_merge_east u_slice3 {}} {
  set slice_inst [$block findInst $slice]
  set box [$slice_inst getBBox]
  set region [odb::dbRegion_create $block ${slice}_above]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [$core yMax]
  set group [odb::dbGroup_create $region ${slice}_above]
  set ports 0
  set merges 0

  # Add the slice's own port registers
  foreach pin [$slice_inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          incr ports [add_member $group $inst]
        }
      }
    } elseif {[$pin isInputSignal]} {
      set driver ""
      set other_loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm getInst] ne $slice_inst} {
          incr other_loads
        }
      }
      if {$driver ne "" && $other_loads == 0 && [[$driver getMaster] isSequential]} {
        incr ports [add_member $group $driver]
      }
    }
  }

  # Add the merge registers and their select gates
  if {$merge ne ""} {
    foreach inst [$block getInsts] {
      if {[string match ${merge}.* [$inst getName]]} {
        incr merges [add_member $group $inst]
      }
    }
    foreach inst [$group getInsts] {
      if {![string match ${merge}.* [$inst getName]]} continue
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      foreach driver [[$data getNet] getITerms] {
        set gate [$driver getInst]
        if {![$driver isOutputSignal]} continue
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
        incr merges [add_member $group $gate]
      }
    }
    if {$merges == 0} {
      error "post_floorplan.tcl: no cell of $merge found"
    }
  }

  # Add the clock gates that the descriptor valid and priority pins enable
  # Each descriptor entry of the top has its own clock gate, with 78 ps of
  # setup at SS. Placed beside the middle, the gates and their enable logic
  # drew the outer slices' desc_valid 300 um along the channel through a
  # chain of small gates. The gates, the logic between them and the two
  # pins, and the registers that the pins reach through that logic go above
  # the slice.
  set cone {}
  foreach name {desc_valid desc_high} {
    set net [[$slice_inst findITerm $name] getNet]
    if {$net ne "NULL"} {
      lappend cone $net
    }
  }
  set gates 0
  for {set depth 0} {$depth < 4 && [llength $cone] > 0} {incr depth} {
    set next {}
    foreach net $cone {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          incr gates [add_member $group $inst]
          continue
        }
        incr gates [add_member $group $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set cone $next
  }
  puts "post_floorplan.tcl: $ports port registers, $merges merge cells and $gates descriptor gate cells above $slice"
}
