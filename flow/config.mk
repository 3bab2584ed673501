# Apurimac-L2 on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = apurimac_l2
export DESIGN_NICKNAME = apurimac_l2

# RTL, packages first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export PENDING_ENTRIES ?= 4
export VERILOG_TOP_PARAMS = PENDING_ENTRIES $(PENDING_ENTRIES)

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# Constraints, and the automotive setup that they source. The flow unsets SDC_FILE after synthesis,
# so the SDC is read again after the clock tree from CONSTRAINTS_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export AUTOMOTIVE_SETUP = $(PROJECT_ROOT)/build/setup/automotive.tcl

$(AUTOMOTIVE_SETUP): $(PROJECT_ROOT)/flow/derive_setup.py
	cd $(PROJECT_ROOT) && python3 flow/derive_setup.py --out $(dir $@)

yosys-dependencies: $(AUTOMOTIVE_SETUP)

# Hold repair must see the shift paths, so the flow leaves scan_en free and sign-off holds it per mode
export SCAN_ENABLE_FREE = 1

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform assigns this list after us, hence override.
# SDFH and ICG cells stay usable, so that repair can size scan flops and the RTL's own clock gates, but
# not as RVT, which repair would otherwise pick for flops that the stage budget takes as LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFH*_ASAP7_75t_R

# Synthesis maps to LVT alone, so that only repair brings in SLVT, whose share the specification caps at 25%
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
  override DONT_USE_CELLS += *_ASAP7_75t_R *_ASAP7_75t_SL
endif

# Floorplan, pins, macros, power grid and placement
include $(PROJECT_ROOT)/flow/physical.mk

# Clock tree
include $(PROJECT_ROOT)/flow/clock.mk

# Routing and the ECO after it
include $(PROJECT_ROOT)/flow/route.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
