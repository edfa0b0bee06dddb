# The ECO revision keeps every base constraint and tightens the budgets of
# the parent, load and output ports. Read from the project root.
source constraints/tcu_func.sdc

# PORT BUDGETS
# parent
set_input_delay {*}$core_outside -max 472 $parent_inputs
set_output_delay {*}$core_outside -max 472 [get_ports par_ready]

# load
set_input_delay {*}$core_outside -max 425 $load_inputs
set_output_delay {*}$core_outside -max 425 [get_ports ld_ready]

# output rows
set_input_delay {*}$core_outside -max 472 [get_ports out_ready]
set_output_delay {*}$core_outside -max 472 [get_ports {out_valid out_data[*]}]
