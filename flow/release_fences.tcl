# Fences released before the clock tree
# They have placed their units by now. The tree's buffers, and the legalizer
# that the clock tree step runs straight after building it, need not respect
# them, and later moves are local.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Fence [$region getName] released"
  odb::dbRegion_destroy $region
}
