# The routed database and its constraints, for the ECO's sessions (flow/eco.tcl, eco_repair.tcl)
# As the flow's load_design, but the constraints are read once, from the constraints file with
# the built tree, as sign-off reads them. The flow's 5_1_grt.sdc holds the same input delays with
# reference pins (the port budgets that follow the tree); read over it, the constraints file
# left the timer with a reference pin that was no pin: the first timing update stopped with
# ORD-2018 in sta::ArrivalVisitor::enqueueRefPinInputDelays, at one thread as at several, on
# run 25's routed database.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
log_cmd read_sdc $::env(CONSTRAINTS_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  log_cmd source $::env(LAYER_PARASITICS_FILE)
} else {
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
