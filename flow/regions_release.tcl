# ----------------------------------------------------------------------------
# regions_release.tcl: lift the tile regions after global placement
# ----------------------------------------------------------------------------
# The tile regions steer global placement only. The legalizer keeps every
# cell outside a region that is not in its group, so repair and clock
# buffers, which join no group, would be pushed far from their nets; the
# regions go before the first repair, and the tiles stay where they were
# placed.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
puts "Regions released: $released"
