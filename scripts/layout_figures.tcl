# Final layout figures

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "layout_figures: pass: $message"
  } else {
    puts "layout_figures: FAIL: $message"
    incr ::failures
  }
}
proc finish {} {
  if {$::failures > 0} {
    puts "layout_figures: $::failures figures failed"
    exit 1
  }
  puts "layout_figures: all figures pass"
  exit 0
}
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}
proc percent {part whole} {
  if {$whole <= 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

proc read_settings {files} {
  set settings {}
  foreach name $files {
    set file [open $name]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text \n] {
      if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key [regsub -all {\s+} $value " "]
      }
    }
  }
  return $settings
}

# Read the layout, a database or a DEF with its LEFs
set database [setting DATABASE]
set def [setting DEF]
if {$database ne ""} {
  set layout $database
} else {
  set layout $def
}
check {$layout ne "" && [file readable $layout]} "layout [expr {$layout eq "" ? "(neither DATABASE nor DEF given)" : $layout}] is readable"
if {$failures > 0} {
  finish
}
if {$database ne ""} {
  read_db $database
} else {
  set lefs [setting LEFS]
  set missing {}
  foreach lef $lefs {
    if {![file readable $lef]} {
      lappend missing $lef
    }
  }
  check {[llength $lefs] > 0 && [llength $missing] == 0} "[llength $lefs] LEFs given for the DEF, unreadable: [expr {[llength $missing] ? $missing : "none"}]"
  if {$failures > 0} {
    finish
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
puts "layout_figures: measuring $level in $layout"

# Sort the cells
# Fill and decap cells come in after placement, so they are left out of the
# utilization to count it as the placed-layout check does. Tap cells stay in.
proc is_fill {master} {
  expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}
}
proc is_logic {master} {
  expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Move an instance, only to see the checks fail on a bad layout
set move [setting MOVE_INSTANCE]
if {$move ne ""} {
  lassign $move name shift
  set inst [$block findInst $name]
  check {$inst ne "NULL"} "$name exists to be moved"
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($shift * $dbu)}] $y
    puts "layout_figures: moved $name $shift um east, so this layout is no longer the one built"
  }
}

# Add a cell under a name of no kind, only to see the kinds check fail
set extra [setting ADD_INSTANCE]
if {$extra ne ""} {
  lassign $extra name master_name
  set master [[ord::get_db] findMaster $master_name]
  check {$master ne "NULL"} "$master_name exists for the added cell"
  if {$master ne "NULL"} {
    odb::dbInst_create $block $master $name
    puts "layout_figures: added $name ($master_name), so this layout is no longer the one built"
  }
}

set slvt_limit 32.0
set slice_hold_limit 2400
set top_hold_limit 3700

