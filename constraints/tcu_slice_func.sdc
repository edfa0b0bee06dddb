# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in function, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The top's wire on a slice output reaches 37.3 fF (rd_data[114] of slice 0,
# top SPEF at SS of the base revision), plus the pins that it serves.
set_load 40 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# PORT BUDGETS
# Every slice port is registered inside, and 55% of the period is outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 519

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# parent
set parent_inputs [get_ports {par_valid par_last par_data[*]}]
set_input_delay {*}$outside -max $budget $parent_inputs
set_input_delay {*}$outside -min 0 $parent_inputs
set_output_delay {*}$outside -max $budget [get_ports par_credit]
set_output_delay {*}$outside -min 0 [get_ports par_credit]

# load
set load_inputs [get_ports {ld_valid ld_kind[*] ld_addr[*] ld_data[*]}]
set_input_delay {*}$outside -max $budget $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max $budget [get_ports ld_credit]
set_output_delay {*}$outside -min 0 [get_ports ld_credit]

# readout
set readout_inputs [get_ports {rd_valid rd_row[*] rd_group[*]}]
set readout_outputs [get_ports {rd_data_valid rd_data[*] rd_done}]
set_input_delay {*}$outside -max $budget $readout_inputs
set_input_delay {*}$outside -min 0 $readout_inputs
set_output_delay {*}$outside -max $budget $readout_outputs
set_output_delay {*}$outside -min 0 $readout_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
