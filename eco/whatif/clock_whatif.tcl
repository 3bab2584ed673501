# Clock what-if on the frozen design's final database at SS, without routing
# Inputs: WHATIF_DB, WHATIF_SPEF (its extraction), WHATIF_EDITS (optional), WHATIF_OUT,
# AUTOMOTIVE_SETUP. Run from the project's root with OpenROAD.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $::env(AUTOMOTIVE_SETUP)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(WHATIF_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Edits
# An edit file renames every net whose pins it changes (whatif_renew), so that the extraction,
# read after an estimate of every net, stands only for the nets left alone. The edited clock
# nets get 0.018 kohm/um, which put run 35's four top trunk nets 9.5 ps late at the latest sink
# against their extraction.
source [file join [file dirname [info script]] edits.tcl]
if {[info exists ::env(WHATIF_EDITS)] && $::env(WHATIF_EDITS) ne ""} {
  source $::env(WHATIF_EDITS)
}
source $platform/setRC.tcl
set_wire_rc -clock -resistance 0.018 -capacitance 0.17
estimate_parasitics -placement
read_spef $::env(WHATIF_SPEF)

# Tree table
set out [open $::env(WHATIF_OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_* $name] && ![string match *gate.gate $name]} {
    continue
  }
  set gate [string match ICG* [[$inst getMaster] getName]]
  set input [expr {$gate ? "CLK" : "A"}]
  set output [expr {$gate ? "GCLK" : "Y"}]
  set early 0.0
  set late 0.0
  if {[string match clk_leaf_* $name]} {
    set early 1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        set late [expr {max($late, $arrival)}]
        set early [expr {min($early, $arrival)}]
      }
    }
  }
  set driver -
  foreach iterm [[[$inst findITerm $input] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s in %.1f slew %.1f sinks %.1f %.1f drv %s out %.1f at %.1f %.1f" $name \
    [[$inst getMaster] getName] [get_property [get_pins $name/$input] arrival_max_rise] \
    [get_property [get_pins $name/$input] slew_max_rise] $early $late $driver \
    [get_property [get_pins $name/$output] arrival_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out

# Setup in func
set summary [open $::env(WHATIF_OUT).setup w]
puts $summary [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary "endpoints [sta::endpoint_violation_count max]"
close $summary
