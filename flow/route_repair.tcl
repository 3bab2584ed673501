# Timing repair on global routes, with the whole design routed again after it
# The stock step repairs and then routes only the changed nets again. In run 13 that
# incremental route ended in congestion (GRT-0116) after about 1,400 new and resized cells,
# where the full route before it had no overflow, and the stage was lost. The repair runs here
# instead (SKIP_INCREMENTAL_REPAIR = 1), and a full route follows it.

# The setup repair gets GRT_REPAIR_ITERATIONS as its iteration bound. In run 19, at three threads,
# it stalled near -32 ps from iteration 269 past iteration 1,000, at about 4 s each. In run 20,
# at ten threads, its table went on past the bound to iteration 1,416, and its last pass took the
# worst slack to -1.2 ps within 24 minutes. The hold repair is a step of its own.

# The design repair aims GRT_SLEW_MARGIN percent below the transition limits. On run 18 the
# extracted wires read 4,268 pins over the 100 ps data limit at SS after this repair had run
# without a margin. The margin is given here and not as SLEW_MARGIN, which the placement
# stage's repair would read too.

# The design repair runs again after the setup repair. On run 30's stage result (after the full
# route again) the estimate read 203 transition misses over the 100 ps data limit, the worst
# 269 ps at wire11880/A behind the setup repair's rebuffer31067, and sign-off read 247 at SS.
# The setup repair's moves (buffer removal, rebuffering, sizing) came after the design repair
# and are not held to the limits with its margin. The steps between were not measured apart.
estimate_parasitics -global_routing
log_cmd repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing_helper -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS)
log_cmd repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing_helper -hold
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "route_repair: [sta::max_slew_violation_count] transition misses at the estimate after the route"
write_guides $::env(RESULTS_DIR)/route.guide
