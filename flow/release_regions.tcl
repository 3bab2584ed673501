# Placement regions end with global placement
# Tree, repair and hold buffers join no region, and the legalizer keeps such cells out of
# every region, so the regions are dropped once global placement has put the units in place.
set count 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr count
}
puts "release_regions: $count regions dropped"
