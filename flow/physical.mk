PHYSICAL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Floorplan
# The outline is fixed at RTL freeze. core_size.tcl computed it from the frozen netlist at 54%
# starting utilization (15,335.1 um2 of cells with scan flops and 27,095.8 um2 of macros, a core
# of 280.368 x 280.800 um at 53.9%), and now only prints it. Without DIE_AREA and CORE_AREA it
# computes the outline again from CORE_START_UTILIZATION.
export CORE_START_UTILIZATION = 54
export DIE_MARGIN = 2.16
export CORE_AREA = 2.160 2.160 282.528 282.960
export DIE_AREA = 0.000 0.000 284.688 285.120
export PRE_FLOORPLAN_TCL = $(PHYSICAL_DIR)core_size.tcl

# SRAM band
# Bank and half of each SRAM from its instance name, and the halves' names (lo, then hi)
export BANK_SRAM_REGEXP = u_bank([0-3])[./].*gen_macro[^0-9]*([01])[^0-9]
export SRAM_HALVES = 0 1
export BANK_CHANNEL_WIDTH = 19
export BANK_BACK_GAP = 1
export WEST_COLUMN_WIDTH = 10
export MIN_COLUMN_WIDTH = 14
export MACRO_PLACEMENT_TCL = $(PHYSICAL_DIR)macro_place.tcl

# Keep-outs around the SRAMs: backs, ends and the pin edge
export MACRO_BACK_HALO = 1
export MACRO_END_HALO = 1
export MACRO_PIN_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_BACK_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_END_HALO)
export TAPCELL_TCL = $(PHYSICAL_DIR)tapcell.tcl

# Pins
export IO_CONSTRAINTS = $(PHYSICAL_DIR)pin_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = $(PHYSICAL_DIR)pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PHYSICAL_DIR)regions.tcl
export PRE_RESIZE_TCL = $(PHYSICAL_DIR)release_regions.tcl
export POST_RESIZE_TCL = $(PHYSICAL_DIR)place_repair.tcl
# Regions are filled to 60%, so the target density sits just above that
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement stays off. Its repair_design pass made no progress in 7 minutes on
# the full netlist (run 2), against 3 minutes for the whole of wirelength-driven placement.
export GPL_TIMING_DRIVEN = 0
