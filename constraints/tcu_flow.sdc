source $::env(PROJECT_ROOT)/constraints/tcu_func.sdc

# The flow times the shift paths in the functional setting too, so that
# they get hold repair. The scan enable itself is static in both modes, and
# its tree is built for slew, not for a cycle.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
