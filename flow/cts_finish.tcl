# Clock tree completion for clk, after cts_prepare.tcl in the same session

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own on the nearest branch net, so that its clock pin
# sits as many stages down as the registers and its leaf is loaded like theirs.
set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach branch $::clock_branches {
    lassign [[$branch findITerm Y] getAvgXY] found branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $branch
      set nearest_distance $distance
    }
  }
  set leaf [add_clock_cell clk_leaf_[incr ::clock_leaves] $leaf_master \
    [[$nearest findITerm Y] getNet] [list $iterm]]
  puts [format "cts_finish: %s on %s, %.1f um from %s" [$iterm getName] [$leaf getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] [$nearest getName]]
}
detailed_placement

# Constraints with the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now, so the
# clocks are propagated and the tree estimated before the constraints are read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Timing repair
if {$::env(CLOCK_REPAIR_TIMING)} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}

# Trunk rule on every net from the clk port down to the leaf buffers
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[register_clock [$iterm getMTerm]]} {
      set leaf 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "cts_finish: trunk rule on $trunk nets"

global_connect