if {$level in {era_slice era_top}} {

  # Read the cell names of the synthesized netlist
  # The layout keeps the netlist's names, the scan flops included, and its
  # reader escapes the brackets of a name.
  set netlist [setting NETLIST]
  check {$netlist ne "" && [file readable $netlist]} "synthesized netlist [expr {$netlist eq "" ? "(NETLIST not given)" : $netlist}] is readable"
  array set netlist_cells {}
  if {$netlist ne "" && [file readable $netlist]} {
    set file [open $netlist]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master_name name] && $master_name ni {module primitive}} {
        set name [string map {[ \\[ ] \\]} $name]
        set netlist_cells($name) $master_name
      }
    }
    close $file
  }
  check {[array size netlist_cells] > 0} "synthesized netlist gives [array size netlist_cells] cell names"

  # Sort the placed cells by kind
  # The clock tree is the tree builder's buffers and the trunk, balance and
  # delay buffers of the top's clock scripts. Repair is the resizer's setup,
  # slew and port buffers and the gates that its remapping puts in. Hold cells
  # are the resizer's hold buffers alone. The early pads of the routed ECO
  # pad hold as well, but they come from the port list of flat timing, not
  # from the resizer, so they go with the ECO's late chains. The functional
  # ECO's cells carry the eco_ prefix. Tie cells are told by their master,
  # because the floorplan names each after its load. Spare cells, their tie
  # cells included, are named spare_<group>_ by the spare placement; they are
  # neither function cells nor part of the size figures.
  set kind_names {function clock_tree repair hold port_eco eco tie spare}
  set spare_pattern {^spare_([0-9]+)_(.+)$}
  set kind_patterns {
    clock_tree {^clkbuf_ ^slice_trunk_ ^top_trunk_ ^top_clock_delay_[0-9]+$}
    repair {^rebuffer[0-9]+$ ^load_slew[0-9]+$ ^input[0-9]+$ ^output[0-9]+$ ^remap[0-9]+$ ^wire[0-9]+$}
    hold {^hold[0-9]+$}
    port_eco {^early_pad_ ^north_chain_}
    eco {^eco_}
  }
  dict set kind_patterns spare [list $spare_pattern]
  foreach kind $kind_names {
    dict set kinds $kind 0
  }
  set logic 0
  set taps 0
  set kept 0
  set unclassed {}
  set function_cells {}
  set spare_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} {
      incr taps
      continue
    }
    if {![is_logic $master]} continue
    incr logic
    set name [$inst getName]
    set matches {}
    if {[info exists netlist_cells($name)]} {
      lappend matches function
      incr kept
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} && ![regexp $spare_pattern $name]} {
      lappend matches tie
    }
    dict for {kind patterns} $kind_patterns {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          lappend matches $kind
          break
        }
      }
    }
    if {[llength $matches] == 1} {
      dict incr kinds [lindex $matches 0]
      if {$matches eq "function"} {
        lappend function_cells $inst
      } elseif {$matches eq "spare"} {
        lappend spare_cells $inst
      }
    } else {
      lappend unclassed "$name ([$master getName], [expr {[llength $matches] ? [join $matches { and }] : "no kind"}])"
    }
  }
  set netlist_count 0
  foreach name [array names netlist_cells] {
    set master [[ord::get_db] findMaster $netlist_cells($name)]
    if {$master ne "NULL" && ![$master isBlock]} {
      incr netlist_count
    }
  }
  puts "layout_figures: $kept of $netlist_count synthesized cells kept by the layout"
  set sum [tcl::mathop::+ {*}[dict values $kinds]]
  foreach entry [lrange $unclassed 0 9] {
    puts "layout_figures: unclassed cell $entry"
  }
  check {[llength $unclassed] == 0 && $sum == $logic} [format "%s placed cells by kind add up to %d of %d, %d unclassed" \
    $level $sum $logic [llength $unclassed]]
  set placed [expr {$logic - [dict get $kinds spare]}]

  # Read the spare plan of the level's flow
  set spare_masters {}
  set spare_files [setting SPARE_CONFIG]
  set missing {}
  foreach name $spare_files {
    if {![file readable $name]} {
      lappend missing $name
    }
  }
  check {[llength $spare_files] > 0 && [llength $missing] == 0} "spare settings read from [expr {[llength $spare_files] ? $spare_files : "(SPARE_CONFIG not given)"}], unreadable: [expr {[llength $missing] ? $missing : "none"}]"
  set spare_settings [expr {[llength $missing] ? {} : [read_settings $spare_files]}]
  set absent {}
  foreach name {SPARE_KINDS SPARE_GATE SPARE_GATE_EVERY SPARE_PITCH_UM} {
    if {![dict exists $spare_settings $name]} {
      lappend absent $name
    }
  }
  check {[llength $absent] == 0} "spare settings give the kinds, the clock gate and the pitch, missing: [expr {[llength $absent] ? $absent : "none"}]"
  if {[llength $missing] == 0 && [llength $absent] == 0} {
    set plan {}
    foreach entry [dict get $spare_settings SPARE_KINDS] {
      lassign [split $entry :] master_name count
      dict incr plan $master_name $count
    }
    dict incr plan TIELOx1_ASAP7_75t_R
    dict incr plan TIEHIx1_ASAP7_75t_R
    set gate [dict get $spare_settings SPARE_GATE]
    set gate_every [dict get $spare_settings SPARE_GATE_EVERY]
    set pitch [dict get $spare_settings SPARE_PITCH_UM]

    # Gather the spare groups and their cells
    set groups {}
    set spare_masters {}
    set misnamed {}
    foreach inst $spare_cells {
      regexp $spare_pattern [$inst getName] -> group role
      set master_name [[$inst getMaster] getName]
      set short [lindex [split $master_name _] 0]
      dict incr spare_masters $short
      if {!($role eq "tielo" && [string match TIELO* $master_name]) && !($role eq "tiehi" && [string match TIEHI* $master_name])
          && ![regexp "^${short}_\[0-9\]+\$" $role]} {
        lappend misnamed "[$inst getName] ($master_name)"
      }
      set box [$inst getBBox]
      dict lappend groups $group [list $master_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach entry [lrange $misnamed 0 3] {
      puts "layout_figures: spare cell not named after its master, $entry"
    }
    check {[llength $misnamed] == 0} "$level spare cells named spare_<group>_<kind>_<n> after their master, [llength $misnamed] not"

    # Check each group against the plan
    set unplanned {}
    dict for {group members} $groups {
      set expected $plan
      if {$group % $gate_every == 0} {
        dict incr expected $gate
      }
      set found {}
      foreach member $members {
        dict incr found [lindex $member 0]
      }
      if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
        lappend unplanned "spare_$group: [lsort -stride 2 $found]"
      }
    }
    set group_count [dict size $groups]
    foreach entry [lrange $unplanned 0 3] {
      puts "layout_figures: spare group off its plan, $entry"
    }
    set planned [tcl::mathop::+ {*}[dict values $plan]]
    check {$group_count > 0 && [llength $unplanned] == 0} "$level spare groups $group_count, [expr {$group_count - [llength $unplanned]}] of them with every planned kind ($planned cells, and $gate in every group divisible by $gate_every)"
    set spare_count [dict get $kinds spare]
    check {$spare_count > 0 && [percent $spare_count $placed] <= 2.0} [format "%s spare cells %d, %.2f%% of %d placed cells, at most 2%%" \
      $level $spare_count [percent $spare_count $placed] $placed]
    puts "layout_figures: spare_kinds  $level groups $group_count cells $spare_count [lsort -stride 2 $spare_masters]"

    # Count the spare cells that a change has taken into use
    # An unused spare has every input but the flop's clock on its group's
    # tie-low net. This is a count, not a check, since a change to the metal
    # layers alone uses spares by design.
    set in_use 0
    foreach inst $spare_cells {
      regexp $spare_pattern [$inst getName] -> group
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
          incr in_use
          break
        }
      }
    }
    puts "layout_figures: spare_use    $level $in_use of $spare_count spare cells with an input off their group's tie-low net"

    # Hold every function cell within reach of a group
    # A group stands among the function cells of its square, so no cell of
    # the square lies further from it than the square's Manhattan width.
    set bound [expr {2.0 * $pitch}]
    set boxes {}
    dict for {group members} $groups {
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $members]
    }
    set limit [expr {$bound * $dbu}]
    set far {}
    set near 0
    set worst 0
    set worst_cell ""
    foreach inst $function_cells {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best 1e18
      foreach group_box $boxes {
        lassign $group_box x0 y0 x1 y1 members
        if {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0) >= $best} continue
        foreach member $members {
          set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
      if {$best > $limit} {
        lappend far [list $best [$inst getName] $x $y]
      }
      if {$best <= $pitch * $dbu} {
        incr near
      }
      if {$best > $worst} {
        set worst $best
        set worst_cell [list [$inst getName] $x $y]
      }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 4] {
      lassign $entry distance name x y
      puts [format "layout_figures: %s at (%.1f, %.1f) lies %.1f um from the nearest spare group" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
    }
    puts [format "layout_figures: spare_reach  %s function cells %d, within %s um %d, within %.0f um %d" \
      $level [llength $function_cells] $pitch $near $bound [expr {[llength $function_cells] - [llength $far]}]]
    lassign $worst_cell worst_name worst_x worst_y
    check {[llength $function_cells] > 0 && $group_count > 0 && [llength $far] == 0} [format "%s function cells within %.0f um of a spare group, twice the %s um pitch: %d of %d, the farthest %.1f um (%s at %.1f, %.1f)" \
      $level $bound $pitch [expr {[llength $function_cells] - [llength $far]}] [llength $function_cells] \
      [expr {double($worst) / $dbu}] $worst_name [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}]]
  }

  # Class each hold cell by the pins where its paths end
  # A path is followed through further hold cells to the first other cell or
  # port. A cell whose paths end on one kind of pin alone takes that class.
  # Every other cell goes to the mixed class, with those that reach a port, a
  # scan enable or another register pin such as a clock gate's enable.
  set classes {scan_in data logic macro_pin mixed}
  foreach class $classes {
    dict set hold_classes $class 0
  }
  set hold_pattern [lindex [dict get $kind_patterns hold] 0]
  set hold_cells 0
  set unended 0
  foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    incr hold_cells
    set ends {}
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net in $seen} continue
      lappend seen $net
      if {[llength [$net getBTerms]]} {
        dict set ends port 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set load_master [$load getMaster]
        if {[regexp $hold_pattern [$load getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[$load_master isBlock]} {
          dict set ends macro_pin 1
        } elseif {[$load_master isSequential]} {
          set pin [[$iterm getMTerm] getName]
          dict set ends [expr {$pin eq "SI" ? "scan_in" : $pin eq "D" ? "data" : "register_$pin"}] 1
        } else {
          dict set ends logic 1
        }
      }
    }
    set ends [dict keys $ends]
    if {[llength $ends] == 0} {
      incr unended
    } elseif {[llength $ends] == 1 && [lindex $ends 0] in $classes} {
      dict incr hold_classes [lindex $ends 0]
    } else {
      dict incr hold_classes mixed
    }
  }
  # Take the level's target, which HOLD_LIMIT may lower but never raise
  set hold_limit [expr {$level eq "era_slice" ? $slice_hold_limit : $top_hold_limit}]
  set lowered [setting HOLD_LIMIT]
  if {$lowered ne ""} {
    set hold_limit [expr {min($hold_limit, $lowered)}]
    puts "layout_figures: hold cell target lowered to $hold_limit by HOLD_LIMIT"
  }
  set classed [tcl::mathop::+ {*}[dict values $hold_classes]]
  check {$unended == 0 && $classed == $hold_cells} "$level hold cells classed $classed of $hold_cells, $unended drive nothing"
  check {$hold_cells <= $hold_limit} [format "%s hold cells %d of %d placed cells, %.1f%%, at most %d" \
    $level $hold_cells $placed [percent $hold_cells $placed] $hold_limit]

  # Print both tables
  puts [format "layout_figures: hold_classes %-9s %7s %6s %8s %6s %6s %10s %6s %7s" \
    level placed hold {*}$classes target]
  puts [format "layout_figures: hold_classes %-9s %7d %6d %8d %6d %6d %10d %6d %7d" \
    $level $placed $hold_cells {*}[dict values $hold_classes] $hold_limit]
  puts [format "layout_figures: cell_kinds   %-9s %7s %8s %10s %6s %6s %8s %4s %4s %5s %5s" \
    level placed {*}$kind_names taps]
  puts [format "layout_figures: cell_kinds   %-9s %7d %8d %10d %6d %6d %8d %4d %4d %5d %5d" \
    $level $placed {*}[dict values $kinds] $taps]

  # Write this level's row of the figures table
  set table [setting CELLS_CSV]
  if {$table ne ""} {
    set header [join [concat level placed $kind_names taps [lmap class $classes {string cat hold_ $class}] hold_target] ,]
    set rows {}
    if {[file readable $table]} {
      set file [open $table]
      foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        if {![string match "$level,*" $line]} {
          lappend rows $line
        }
      }
      close $file
    }
    lappend rows [join [concat $level $placed [dict values $kinds] $taps [dict values $hold_classes] $hold_limit] ,]
    file mkdir [file dirname $table]
    set file [open $table w]
    puts $file $header
    puts $file [join [lsort $rows] \n]
    close $file
    puts "layout_figures: $level row written to $table"
  }
}

