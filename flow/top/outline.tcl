# Block outline from the slice

# Find the slice master
set slice_master ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
    set slice_master [$inst getMaster]
    break
  }
}
if {$slice_master eq ""} {
  error "outline.tcl: no hardened slice instance found"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Add the channels, the middle and the bands
# Slice origins are kept on a 0.432 um grid, the common multiple of the site
# width and the M5 pitch, so that slice pins fall on the block's M5 tracks.
set grid 0.432
set row 0.27
set margin 0.54
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set pitch_inner [snap_up [expr {$slice_width + $::env(SLICE_CHANNEL_UM)}] $grid]
set pitch_middle [snap_up [expr {$slice_width + $::env(MIDDLE_UM)}] $grid]
set width [expr {2 * $pitch_inner + $pitch_middle + $slice_width}]
set width [snap_up $width 0.054]
set height [expr {$margin + $::env(SOUTH_BAND_UM) + $slice_height + $::env(NORTH_CHANNEL_UM) + $margin}]
set height [snap_up $height $row]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin $width [expr {$height - $margin}]]
puts "outline.tcl: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, block $::env(DIE_AREA)"

# Keep the identifier's tie cells
source [file join $::env(TOP_ROOT) flow top identifier.tcl]
