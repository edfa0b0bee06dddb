# The tree's nets carry a double-spacing rule. In the spine, global routing
# then drops the rule from one clock net after each round of its extra
# iterations and starts the round again, over some 500 clock nets. The
# rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 943 "Non-default rules taken off $cleared nets."

# The platform derates every routing layer by 25%, set at the floorplan.
# The spine's horizontal tracks are the limit of the top, and in a trial on
# the database after the tree a derating of 10% in place of 25% cut global
# routing's overflow from 50,882 to 11,850 edges (runs/top_route.rst); the
# router's own pin-access and via estimates stay.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(TOP_GRT_ADJUSTMENT)
utl::info FLW 944 "Layers derated by $::env(TOP_GRT_ADJUSTMENT) for global routing."

# The repair on the global routes keeps 20% below the slew and capacitance
# limits, which the detailed routes then use up in part.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
utl::info FLW 951 "Repair on global routes with 20% slew and capacitance margins."
