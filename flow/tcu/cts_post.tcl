# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now. The flow SDC leaves the scan enable free, so that shift
# paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLICE CLOCK PINS
# The tree builder takes each slice's insertion delay from its view and
# clocks the slice pins that much ahead of the top's registers.
set register_mean [mean_clock_arrival clk slow]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tcu_slice" *] -filter "name == clk"] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts [format "%s %.1f ps, register mean %.1f ps" [get_full_name $pin] \
    [sta::time_sta_ui [dict get $arrivals clk slow]] $register_mean]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
