source $::env(FLOW_DIR)/scripts/open.tcl

# PARASITICS OF A ROUTED STAGE
# Extraction rewrites the wires that it reads, so this session never saves the database.
# The kit has one set of extraction rules, used at every corner.
load_stage $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(EXTRACT_SPEF).tmp
file rename -force $stage_dir/$::env(EXTRACT_SPEF).tmp $stage_dir/$::env(EXTRACT_SPEF)
