PHYSICAL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Floorplan
# Until RTL freeze the outline comes from the synthesized netlist (core_size.tcl). Setting
# DIE_AREA and CORE_AREA here fixes it.
export CORE_START_UTILIZATION = 54
export DIE_MARGIN = 2.16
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
