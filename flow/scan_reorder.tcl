# SCAN CHAINS AND ENABLE AFTER THE FINAL GLOBAL PLACEMENT
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# UNIT REGIONS OFF
# The regions have placed their units. The legalizer keeps every other cell out of a region, so the
# buffers that repair and the clock tree add from here on, which join no group, would be pushed to
# the region edges, up to 200 um from their loads. Without the regions they sit beside them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
