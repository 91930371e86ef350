# the lanes' bands hold only until global placement, as the legaliser keeps cells of no group out of them,
# and so would push the lanes' own buffers and clock buffers hundreds of microns away
set block [ord::get_db_block]
set count 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr count
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: $count lane groups freed after global placement"
