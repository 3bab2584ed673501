# Apurimac-L2 functional mode, in ps and fF

# automotive setup
if {[info exists ::env(AUTOMOTIVE_SETUP)]} {
    source $::env(AUTOMOTIVE_SETUP)
} else {
    source build/setup/automotive.tcl
}

# The flow loads both corners in one session, so it takes the slow corner's derates for both.
# That only adds pessimism at the fast corner.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    # The flow leaves scan_en free so that hold repair sees the shift paths too. The enable itself
    # is static while clocks run, and sign-off holds it in each mode, so its own paths are not timed.
    set_false_path -from [get_ports scan_en]
} else {
    # Shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# transition limits
set_max_transition $::automotive::max_transition(data) [current_design]
set_max_transition -clock_path $::automotive::max_transition(clock) [all_clocks]

# derates
set derate $::automotive::derate($corner_role)
set_timing_derate -early -cell_delay [dict get $derate early]
set_timing_derate -early -net_delay [dict get $derate early]
set_timing_derate -late -cell_delay [dict get $derate late]
set_timing_derate -late -net_delay [dict get $derate late]

# A macro with only a typical view gets a wider derate of its own
foreach macro $::automotive::typical_only_macros {
    set derate $::automotive::macro_derate($macro,$corner_role)
    set_timing_derate -early -cell_delay [dict get $derate early] [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay [dict get $derate late] [get_lib_cells */$macro]
}

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$clk_outside -max 500 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 500 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# fabric port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 600 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 600 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# scan pins, 20% of the period of their chain's clock
set clk_scan [expr {0.2 * [get_property [get_clocks clk] period]}]
set pclk_scan [expr {0.2 * [get_property [get_clocks pclk] period]}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $clk_scan $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$clk_outside -max $clk_scan [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max $pclk_scan -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# resets
# rst_n and presetn are asynchronous at the pins and feed only the first stage of their own two-flop
# synchronizers. The zero input delay only gives the timer a launch edge. The bound of one clk period
# keeps the wire short, and hold is left to the synchronizer.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1111
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossing
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries
# data that the four-phase handshake holds stable, so hold is cut and setup is bounded to one clk
# period, which keeps the held data settled before the synchronized request or acknowledge is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
