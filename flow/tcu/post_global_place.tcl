# AFTER GLOBAL PLACEMENT
# The top's own scan chains are stitched by location, and the placement
# regions are then released (flow/tcu/release_regions.tcl), so that the
# repairs and legalization that follow see none.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source [file join $::env(PROJECT_ROOT) flow tcu release_regions.tcl]