if {$level eq "era_slice"} {

  # Measure the slice utilization
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_fill $master]} {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      }
    }
  }
  set square [expr {double($dbu) * $dbu}]
  set utilization [percent [expr {$cell_area + $macro_area}] $core_area]
  check {$utilization >= 47.0 && $utilization <= 57.0} [format "slice utilization %.1f%% (cells %.1f um2 with %.1f um2 of taps, macros %.1f um2, core %.1f um2, fill and decap left out), planned 52%%, band 47%% to 57%%" \
    $utilization [expr {$cell_area / $square}] [expr {$tap_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}]]

  # Measure the slice SLVT share
  lassign [count_cells $block] cells slvt
  set share [percent $slvt $cells]
  check {$cells > 0 && $share <= $slvt_limit} [format "slice SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells $share $slvt_limit]

  # Keep the counts for the block figure
  set counts [setting SLICE_COUNTS]
  if {$counts ne ""} {
    file mkdir [file dirname $counts]
    set out [open $counts w]
    puts $out [list layout $layout cells $cells slvt $slvt kinds $kinds hold_classes $hold_classes taps $taps spare_masters $spare_masters]
    close $out
    puts "layout_figures: slice counts written to $counts"
  }

} elseif {$level eq "era_top"} {

  # Measure the plain channels between the outer and inner slices
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
      check 0 "channel $west to $east, both slices found"
      continue
    }
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    set width [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
    set facing [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    check {$facing > 0 && $width >= 0.0 && $width <= 12.0} [format "channel %s to %s %.3f um wide, facing over %.3f um, at most 12 um" $west $east $width [expr {double($facing) / $dbu}]]
  }

  # Measure the SLVT share of the top's own cells
  lassign [count_cells $block] top_cells top_slvt
  set share [percent $top_slvt $top_cells]
  check {$top_cells > 0 && $share <= $slvt_limit} [format "top SLVT %d of %d own cells, %.1f%%, at most %.0f%%" $top_slvt $top_cells $share $slvt_limit]

  # Measure the SLVT share of the whole block
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "era_slice"} {
      incr slices
    }
  }
  set counts [setting SLICE_COUNTS]
  if {$counts eq "" || ![file readable $counts]} {
    check 0 "block SLVT needs the slice counts ([expr {$counts eq "" ? "SLICE_COUNTS not given" : "$counts missing"}])"
  } else {
    set file [open $counts]
    set slice [read $file]
    close $file
    set cells [expr {$slices * [dict get $slice cells] + $top_cells}]
    set slvt [expr {$slices * [dict get $slice slvt] + $top_slvt}]
    set share [percent $slvt $cells]
    check {$slices == 4 && $share <= $slvt_limit} [format "block SLVT %d of %d cells (%d slices of %s and the top), %.1f%%, at most %.0f%%" \
      $slvt $cells $slices [dict get $slice layout] $share $slvt_limit]

    # Add up the block's kinds and hold classes
    if {[dict exists $slice kinds] && [dict exists $slice hold_classes]} {
      set block_classes [lmap {class count} $hold_classes {expr {$slices * [dict get $slice hold_classes $class] + $count}}]
      set block_kinds [lmap {kind count} $kinds {expr {$slices * [dict get $slice kinds $kind] + $count}}]
      set block_taps [expr {$slices * [dict get $slice taps] + $taps}]
      set block_hold [tcl::mathop::+ {*}$block_classes]
      set block_placed [expr {$cells - [lindex $block_kinds end]}]
      puts [format "layout_figures: hold_classes %-9s %7d %6d %8d %6d %6d %10d %6d %7s" \
        block $block_placed $block_hold {*}$block_classes -]
      puts [format "layout_figures: cell_kinds   %-9s %7d %8d %10d %6d %6d %8d %4d %4d %5d %5d" \
        block $block_placed {*}$block_kinds $block_taps]
      set block_spares $spare_masters
      if {[dict exists $slice spare_masters]} {
        dict for {short count} [dict get $slice spare_masters] {
          dict incr block_spares $short [expr {$slices * $count}]
        }
      }
      puts "layout_figures: spare_kinds  block cells [lindex $block_kinds end] [lsort -stride 2 $block_spares]"
    } else {
      puts "layout_figures: no block tables, the slice counts hold no kinds"
    }
  }

} else {
  check 0 "layout holds era_slice or era_top, not $level"
}

finish
