# REGIONS RELEASED AFTER GLOBAL PLACEMENT
# The regions hold the spine's units in place through global placement.
# Two things went wrong with them kept longer. The detailed placer's
# placement of region groups failed on the requantizer's band of 22,800
# cells (DPL-0017 on a cell inside the band, which was filled to 49% at
# most in any 10 um square), while the same database without regions
# legalized with at most 2.7 um of displacement. And the repair after
# placement set buffers outside every region, far from their nets: the
# fan-out of out_ready ran from its pin at x 674 um through a buffer at
# x 165 um to loads at x 473 um. The regions are taken off here, so that
# repair and legalization see none; cells then move only a little from
# where global placement left them.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 945 "$released placement regions released before detailed placement."
source [file join [file dirname [info script]] join_regions.tcl]
