# Hash join engine build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_DIR ?= build/flow

STAGE := flow/run_stage.sh
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/hje_func.sdc constraints/hje_shift.sdc constraints/hje_flow.sdc constraints/hje_grade.tcl
# The flow reads hje_flow.sdc, which sources hje_func.sdc and the grade, and never the shift constraints, so a
# change to those alone leaves the flow's databases as they are.
FLOW_CONSTRAINTS := constraints/hje_func.sdc constraints/hje_flow.sdc constraints/hje_grade.tcl
# Stages before placement read no constraints, so only placement keys on them.
STAGE_COMMON := flow/common.tcl flow/run_stage.sh
TIMED_COMMON := $(STAGE_COMMON) $(FLOW_CONSTRAINTS)

.PHONY: all synth scan floorplan pins pdn global-place detail-place place trial-route \
	scan-chains clock-tree cts global-route detail-route eco fill gds layout views chip-grade signoff \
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
	$(STAGE) 3_1_global_place $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/2_4_pdn.key flow/3_1_global_place.tcl flow/ring_place.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_1_global_place.tcl

detail-place: global-place
	$(STAGE) 3_2_detail_place $(FLOW_DIR)/3_2_detail_place.odb $(FLOW_DIR)/3_1_global_place.key flow/3_2_detail_place.tcl flow/gate_split.tcl \
	  $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_2_detail_place.tcl

place: detail-place

trial-route: detail-place
	$(STAGE) 3_3_trial_route $(FLOW_DIR)/3_3_trial_route.odb $(FLOW_DIR)/3_2_detail_place.key flow/3_3_trial_route.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/3_3_trial_route.tcl

# Scan chains and clock trees
scan-chains: detail-place
	$(STAGE) 4_1_scan_chains $(FLOW_DIR)/4_1_scan_chains.odb $(FLOW_DIR)/3_2_detail_place.key flow/4_1_scan_chains.tcl $(STAGE_COMMON) \
	  -- $(OPENROAD) flow/4_1_scan_chains.tcl

clock-tree: scan-chains
	$(STAGE) 4_2_cts $(FLOW_DIR)/4_2_cts.odb $(FLOW_DIR)/4_1_scan_chains.key flow/4_2_cts.tcl flow/clock_balance.tcl \
	  flow/clock_outliers.tcl flow/clock_leaves.tcl \
	  $(TIMED_COMMON) -- $(OPENROAD) flow/4_2_cts.tcl

cts: clock-tree
	$(STAGE) 4_3_cts_repair $(FLOW_DIR)/4_3_cts_repair.odb $(FLOW_DIR)/4_2_cts.key flow/4_3_cts_repair.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/4_3_cts_repair.tcl

# Routing, fill and GDS
global-route: cts
	$(STAGE) 5_1_route_balance $(FLOW_DIR)/5_1_route_balance.odb $(FLOW_DIR)/4_3_cts_repair.key flow/5_1_route_balance.tcl \
	  flow/route_overflow.tcl flow/clock_balance.tcl flow/clock_rebalance.tcl flow/slew_sizing.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/5_1_route_balance.tcl
	$(STAGE) 5_1_global_route $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/5_1_route_balance.key flow/5_1_global_route.tcl \
	  flow/route_overflow.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/5_1_global_route.tcl

# The wire ECO (flow/5_2_route_eco.py) moves the wires of the nets that the route's report lists in a short, by
# its table, and checks the box around them with the router's rule check.
detail-route: global-route
	$(STAGE) 5_2_detail_route $(FLOW_DIR)/5_2_detail_route.odb $(FLOW_DIR)/5_1_global_route.key flow/5_2_detail_route.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/5_2_detail_route.tcl
	$(STAGE) 5_2_route_eco $(FLOW_DIR)/5_2_route_eco.odb $(FLOW_DIR)/5_2_detail_route.key flow/5_2_route_eco.sh \
	  flow/5_2_route_eco.py flow/5_2_route_check.tcl flow/route_drc_compare.py $(STAGE_COMMON) \
	  -- flow/5_2_route_eco.sh

# Repair on the routed design, on the path to the GDS
# Threshold voltage swaps only, so that every wire stays as routed (flow/5_3_eco.tcl says why).
# The extraction has a session of its own (flow/5_3_extract.tcl says why).
eco: detail-route
	$(STAGE) 5_3_extract $(FLOW_DIR)/5_3_eco_before.spef $(FLOW_DIR)/5_2_route_eco.key flow/5_3_extract.tcl \
	  $(TIMED_COMMON) -- $(OPENROAD) flow/5_3_extract.tcl
	$(STAGE) 5_3_eco $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_extract.key flow/5_3_eco.tcl flow/vt_swap.tcl \
	  $(TIMED_COMMON) -- $(OPENROAD) flow/5_3_eco.tcl

fill: eco
	$(STAGE) 6_final $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/5_3_eco.key flow/5_3_fill.tcl $(TIMED_COMMON) \
	  -- $(OPENROAD) flow/5_3_fill.tcl

gds: fill
	$(STAGE) 6_gds $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.key flow/6_gds.sh flow/config.mk $(STAGE_COMMON) \
	  -- flow/6_gds.sh

layout: gds

# Hand-off views
views: gds
	flow/views.sh

# Chip-level grade on the block's models
chip-grade: views
	bash tests/chip_grade/run.sh build/views
	bash tests/chip_grade/bad_inputs.sh build/views

# Sign-off of the routed block
# The views are built first, since sign-off compares the committed abstract, timing models and pin map with
# them. The views, the command, the project's own target scripts and the scan shift simulation all run, and
# the target fails at the end if any of them failed. SIGNOFF_ARGS adds options to the command, such as --record.
# The target scripts and the scan shift simulation read only the database and its netlist, so they run beside
# the command; their logs are printed when it ends.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	mkdir -p build/signoff; \
	bash scripts/targets/run_all.sh $(FLOW_DIR)/6_final.odb > build/signoff/run_all.log 2>&1 & targets=$$!; \
	bash tests/scan_shift/run.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/scan_chains.txt > build/signoff/scan_shift.log 2>&1 & shift=$$!; \
	signoff run signoff/hje.toml -D flow=$(FLOW_DIR) -j 8 --out build/signoff/hje $(SIGNOFF_ARGS) || status=1; \
	wait $$targets || status=1; cat build/signoff/run_all.log; \
	wait $$shift || status=1; cat build/signoff/scan_shift.log; \
	exit $$status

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
# Each sign-off run gets its own folder, because a run empties the folder that it writes. The function groups,
# which read only the RTL, the bench and the model, run beside the flow to global placement, and the target
# fails if either fails. The twelve four-lane bench runs are made once, by the bench group, and the script
# makes the two three-lane runs.
ci:
	mkdir -p build/ci
	signoff run signoff/hje.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function \
	  > build/ci/function.log 2>&1 & function_pid=$$!; \
	status=0; \
	$(MAKE) ci-flow || status=1; \
	BENCH_THREE_LANES_ONLY=1 BENCH_OUT=build/ci/bench bash tests/run_bench.sh || status=1; \
	bash tests/reset_x/run.sh || status=1; \
	bash tests/vt_swap_bad/run.sh || status=1; \
	bash tests/route_eco_bad/run.sh || status=1; \
	wait $$function_pid || status=1; \
	cat build/ci/function.log; \
	exit $$status
	signoff run signoff/hje.toml -j 8 --early $(FLOW_DIR)/3_1_global_place.odb --out build/ci/early

clean-flow:
	rm -rf $(FLOW_DIR)
