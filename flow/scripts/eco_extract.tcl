# Extract a routed database's wires into a SPEF, in a session of its own, because extraction drops the router's
# patches from the database that it reads: EXTRACT_INPUT to EXTRACT_OUTPUT

set ::env(STAGE_INPUT) $::env(EXTRACT_INPUT)
source $::env(FLOW_SCRIPTS)/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_OUTPUT).tmp
file rename -force $::env(EXTRACT_OUTPUT).tmp $::env(EXTRACT_OUTPUT)
