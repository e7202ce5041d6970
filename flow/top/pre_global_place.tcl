# South band for the lane port buffers

# Keep global placement out of the south band
# The band has rows only under the lane pins, and global placement filled
# them with logic of the middle, 100 um from its drivers. The port buffers
# are set under their slice pins once global placement is done.
set block [ord::get_db_block]
set die [$block getDieArea]
set slice_y [[[$block findInst u_slice0] getBBox] yMin]
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $slice_y
puts "pre_global_place.tcl: south band closed to global placement"
