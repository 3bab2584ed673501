# Parasitics of the routed database for the timing ECO (flow/eco.tcl)
# A session of its own, because extract_parasitics drops the router's patches from the database
# in memory, and the ECO session writes its database.

read_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
