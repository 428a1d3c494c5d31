# Top placement steps

# Lift the units' strips: global placement has put each unit beside its pins, and the
# repair's buffers and the legaliser must be free to use every row
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "strips lifted for repair and legal placement"
