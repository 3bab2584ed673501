ROUTE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Global routing
# The hook states the routing layers again, clock trunk included, ahead of the router, so that
# the route does not rest on what earlier stages left in the database.
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)route_layers.tcl
# ROUTE_RESISTANCE_AWARE = 1 adds -resistance_aware to both global routes of the stage: each
# layer's resistance then weighs in the layer assignment, so long nets move up to M6 and M7. It
# took the first global route from -129.2 to -33.4 ps at SS on run 30's clock tree (run 31), but
# the extraction after the detailed route read -80.4 ps against run 30's -84.6 (run 32), so the
# gain stays in the estimate, and it is off.
ROUTE_RESISTANCE_AWARE ?= 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 \
  $(if $(filter 1,$(ROUTE_RESISTANCE_AWARE)),-resistance_aware) -verbose

# Repair on global routes, then a full route again (route_repair.tcl) in place of the stock
# repair, whose incremental route ended in congestion in run 13
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)route_repair.tcl
export GRT_REPAIR_ITERATIONS = 500
# Percent below the transition limits that the design repair on global routes aims for
export GRT_SLEW_MARGIN = 20

# The kit's technology LEF has no antenna rules, so the router's antenna passes find nothing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Timing ECO on the routed database (flow/eco.tcl): repair margins in ps against extracted
# parasitics, with the same derates and budgets as sign-off. On run 18 the ECO's timer read
# hold 3.5 ps worse than sign-off (-25.7 against -22.2 ps at FF), and a 10 ps hold margin took
# 4,128 endpoints, most of them SRAM write data pins, against sign-off's 377 misses.
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 3
