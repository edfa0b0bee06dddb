source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Swapping a flop's master drops the path exceptions that name it, the
# crossing and reset bounds among them, so the constraints are read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
