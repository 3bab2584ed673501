# Setup repair on the final global routes, ahead of the detailed route (the route stage's
# PRE_DETAIL_ROUTE_TCL, set by the Makefile's route target)
#
# The repair on global routes (flow/route_repair.tcl) works on the stage's first route, and the
# full route after it moves the slack again: on run 30 the worst setup slack at the estimate went
# from -55.3 to -46.1 ps, on run 32 (resistance-aware routes) from -25.0 to -75.8 ps, on the same
# band-crossing path from bank 0 to the response crossbar. This repair works on the routes that
# the detailed router follows. It only resizes cells and swaps threshold voltages and pins, so
# that no net is added or removed and every guide stands; the cells that were there before are
# locked during legalization, so that only resized cells can move. It aims at the ECO's setup
# margin (ECO_SETUP_MARGIN, 10 ps), since the extraction after the detailed route reads worse
# than this estimate (run 30: -84.6 against -46.1 ps).

estimate_parasitics -global_routing
puts [format "route_resize: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps before the repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[sta::worst_slack_cmd max] < 0} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -global_routing
  puts [format "route_resize: %d cells resized; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps after the repair" \
    $resized [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
