set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(TOP_REPORTS)
file mkdir $reports

# LIBRARIES, SLOW AND FAST
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} suffix {SS FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${suffix}_nldm_*.lib*]
      if { $found eq {} } {
        error "top_grt_timing: no $family ${vt}VT library at $suffix"
      }
      foreach lib $found {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $::env(TOP_SLICE_VIEWS)/tcu_slice_$corner.lib
}
read_db $::env(TOP_DB)
source $platform/setRC.tcl

# GLOBAL ROUTES
# The database keeps no global routes, so they are made again with the
# flow's layers and derating.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_GRT_ADJUSTMENT)
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set summary [open $reports/grt_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
    puts $summary [format "%-5s %-5s worst %8.1f ps, failing endpoints %d" $corner \
      [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $worst slack] [llength $ends]]
  }
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/grt_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/grt_electrical.txt
