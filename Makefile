# Tours-DDU build and checks

# Kit and flow locations of this machine, unless the environment gives them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8
CI_OUT := build/ci

LANE_PLACED_DEF := $(call layout_results,ddu_lane)/3_3_place_gp.def

.PHONY: help ci model-test cases function-lane function-top early-lane early-top flow-ci

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make model-test      the reference model's own tests"
	@echo "make cases           regenerate tests/cases from the model"
	@echo "make function-lane   sign-off lock, design, testbench, coverage and mutant checks of the lane"
	@echo "make function-top    the same for the top"
	@echo "make place-lane      synthesis, floorplan and global placement of the lane"
	@echo "make place-top       the same for the top, with the lane's abstract"
	@echo "make early-lane      constraints on the placed lane"
	@echo "make early-top       constraints on the top's synthesized netlist"
	@echo "make equiv-lane      equivalence of the placed lane with its RTL"
	@echo "make check-floorplan-lane  floorplan and scan targets of the placed lane"
	@echo "make final-lane      the lane through clock tree, routing and fill to GDS"
	@echo "make final-top       the top through its clock trunk, trees, routing and fill to GDS"
	@echo "make views           the hand-off views of both levels in build/views, after each level's sign-off run"
	@echo "make views-selftest  the view checks on broken copies of the lane's views"
	@echo "make signoff         both levels to GDS and views, the sign-off command on each, and own checks"
	@echo "make signoff-top-extra-rules  the top's DRC with the kit's extra rules (about two hours, after make signoff-lane)"
	@echo "make check-scan-top  the scan chains of both final layouts, port to port, with their lockup latches"
	@echo "make antenna-diodes  the top's antenna diodes with their nets, drivers, receivers and layer runs"
	@echo "make doc-images      the routed pictures in doc/images"
	@echo "make doc-pins        the top's pin table in doc/pins_tours_ddu.rst, from the hand-off LEF"
	@echo "make cell-breakdown  standard-cell area and workload power of each level by unit and by class"

# Reference model
model-test:
	@echo "model: running the model's tests"
	$(PYTHON) -m unittest -v model/test_ddu_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Function checks of each level, each in a folder of its own
function-lane:
	$(SIGNOFF) run signoff/ddu_lane.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function/ddu_lane

function-top:
	$(SIGNOFF) run signoff/tours_ddu.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function/tours_ddu

# Constraints before routing
early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/ddu_lane.toml -j $(JOBS) --early $(LANE_PLACED_DEF) --out $(CI_OUT)/early/ddu_lane

early-top: $(TOP_NETLIST) $(LANE_ABSTRACT)/ddu_lane.lef
	$(SIGNOFF) run signoff/tours_ddu.toml -j $(JOBS) --early $(TOP_NETLIST) --out $(CI_OUT)/early/tours_ddu

# The lane's flow through global placement, its equivalence with the RTL and its floorplan targets
flow-ci: place-lane equiv-lane equiv-lane-selftest check-floorplan-lane check-floorplan-selftest

ci: model-test function-lane function-top flow-ci early-lane early-top
	@echo "ci: every check passed"

# Full sign-off: both levels from the RTL to GDS, the sign-off command on each level in full, then the
# hand-off views, which take sign-off's parasitics, and the project's own checks and their selftests.
# The top's run needs the lane's.
SIGNOFF_OUT := build/signoff
OWN_CHECKS := flat-timing clock-report check-gated-share check-topmetal2 hold-cells check-utilization \
    scan-sim-final-lane scan-sim-final-top xcheck xcheck-final-lane xcheck-final-top check-pin-antenna \
    cell-breakdown clock-slew clock-wire-model check-scan-top
OWN_SELFTESTS := flat-timing-selftest clock-report-selftest check-gated-share-selftest check-topmetal2-selftest \
    hold-cells-selftest scan-sim-final-lane-selftest scan-sim-final-top-selftest xcheck-selftest \
    xcheck-final-lane-selftest xcheck-final-top-selftest check-pin-antenna-selftest cell-breakdown-selftest \
    clock-slew-selftest clock-wire-model-selftest check-scan-selftest

.PHONY: signoff signoff-lane signoff-top own-checks own-selftests
signoff: signoff-lane signoff-top
	$(MAKE) --no-print-directory views own-checks own-selftests VIEW_SIGNOFF=$(CURDIR)/$(SIGNOFF_OUT)
	@echo "signoff: both levels and the project's own checks ran; see $(SIGNOFF_OUT)/*/report.json"

# Give SIGNOFF_RECORD=--record to write the runs' figures into runs/signoff.csv
SIGNOFF_RECORD ?=

signoff-lane: $(LANE_FINAL) $(LANE_ABSTRACT)/ddu_lane.lef
	$(SIGNOFF) run signoff/ddu_lane.toml -j $(JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/ddu_lane

signoff-top: $(TOP_FINAL) signoff-lane
	$(SIGNOFF) run signoff/tours_ddu.toml -j $(JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tours_ddu

# The top's DRC with the kit's extra rules, which the full run leaves out at this size, from a copy of
# the top's configuration with only that setting changed. The lanes' own full runs check them with the
# extra rules; the top's run takes each lane as a black box only where the lane's last full run passed
# on the lane layout built now, and otherwise streams the four lanes in and runs every rule over them
# flat (release 1.2 and 1.3, started while the lane's run had emptied its folder: over three hours).
# So it starts only after make signoff-lane has passed, and never beside a run of the lane.
TOP_EXTRA_RULES_CONFIG := build/signoff-config/tours_ddu.toml

.PHONY: signoff-top-extra-rules
signoff-top-extra-rules: $(TOP_FINAL)
	$(PYTHON) flow/scripts/lane_run_passed.py $(SIGNOFF_OUT)/ddu_lane/report.json \
	    build/flow/ddu_lane/results/ihp-sg13g2/ddu_lane/base/6_final.gds
	mkdir -p $(dir $(TOP_EXTRA_RULES_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/tours_ddu.toml > $(TOP_EXTRA_RULES_CONFIG)
	grep -q '^extra_rules = true$$' $(TOP_EXTRA_RULES_CONFIG)
	$(SIGNOFF) run $(TOP_EXTRA_RULES_CONFIG) -j $(JOBS) --only drc --out $(SIGNOFF_OUT)/tours_ddu_extra_rules

own-checks: views-lane views-top
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-selftests: views-lane views-top
	$(MAKE) --no-print-directory -k $(OWN_SELFTESTS)
