# Timing ECO on the routed database, then fill cells
# Reads 5_2_route.odb with the parasitics extracted from it, and repairs the setup and hold
# misses that are left with the constraints as sign-off reads them. Cells that were there before
# stay where they are, and only the nets whose pins changed or moved are routed again. Fill cells
# follow, and 5_route.odb is written for the finish. Where nothing misses, the database passes
# through with fill cells only.

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]

# Constraints with the built tree, read again as in the clock tree stage
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Parasitics of the routed wires, extracted in a session of their own (eco_extract.tcl)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $eco_dir/eco_extract.tcl >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/5_3_eco.spef

proc eco_report {label} {
  # The timer gives seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
  return [list $setup $hold]
}

lassign [eco_report "routed, extracted"] setup hold

if {$setup >= 0 && $hold >= 0} {
  puts "eco: no setup or hold miss, nothing to repair"
} else {
  # Cells and places before the repair, to find the nets that need new wires
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # The repair estimates the nets that it makes or changes along global routes of this session,
  # and the router follows its changes; every other net keeps the extracted parasitics, which
  # are read again over the estimate.
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  read_spef $::env(RESULTS_DIR)/5_3_eco.spef
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on new, resized or moved cells lose their wires and are routed again
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $changed cells new, resized or moved; wires of $rerouted nets removed"
  global_route -end_incremental
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "eco: $unwired nets to route"

  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the ECO"
  }
  # Slack after the ECO is read in the final report, from a new extraction
}

# Fill cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
