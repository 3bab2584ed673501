# A later session of the ECO's route (flow/eco_route.tcl): reads the database that the session
# before it wrote after removing the wire of a net whose pin had no access point, and routes it
# in a router of its own. The file is taken away first, so that a session that stops leaves none
# and the stage fails on the missing 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set retry $::env(RESULTS_DIR)/5_3_eco_retry.odb
if {![file exists $retry]} {
  error "eco_retry: $retry is missing"
}
log_cmd read_db $retry
file delete $retry
set_thread_count $::env(NUM_CORES)
global_connect
eco_route_and_finish [ord::get_db_block]
