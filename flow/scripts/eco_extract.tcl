# This session writes only the SPEF for the ECO, because extraction rewrites
# every wire of the database in its ordered form, and detailed routing then
# reads those wires as broken (DRT-0206, about 5,700 violations in the first
# iteration of an untouched routed design).
read_db $::env(ECO_IN)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
