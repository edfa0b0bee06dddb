# Global routing probe of a placed top, outside the flow: the overflow that
# a placement leaves, before the clock tree is built. The clock nets and
# other nets of more than 1,000 pins get their trees later and are left out.
# Inputs (environment): PROBE_DB, PROBE_ADJUSTMENT (layer derating),
# PROBE_REPORT (congestion report written by the router).
read_db $::env(PROBE_DB)
grt::set_skip_large_fanout 1000
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(PROBE_ADJUSTMENT)
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_REPORT)
