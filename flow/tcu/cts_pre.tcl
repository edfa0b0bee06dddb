# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

# PLACEMENT REGIONS
# The regions kept the spine's units in place through global placement.
# The tree's buffers would join none of them, and the legalizer keeps such
# cells out of every region, so the regions are removed before the tree.
# Legalization moves cells only a little from here on.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
