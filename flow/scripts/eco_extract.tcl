# Parasitics of a routed database for the ECO session. Extraction rewrites
# every wire of the database in its ordered form, and detailed routing then
# reads those wires as broken (DRT-0206, about 5,700 violations in the first
# iteration of an untouched routed design). It therefore runs in a session
# of its own, which writes only the SPEF.
read_db $::env(ECO_IN)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
