# Setup repair at placement, on both corners, ahead of detailed placement.
# Hold waits for the clock tree.
repair_timing_helper -setup
