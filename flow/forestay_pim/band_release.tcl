# Band fence release

# Dissolve the band's fence before the first legalization
# The fence has kept the top's logic in the band through global placement.
# The repair that follows adds buffers along long nets, some of them over a
# partition next to the band, and outside the fence's group the legalizer
# could not move those into the band's rows. From here on cells are only
# legalized where they stand.
set block [ord::get_db_block]
set group [$block findGroup top_band]
if {$group eq "NULL"} {
    error "band: no top_band group"
}
set region [$group getRegion]
puts "band: fence with [llength [$group getInsts]] cells dissolved"
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
