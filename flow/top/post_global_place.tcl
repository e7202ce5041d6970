# Release the merge regions

# Drop the regions once global placement has put the merge registers above
# the inner slices. Legalization treats a region as a fence, and would push
# the repair buffers of the channel's other nets out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "post_global_place.tcl: released [$region getName]"
  odb::dbRegion_destroy $region
}
