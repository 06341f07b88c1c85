# Hash join engine build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_DIR ?= build/flow

STAGE := flow/run_stage.sh
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/hje_func.sdc constraints/hje_shift.sdc constraints/hje_flow.sdc constraints/hje_grade.tcl
# Stages before placement read no constraints, so only placement keys on them.
STAGE_COMMON := flow/common.tcl flow/run_stage.sh
TIMED_COMMON := $(STAGE_COMMON) $(CONSTRAINTS)

.PHONY: all synth scan floorplan pins pdn global-place detail-place place trial-route \
	check-placed check-floorplan check-demo ci-flow ci clean-flow

all: trial-route check-placed check-floorplan

# Synthesis
synth:
	$(STAGE) 1_synth $(FLOW_DIR)/1_synth.odb $(RTL) flow/config.mk flow/synth.sh flow/synth_report.tcl $(STAGE_COMMON) \
	  -- flow/synth.sh

# Scan flip-flops
# The scan stage keys on the netlist itself, so that a change to the synthesis report alone stops there.
scan: synth
	$(STAGE) 2_1_scan $(FLOW_DIR)/2_1_scan.odb $(FLOW_DIR)/1_synth.v flow/2_1_scan.tcl $(STAGE_COMMON) \
	  -- $(OPENROAD) flow/2_1_scan.tcl

# Floorplan, pins and power grid
floorplan: scan
	$(STAGE) 2_2_floorplan $(FLOW_DIR)/2_2_floorplan.odb $(FLOW_DIR)/2_1_scan.key flow/2_2_floorplan.tcl $(STAGE_COMMON) \
	  -- $(OPENROAD) flow/2_2_floorplan.tcl

pins: floorplan
	$(STAGE) 2_3_pins $(FLOW_DIR)/2_3_pins.odb $(FLOW_DIR)/2_2_floorplan.key flow/2_3_pins.tcl $(STAGE_COMMON) \
	  -- $(OPENROAD) flow/2_3_pins.tcl

pdn: pins
	$(STAGE) 2_4_pdn $(FLOW_DIR)/2_4_pdn.odb $(FLOW_DIR)/2_3_pins.key flow/2_4_pdn.tcl $(STAGE_COMMON) \
	  -- $(OPENROAD) flow/2_4_pdn.tcl

# Placement
global-place: pdn
	$(STAGE) 3_1_global_place $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/2_4_pdn.key flow/3_1_global_place.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_1_global_place.tcl

detail-place: global-place
	$(STAGE) 3_2_detail_place $(FLOW_DIR)/3_2_detail_place.odb $(FLOW_DIR)/3_1_global_place.key flow/3_2_detail_place.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_2_detail_place.tcl

place: detail-place

trial-route: detail-place
	$(STAGE) 3_3_trial_route $(FLOW_DIR)/3_3_trial_route.odb $(FLOW_DIR)/3_2_detail_place.key flow/3_3_trial_route.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_3_trial_route.tcl

# Checks of the placed design
# CHECK_STAGE names the database; CI checks the global placement.
CHECK_STAGE ?= 3_2_detail_place
check-placed: $(if $(filter 3_1_global_place,$(CHECK_STAGE)),global-place,detail-place)
	for sdc in constraints/hje_func.sdc constraints/hje_shift.sdc; do \
	  CHECK_ODB=$(FLOW_DIR)/$(CHECK_STAGE).odb CHECK_SDC=$$sdc CHECK_LEGAL=$(if $(filter 3_1_global_place,$(CHECK_STAGE)),0,1) \
	    $(OPENROAD) flow/check_placed.tcl; \
	done

check-floorplan: $(if $(filter 3_1_global_place,$(CHECK_STAGE)),global-place,detail-place)
	CHECK_ODB=$(FLOW_DIR)/$(CHECK_STAGE).odb CHECK_LEGAL=$(if $(filter 3_1_global_place,$(CHECK_STAGE)),0,1) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Show that each check fails on a bad input
check-demo: detail-place
	flow/check_demo.sh $(FLOW_DIR)/3_2_detail_place.odb

# Flow for continuous integration
ci-flow:
	$(MAKE) CHECK_STAGE=3_1_global_place check-placed check-floorplan

# Test command of continuous integration
# Each sign-off run gets its own folder, because a run empties the folder that it writes.
ci: ci-flow
	bash tests/run_bench.sh
	bash tests/reset_x/run.sh
	signoff run signoff/hje.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/function
	signoff run signoff/hje.toml -j 8 --early $(FLOW_DIR)/3_1_global_place.odb --out build/ci/early

clean-flow:
	rm -rf $(FLOW_DIR)
