# Extraction and timing repair for the ECO, a stage ahead of the ECO's route (flow/eco.tcl)
# Writes the parasitics of the routed database (5_3_eco.spef, from eco_extract.tcl) and the
# repair's changes as commands (5_3_eco_changes.tcl, from eco_repair.tcl), each in a session of
# its own. A stage of its own, so that a change to the ECO's route runs the route again without
# the repair, which takes most of an hour at one timer thread. The changes file is written under
# its own name only when the repair session has ended without an error, since the run target
# does not pass the tool's exit code on and the session writes its setup changes before the hold
# repair.

set eco_dir [file dirname [file normalize [info script]]]
set spef $::env(RESULTS_DIR)/5_3_eco.spef
set changes $::env(RESULTS_DIR)/5_3_eco_changes.tcl
set partial $::env(RESULTS_DIR)/5_3_eco_changes_partial.tcl
file delete $spef $changes $partial

exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $eco_dir/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco_prepare: the extraction session wrote no $spef"
}

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  # A run that has to reach the GDS in a bounded time can leave the repair out: the misses
  # stay, and are reported again in the final report and by sign-off
  set out [open $changes w]
  puts $out "# Written by flow/eco_prepare.tcl: the repair was left out (ECO_REPAIR=0); no change"
  close $out
  puts "eco_prepare: repair left out (ECO_REPAIR=0)"
} else {
  set ::env(ECO_CHANGES) $partial
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $eco_dir/eco_repair.tcl >@ stdout 2>@ stderr
  if {![file exists $partial]} {
    error "eco_prepare: the repair session wrote no changes"
  }
  file rename $partial $changes
  puts "eco_prepare: changes in $changes"
}
