# REGIONS RELEASED AFTER GLOBAL PLACEMENT
# The regions hold the spine's units in place through global placement.
# Two things went wrong with them kept longer. The detailed placer's
# placement of region groups failed on the requantizer's band of 22,800
# cells (DPL-0017 on a cell inside the band, which was filled to 49% at
# most in any 10 um square), while the same database without regions
# legalized with at most 2.7 um of displacement. Released here, the regions
# leave repair and legalization free, and cells then move only a little
# from where global placement left them.
set block [ord::get_db_block]
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 945 "$released placement regions released after global placement."
source [file join [file dirname [info script]] join_regions.tcl]
