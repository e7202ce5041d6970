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

set slvt_limit 32.0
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
    puts $out [list layout $layout cells $cells slvt $slvt]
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
  }

} else {
  check 0 "layout holds era_slice or era_top, not $level"
}

finish
