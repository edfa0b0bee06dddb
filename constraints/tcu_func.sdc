# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Scan shift is off in function, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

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
# Each reset pin enters the first stage of its two-flop synchronizer only.
# The path is bounded to one period of that clock, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [registers u_core_reset.stage1]
set_false_path -hold -from [get_ports rst_n] -to [registers u_core_reset.stage1]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [registers u_ring_reset.stage1]
set_false_path -hold -from [get_ports ring_rst_n] -to [registers u_ring_reset.stage1]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# resets
# The reset pins are asynchronous and bounded above. Their input delays
# only give the timer a launching clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# parent
set parent_inputs [get_ports {par_valid par_last par_data[*]}]
set_input_delay {*}$core_outside -max 377 $parent_inputs
set_input_delay {*}$core_outside -min 0 $parent_inputs
set_output_delay {*}$core_outside -max 377 [get_ports par_ready]
set_output_delay {*}$core_outside -min 0 [get_ports par_ready]

# load
set load_inputs [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$core_outside -max 330 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_output_delay {*}$core_outside -max 330 [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready]

# output rows
# out_ready has no pin register: it drives the output register's hold
# enable directly, so its budget covers the path to the spine centre.
set_input_delay {*}$core_outside -max 377 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 377 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# ring
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# scan
# Chains 0 to 10 run on the core clock, chain 11 through the ring domain.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for { set k 0 } { $k < 11 } { incr k } {
  lappend core_scan_inputs [get_ports "scan_in\[$k\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$k\]"]
}
# The scan inputs are quiet in function mode and are timed for the tester
# in shift mode, so they keep a tenth of the period here, not a bus budget.
# Their pins stand at the unit's west end, up to 600 um from their chains'
# first flops, which no repeater chain crosses within a bus budget. The
# outputs keep the bus budget.
set_input_delay {*}$core_outside -max 94 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 377 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# Lockup latches launch on the falling edge into the next slice's scan
# inputs, which are used only while shifting. Inside the slice each scan
# input drives only the scan pin of its chain's first flop, and scan_en,
# held 0 here, selects the functional input there, so the setup check is
# false in this mode (scripts/check_slice_scan_inputs.tcl shows the
# structure on the slice netlist). Hold from a falling-edge launch keeps
# half a period and stays checked.
set_false_path -setup -to [get_pins -of_objects [get_cells -filter "ref_name == tcu_slice" *] -filter "name =~ scan_in*"]
