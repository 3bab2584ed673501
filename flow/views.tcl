# Hand-off timing view of the block at one corner, from the final database and its extracted
# parasitics, and the abstract LEF with the slow corner's session.
# CORNERS names one corner: with two loaded in one session, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level. The final SDC is read
# without its set_driving_cell commands, because write_timing_model counts a port's driving
# cell into every arc; the chip level times its own drivers.

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: CORNERS names '$::env(CORNERS)'; a view is written in a session of one corner"
}
set corner $::env(CORNERS)
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    error "views: $::env(RESULTS_DIR)/$file is missing"
  }
}

# The final SDC without set_driving_cell; a command that runs on over a line end is taken whole
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "views: the final SDC has no set_driving_cell to leave out; its format has changed"
}
set sdc views_$corner.sdc
set out [open $::env(RESULTS_DIR)/$sdc w]
puts $out "# Written by flow/views.tcl: 6_final.sdc without its $dropped set_driving_cell commands"
puts $out [join $kept \n]
close $out

load_design 6_final.odb $sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "views: $::env(DESIGN_NAME)_$corner.lib written, $dropped set_driving_cell commands left out"
