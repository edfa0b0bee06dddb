# REPAIR ON LEGAL LOCATIONS
# The first setup repair works on global placement. Legalization then moves
# cells along the spine, and weak drivers of wide fan-outs (the output
# stage's write enables among them) come out short. Setup is repaired once
# more on the legal placement, the new buffers join their region, and the
# cells are legalized again.
# Bounded like the repair after the tree: a stage that the RTL cannot meet
# would otherwise hold the repair for hours at one slack.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS)
source [file join [file dirname [info script]] join_regions.tcl]
detailed_placement
utl::info FLW 960 "Placement violations after the second repair: [check_placement -verbose]."
estimate_parasitics -placement
