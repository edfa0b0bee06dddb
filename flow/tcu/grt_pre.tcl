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

# The repair on the global routes keeps 35% below the slew and capacitance
# limits. The estimate on global routes reads wire capacitance about a
# third below sign-off's extraction: on the routed chains top a 106 um scan
# hop from an SDFHx1 output (u_cdc/_0156_) read 19.6 fF there and 29.8 fF
# extracted, and with a 20% margin 165 pins passed the 320 ps slew limit
# at SS, up to 412 ps, where the estimate had left 9.
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 35
utl::info FLW 951 "Repair on global routes with 35% slew and capacitance margins."

# Hold is repaired on the global routes with 20 ps of margin in place of
# the 10 ps after the tree: on the routed chains top, sign-off read hold at
# -7.3 ps at SS (ring crossing into the ring node) and -3.3 ps at FF (load
# stages into the slices), where the repair on global routes works to a
# 10 ps margin on estimated parasitics.
set ::env(HOLD_SLACK_MARGIN) 20
utl::info FLW 952 "Hold repaired on global routes with a 20 ps margin."

# Layer capacitance for the repair on global routes, from the extraction of
# the routed top: a least-squares fit of each net's extracted capacitance to
# its routed length on each layer (9,662 signal nets over 20 um, layout of
# commit ea10b28) reads 0.183 fF/um on M3, 0.205 on M4, 0.225 on M5 and
# 0.233 on M6, where the platform's figures are 0.154, 0.189, 0.172 and
# 0.176; M2 and the resistances agree within the fit. On the platform's
# figures the ring crossing's maximum-delay path read 33 ps better on global
# routes than after routing. M7 carries almost no signal wire and takes
# M6's figure.
foreach {layer resistance capacitance} {
  M3 3.63251E-02 1.828E-01
  M4 2.03083E-02 2.054E-01
  M5 1.93005E-02 2.252E-01
  M6 1.18619E-02 2.327E-01
  M7 1.25311E-02 2.327E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
utl::info FLW 987 "Layer capacitance of M3 to M7 from the routed top's extraction."
