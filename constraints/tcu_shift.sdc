# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# The tester shifts with the scan enable high and both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Registers by their RTL names, whether the netlist keeps the hierarchy
# (u_cdc/request) or flattens it (u_cdc.request)
proc registers { names } {
  set found {}
  foreach name $names {
    set pattern [string map {. {[./]} * {[^/]*}} $name]
    set matched [get_cells -quiet -hierarchical -regexp "^${pattern}(\\\[\[0-9\]+\\\])*(\\\$_\[A-Z0-9_\]+_)?$"]
    if { $matched eq {} } {
      error "no register matches $name"
    }
    set found [concat $found $matched]
  }
  return $found
}

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Each crossing is bounded to one core
# period from its launching register, clock latency aside, and its hold
# check is dropped: the request and acknowledge toggles and the reset
# states enter two-flop synchronizers, and the held configuration is only
# sampled once the request toggle has passed its synchronizer.
set crossing_bound 943

# ring to core: request toggle
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [registers u_cdc.request] -to [registers u_cdc.u_request.stage1]
set_false_path -hold -from [registers u_cdc.request] -to [registers u_cdc.u_request.stage1]

# ring to core: held configuration
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [registers {u_cdc.held_index u_cdc.held_data}] \
  -to [registers {u_cdc.received_scale u_cdc.received_shift}]
set_false_path -hold -from [registers {u_cdc.held_index u_cdc.held_data}] \
  -to [registers {u_cdc.received_scale u_cdc.received_shift}]

# ring to core: ring reset state
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [registers u_ring_reset.rst_n_out] -to [registers u_cdc.u_ring_state.stage1]
set_false_path -hold -from [registers u_ring_reset.rst_n_out] -to [registers u_cdc.u_ring_state.stage1]

# core to ring: acknowledge toggle
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [registers u_cdc.acknowledge] -to [registers u_cdc.u_acknowledge.stage1]
set_false_path -hold -from [registers u_cdc.acknowledge] -to [registers u_cdc.u_acknowledge.stage1]

# core to ring: core reset state
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [registers u_core_reset.rst_n_out] -to [registers u_cdc.u_core_state.stage1]
set_false_path -hold -from [registers u_core_reset.rst_n_out] -to [registers u_cdc.u_core_state.stage1]

# ASYNCHRONOUS RESETS
# Both reset pins are held inactive in shift, so their paths need no bound.

# PORT BUDGETS
# The tester takes 30% of the shift period outside the unit on every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget 3000

set core_inputs [get_ports {rst_n par_valid par_last par_data[*] ld_valid ld_data[*] out_ready scan_en}]
set core_outputs [get_ports {par_ready ld_ready out_valid out_data[*]}]
for { set k 0 } { $k < 11 } { incr k } {
  lappend core_inputs [get_ports "scan_in\[$k\]"]
  lappend core_outputs [get_ports "scan_out\[$k\]"]
}
set ring_inputs [get_ports {ring_rst_n ring_in[*] scan_in[11]}]
set ring_outputs [get_ports {ring_out[*] scan_out[11]}]

set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
