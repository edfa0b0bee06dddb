# Setup repair at placement, on both corners, ahead of detailed placement.
# Hold waits for the clock tree. Bounded like the repair after the tree,
# since a path that only the RTL can mend would hold it for hours at one
# slack.
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS)
