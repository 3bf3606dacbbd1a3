# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed database for the hold ECO
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patch wires from the database in
# memory, so it runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
