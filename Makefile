# Apurimac-L2 build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PENDING_ENTRIES ?= 4
export PENDING_ENTRIES

CONFIG := $(CURDIR)/flow/config.mk
WORK := build/flow
RESULTS := $(WORK)/results/asap7/apurimac_l2/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)
STAGE := python3 flow/stage.py

RTL := rtl/*.sv
FLOW_INPUTS := flow/*.mk flow/*.tcl flow/*.py constraints/*.sdc
SIGNOFF := signoff/apurimac_l2.toml

.PHONY: all setup synth floorplan place global_place cts route finish views signoff test ci model clean

all: finish

# Automotive setup from the installed kit
setup:
	$(STAGE) setup --inputs flow/derive_setup.py --outputs build/setup/automotive.tcl -- \
	  python3 flow/derive_setup.py --out build/setup

# Flow stages, each redone only when its inputs change
synth: setup
	$(STAGE) synth --after setup --inputs $(RTL) flow/config.mk flow/derive_setup.py constraints/*.sdc --settings PENDING_ENTRIES \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- \
	  $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place --after floorplan --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/3_place.odb -- \
	  $(ORFS) do-place

# Global placement only, for CI
global_place: floorplan
	$(STAGE) global_place --after floorplan --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cts: place
	$(STAGE) cts --after place --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/4_cts.odb -- \
	  $(ORFS) do-cts

route: cts
	$(STAGE) route --after cts --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/5_route.odb -- \
	  $(ORFS) do-route

finish: route
	$(STAGE) finish --after route --inputs $(FLOW_INPUTS) --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- \
	  $(ORFS) do-finish do-gds

# Hand-off views from the final database
views: finish
	mkdir -p build/views
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc build/views/
	$(ORFS) do-generate_abstract
	cp $(RESULTS)/apurimac_l2.lef $(RESULTS)/apurimac_l2.lib build/views/

# Full sign-off from a clean checkout, with the project's own checks
signoff: finish
	signoff run $(SIGNOFF) -j $(NUM_CORES) 2>&1 | tee build/signoff.log
	bash tests/four_state_reset.sh
	python3 tests/check_floorplan.py $(RESULTS)/6_final.odb
	bash tests/scan_shift.sh --odb $(RESULTS)/6_final.odb
	python3 tests/check_electrical.py $(RESULTS)/6_final.odb
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_STAGE=routed openroad -no_splash -exit tests/check_clock.tcl

# Protocol models, outside CI
include model/murphi/model.mk

# Checks that every landing runs
test ci:
	bash tests/ci.sh

clean:
	rm -rf build/flow build/stamps build/setup
