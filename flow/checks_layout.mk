# Layout checks of the project's own

ifndef scan_lane
$(error flow/checks_layout.mk needs the scan macros of tools/sim.mk, so include it after that file)
endif

# Databases by stage. The checks read them as they stand and never start the flow, because the stages'
# own rules would rebuild a level whenever a source is newer, so build the stage first (make
# final-lane). The top moves to 6_final once it is routed.
CHECKS_DIR := $(FLOW_BUILD)/checks_layout
CHECKS_LANE_STAGE ?= 6_final
CHECKS_TOP_STAGE ?= 6_final
CHECKS_LANE_RESULTS = $(call layout_results,ddu_lane)
CHECKS_TOP_RESULTS = $(call layout_results,tours_ddu)
CHECKS_LANE_DATABASE = $(CHECKS_LANE_RESULTS)/$(CHECKS_LANE_STAGE).odb
CHECKS_TOP_DATABASE = $(CHECKS_TOP_RESULTS)/$(CHECKS_TOP_STAGE).odb
CHECKS_THREADS ?= 2
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Stop with a failure where an input is missing: $(call checks_need,FILES)
checks_need = for file in $(1); do test -f $$file || { echo "FAIL $@: $$file is missing, build its stage first"; exit 1; }; done

# Run a script in the layout tool's session of the top: $(call checks_run,SCRIPT,LOG_STEM)
checks_run = $(call layout_make,tours_ddu) run NUM_CORES=$(CHECKS_THREADS) LOG_DIR=$(CHECKS_DIR)/logs \
    RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# Run a check that must fail, and pass only when its log holds the expected line:
# $(call checks_expect_failure,NAME,COMMAND,LOG,PATTERN)
define checks_expect_failure
	status=0; ( $(2) ) > $(3) 2>&1 || status=$$?; \
	grep -m 5 'FAIL' $(3); \
	if [ $$status -ne 0 ] && grep -q -- '$(4)' $(3); then \
	    echo "$(1): fails as it must"; \
	else \
	    echo "FAIL $(1): not caught (status $$status, log $(3))"; exit 1; \
	fi
endef

# Gated flop share
# The lane's regional gate and the solver's gate. Every other clock gate is a local one.
CHECKS_REGIONAL_GATES = u_gate.u_cell u_solver_gate.u_cell
gated_share = $(call checks_run,flow/scripts/check_gated_share.tcl,$(2)) LANE_DATABASE=$(1) \
    TOP_DATABASE=$(CHECKS_TOP_DATABASE) GATED_SHARE_REGIONAL_GATES='$(CHECKS_REGIONAL_GATES)' \
    GATED_SHARE_UNGATED=$(CHECKS_DIR)/$(2)_ungated.txt

.PHONY: check-gated-share check-gated-share-selftest
check-gated-share: flow/scripts/check_gated_share.tcl
	@$(call checks_need,$(CHECKS_LANE_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_DIR)
	$(call gated_share,$(CHECKS_LANE_DATABASE),gated_share)

# Two faulty lane copies. In the first, one flop right behind the regional gate is clocked from the
# gate's own clock net. The check then runs with the good design's share as its target, and must fail
# on the four flops that this costs over the lanes and list that flop as ungated. In the second, every
# clock gate of the lane is bypassed, and the check must fail at the specification's 90%.
GATED_BAD_DIR := $(CHECKS_DIR)/gated_share_selftest
check-gated-share-selftest: flow/scripts/check_gated_share.tcl tests/layout/bad_gated_share.tcl
	@$(call checks_need,$(CHECKS_LANE_DATABASE) $(CHECKS_TOP_DATABASE))
	rm -rf $(GATED_BAD_DIR)
	mkdir -p $(GATED_BAD_DIR)
	$(call gated_share,$(CHECKS_LANE_DATABASE),selftest_good) GATED_SHARE_MIN=0 > $(GATED_BAD_DIR)/good.log 2>&1
	grep '^gated share: ' $(GATED_BAD_DIR)/good.log
	$(call checks_run,tests/layout/bad_gated_share.tcl,selftest_gated_write) LANE_DATABASE=$(CHECKS_LANE_DATABASE) \
	    BAD_GATED_DIR=$(GATED_BAD_DIR) BAD_GATED_REGIONAL_GATE=$(firstword $(CHECKS_REGIONAL_GATES)) \
	    > $(GATED_BAD_DIR)/write.log 2>&1
	grep '^bad gated share: ' $(GATED_BAD_DIR)/write.log
	@share=$$(sed -n 's/^gated share: pass .*, \([0-9.]*\)%, target .*/\1/p' $(GATED_BAD_DIR)/good.log); \
	victim=$$(sed -n 's/^bad gated share: \([^ ]*\) clocked from .*/\1/p' $(GATED_BAD_DIR)/write.log); \
	test -n "$$share" && test -n "$$victim" || { echo "FAIL gated share selftest: no share or flop found"; exit 1; }; \
	echo "gated share selftest: one flop ungated, target raised to the good design's $$share%"; \
	$(call checks_expect_failure,gated share selftest one_flop_ungated,\
	    $(call gated_share,$(GATED_BAD_DIR)/one_flop_ungated.odb,selftest_one_flop) GATED_SHARE_MIN=$$share,\
	    $(GATED_BAD_DIR)/one_flop_ungated.log,^gated share: FAIL share under target); \
	if grep -q -F -- "$$victim " $(CHECKS_DIR)/selftest_good_ungated.txt \
	    || ! grep -q -F -- "ddu_lane $$victim sg13g2_" $(CHECKS_DIR)/selftest_one_flop_ungated.txt; then \
	    echo "FAIL gated share selftest: $$victim is not listed as ungated in the faulty copy alone"; exit 1; \
	fi; \
	echo "gated share selftest: $$victim is listed as ungated"
	@$(call checks_expect_failure,gated share selftest gates_bypassed,\
	    $(call gated_share,$(GATED_BAD_DIR)/gates_bypassed.odb,selftest_gates_bypassed),\
	    $(GATED_BAD_DIR)/gates_bypassed.log,^gated share: FAIL share under target: .*target 90.0%)
	@echo "PASS gated share selftest: every faulty copy failed"

# TopMetal2 spacing of the top, from its GDS once it is finished and from its DEF before
CHECKS_TOPMETAL2_LAYOUT = $(CHECKS_TOP_RESULTS)/$(CHECKS_TOP_STAGE).$(if $(filter 6_final,$(CHECKS_TOP_STAGE)),gds,def)
CHECKS_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECKS_TOPMETAL2_LEFS = $(CHECKS_PLATFORM_LEF)/sg13g2_tech.lef $(CHECKS_PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(LANE_ABSTRACT)/ddu_lane.lef
topmetal2 = $(CHECKS_PYTHON) flow/scripts/check_topmetal2.py $(1) --top tours_ddu \
    $(if $(filter %.def,$(1)),$(addprefix --lef ,$(CHECKS_TOPMETAL2_LEFS))) --report $(2)

.PHONY: check-topmetal2 check-topmetal2-selftest
check-topmetal2: flow/scripts/check_topmetal2.py
	@$(call checks_need,$(CHECKS_TOPMETAL2_LAYOUT))
	@mkdir -p $(CHECKS_DIR)
	$(call topmetal2,$(CHECKS_TOPMETAL2_LAYOUT),$(CHECKS_DIR)/topmetal2.txt)

# Two copies with lines added beside a 4.8 um strap, in free space. The first has a 6 um line 3 um
# from the strap over 60 um, which must fail on exactly that run. The second has a 4 um line 3 um from
# a strap over 60 um and a 6 um line 3 um from one over 40 um, which the rule allows, so it must show
# the same violations as the layout itself.
TOPMETAL2_BAD_DIR := $(CHECKS_DIR)/topmetal2_selftest
TOPMETAL2_BAD_LAYOUT = $(TOPMETAL2_BAD_DIR)/$(1)$(suffix $(CHECKS_TOPMETAL2_LAYOUT))
check-topmetal2-selftest: flow/scripts/check_topmetal2.py tests/layout/bad_topmetal2.py
	@$(call checks_need,$(CHECKS_TOPMETAL2_LAYOUT))
	rm -rf $(TOPMETAL2_BAD_DIR)
	mkdir -p $(TOPMETAL2_BAD_DIR)
	$(CHECKS_PYTHON) tests/layout/bad_topmetal2.py $(CHECKS_TOPMETAL2_LAYOUT) $(TOPMETAL2_BAD_DIR) --top tours_ddu \
	    $(if $(filter %.def,$(CHECKS_TOPMETAL2_LAYOUT)),$(addprefix --lef ,$(CHECKS_TOPMETAL2_LEFS)))
	@$(call topmetal2,$(CHECKS_TOPMETAL2_LAYOUT),$(TOPMETAL2_BAD_DIR)/layout.txt) \
	    > $(TOPMETAL2_BAD_DIR)/layout.log 2>&1 || true; \
	grep -q '^topmetal2: \(pass\|FAIL [0-9]* runs\)' $(TOPMETAL2_BAD_DIR)/layout.log \
	    || { echo "FAIL topmetal2 selftest: the check did not run on the layout itself"; exit 1; }; \
	grep '^violation' $(TOPMETAL2_BAD_DIR)/layout.txt > $(TOPMETAL2_BAD_DIR)/layout_violations.txt || true; \
	echo "topmetal2 selftest: the layout itself has $$(wc -l < $(TOPMETAL2_BAD_DIR)/layout_violations.txt) violations"
	@$(call checks_expect_failure,topmetal2 selftest fault,\
	    $(call topmetal2,$(call TOPMETAL2_BAD_LAYOUT,fault),$(TOPMETAL2_BAD_DIR)/fault.txt),\
	    $(TOPMETAL2_BAD_DIR)/fault.log,^topmetal2: FAIL); \
	if ! grep -q -x -F -f $(TOPMETAL2_BAD_DIR)/fault_expected.txt $(TOPMETAL2_BAD_DIR)/fault.txt \
	    || [ $$(grep -c '^violation' $(TOPMETAL2_BAD_DIR)/fault.txt) -ne \
	         $$(( $$(wc -l < $(TOPMETAL2_BAD_DIR)/layout_violations.txt) + 1 )) ]; then \
	    echo "FAIL topmetal2 selftest: the fault copy does not show exactly the added violation"; exit 1; \
	fi; \
	echo "topmetal2 selftest: $$(cat $(TOPMETAL2_BAD_DIR)/fault_expected.txt)"
	@$(call topmetal2,$(call TOPMETAL2_BAD_LAYOUT,near_misses),$(TOPMETAL2_BAD_DIR)/near_misses.txt) \
	    > $(TOPMETAL2_BAD_DIR)/near_misses.log 2>&1 || true; \
	grep -q '^topmetal2: \(pass\|FAIL [0-9]* runs\)' $(TOPMETAL2_BAD_DIR)/near_misses.log \
	    || { echo "FAIL topmetal2 selftest: the check did not run on the near misses"; exit 1; }; \
	grep '^violation' $(TOPMETAL2_BAD_DIR)/near_misses.txt | diff $(TOPMETAL2_BAD_DIR)/layout_violations.txt - \
	    || { echo "FAIL topmetal2 selftest: the near misses changed the violations"; exit 1; }; \
	echo "topmetal2 selftest: the near misses add no violation"
	@echo "PASS topmetal2 selftest: the fault failed and the near misses passed"

# Hold repair cells of each level
hold_cells = $(call checks_run,flow/scripts/count_hold_cells.tcl,$(2)) LANE_DATABASE=$(1) \
    TOP_DATABASE=$(CHECKS_TOP_DATABASE)

.PHONY: hold-cells hold-cells-selftest
hold-cells: flow/scripts/count_hold_cells.tcl
	@$(call checks_need,$(CHECKS_LANE_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_DIR)
	$(call hold_cells,$(CHECKS_LANE_DATABASE),hold_cells)

# A lane copy with every repair cell removed, and a database that does not exist, must both fail
HOLD_BAD_DIR := $(CHECKS_DIR)/hold_cells_selftest
hold-cells-selftest: flow/scripts/count_hold_cells.tcl tests/layout/bad_hold_cells.tcl
	@$(call checks_need,$(CHECKS_LANE_DATABASE) $(CHECKS_TOP_DATABASE))
	rm -rf $(HOLD_BAD_DIR)
	mkdir -p $(HOLD_BAD_DIR)
	$(call checks_run,tests/layout/bad_hold_cells.tcl,selftest_hold_write) LANE_DATABASE=$(CHECKS_LANE_DATABASE) \
	    BAD_HOLD_DATABASE=$(HOLD_BAD_DIR)/$(CHECKS_LANE_STAGE).odb > $(HOLD_BAD_DIR)/write.log 2>&1
	grep '^bad hold cells: ' $(HOLD_BAD_DIR)/write.log
	@$(call checks_expect_failure,hold cells selftest repair_removed,\
	    $(call hold_cells,$(HOLD_BAD_DIR)/$(CHECKS_LANE_STAGE).odb,selftest_hold_removed),\
	    $(HOLD_BAD_DIR)/repair_removed.log,^hold cells: FAIL ddu_lane: no hold repair cells)
	@$(call checks_expect_failure,hold cells selftest missing_database,\
	    $(call hold_cells,$(HOLD_BAD_DIR)/missing/$(CHECKS_LANE_STAGE).odb,selftest_hold_missing),\
	    $(HOLD_BAD_DIR)/missing_database.log,^hold cells: FAIL cannot read .*missing/$(CHECKS_LANE_STAGE).odb)
	@echo "PASS hold cells selftest: both faulty inputs failed"

# Scan shift through every chain of the final netlists, with the simulator's macros
CHECKS_LANE_NETLIST = $(CHECKS_LANE_RESULTS)/6_final.v
CHECKS_TOP_NETLIST = $(CHECKS_TOP_RESULTS)/6_final.v

# Scan chains of both final layouts (specification, Scan): every chain traced port to port with its flops
# and lockup latches counted, no chain over 1,150 flops, all 16 of the block within 2% of the longest.
# The lane's check writes its chains' lengths, which the top's check counts where a chain passes a lane.
SCAN_CHAIN_LIMIT := 1150
SCAN_CHAIN_SPREAD_PCT := 2
SCAN_LANE_CHAINS := $(CHECKS_DIR)/scan_chains_lane.txt
scan_check = CHECK_DATABASE=$(1) SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) SCAN_CHAIN_SPREAD_PCT=$(SCAN_CHAIN_SPREAD_PCT)
scan_check_lane = $(call layout_make,ddu_lane) run NUM_CORES=$(CHECKS_THREADS) LOG_DIR=$(CHECKS_DIR)/logs \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/check_scan.tcl RUN_LOG_NAME_STEM=$(2) $(call scan_check,$(1)) \
    SCAN_CHAIN_COUNT=3 CHECK_CHAIN_FILE=$(SCAN_LANE_CHAINS)
scan_check_top = $(call checks_run,flow/scripts/check_scan.tcl,$(2)) $(call scan_check,$(1)) SCAN_CHAIN_COUNT=16 \
    CHECK_CHAIN_FILE=$(CHECKS_DIR)/$(2)_chains.txt SCAN_PARTITION_CHECKED=$(SCAN_LANE_CHAINS)

.PHONY: check-scan-lane check-scan-top check-scan-selftest
check-scan-lane: flow/scripts/check_scan.tcl flow/scripts/scan_trace.tcl
	@$(call checks_need,$(CHECKS_LANE_DATABASE))
	@mkdir -p $(CHECKS_DIR)
	$(call scan_check_lane,$(CHECKS_LANE_DATABASE),scan_check_lane)

check-scan-top: check-scan-lane
	@$(call checks_need,$(CHECKS_TOP_DATABASE))
	$(call scan_check_top,$(CHECKS_TOP_DATABASE),scan_check_top)

# Three faults that the top's check must catch: a lane's lockup latch bypassed in a copy of the top, a
# limit of 1,000 flops a chain, and the lane's chain lengths missing
SCAN_CHECK_BAD_DIR := $(CHECKS_DIR)/scan_check_selftest
check-scan-selftest: check-scan-lane tests/layout/bad_scan.tcl
	@$(call checks_need,$(CHECKS_TOP_DATABASE))
	rm -rf $(SCAN_CHECK_BAD_DIR)
	mkdir -p $(SCAN_CHECK_BAD_DIR)
	$(call checks_run,tests/layout/bad_scan.tcl,scan_check_selftest_write) TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	    BAD_SCAN_DIR=$(SCAN_CHECK_BAD_DIR) > $(SCAN_CHECK_BAD_DIR)/write.log 2>&1
	grep '^bad scan: ' $(SCAN_CHECK_BAD_DIR)/write.log
	@$(call checks_expect_failure,scan check selftest lockup_bypassed,\
	    $(call scan_check_top,$(SCAN_CHECK_BAD_DIR)/lockup_bypassed.odb,scan_check_selftest_bypassed),\
	    $(SCAN_CHECK_BAD_DIR)/lockup_bypassed.log,^check: FAIL scan: chain 0 crosses .* without a lockup latch)
	@$(call checks_expect_failure,scan check selftest limit_1000,\
	    $(call scan_check_top,$(CHECKS_TOP_DATABASE),scan_check_selftest_limit) SCAN_CHAIN_LIMIT=1000,\
	    $(SCAN_CHECK_BAD_DIR)/limit_1000.log,^check: FAIL scan: the longest chain holds .* over 1000)
	@$(call checks_expect_failure,scan check selftest lane_lengths_missing,\
	    $(call scan_check_top,$(CHECKS_TOP_DATABASE),scan_check_selftest_missing) \
	    SCAN_PARTITION_CHECKED=$(SCAN_CHECK_BAD_DIR)/missing.txt,\
	    $(SCAN_CHECK_BAD_DIR)/lane_lengths_missing.log,^check: FAIL scan: 4 partitions, and no chain lengths)
	@echo "PASS scan check selftest: every fault was caught"

# The top's antenna diodes, each with its net, driver, receivers and routed length by layer (a report for
# the run record, written beside the other layout checks)
.PHONY: antenna-diodes
antenna-diodes: flow/scripts/antenna_diodes.py
	@$(call checks_need,$(CHECKS_TOP_RESULTS)/6_final.def)
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) flow/scripts/antenna_diodes.py $(CHECKS_TOP_RESULTS)/6_final.def $(CHECKS_DIR)/antenna_diodes.txt \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(LANE_ABSTRACT)/ddu_lane.lef
	cat $(CHECKS_DIR)/antenna_diodes.txt

.PHONY: scan-sim-final-lane scan-sim-final-top
scan-sim-final-lane scan-sim-final-top: SIM_THREADS = $(CHECKS_THREADS)
scan-sim-final-lane: $(SIM_CELLS)
	@$(call checks_need,$(CHECKS_LANE_NETLIST))
	@echo "scan: final lane netlist $(CHECKS_LANE_NETLIST)"
	@$(call scan_lane,$(CHECKS_LANE_NETLIST),$(CHECKS_DIR)/scan_final_lane.log)

scan-sim-final-top: $(SIM_CELLS)
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST))
	@echo "scan: final top netlist $(CHECKS_TOP_NETLIST) with the final lane netlist $(CHECKS_LANE_NETLIST)"
	@$(call scan_top,$(CHECKS_TOP_NETLIST),$(CHECKS_LANE_NETLIST),$(CHECKS_DIR)/scan_final_top.log)

# The scan faults of the placed netlists' selftest, made in the final netlists: two flops' scan inputs
# swapped and one tied low in the lane, and two of a lane's scan inputs swapped at the top
.PHONY: scan-sim-final-lane-selftest scan-sim-final-top-selftest
scan-sim-final-lane-selftest scan-sim-final-top-selftest: SIM_THREADS = $(CHECKS_THREADS)
scan-sim-final-lane-selftest: SCAN_BAD_DIR = $(CHECKS_DIR)/scan_final_lane_selftest
scan-sim-final-lane-selftest: $(SIM_CELLS) tests/scan/bad_netlist.py
	@$(call checks_need,$(CHECKS_LANE_NETLIST))
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/scan/bad_netlist.py swap $(CHECKS_LANE_NETLIST) $(SCAN_BAD_DIR)/lane_swapped.v
	$(PYTHON) tests/scan/bad_netlist.py tie $(CHECKS_LANE_NETLIST) $(SCAN_BAD_DIR)/lane_tied.v
	@$(call scan_expect_failure,$(call scan_lane,$(SCAN_BAD_DIR)/lane_swapped.v,$(SCAN_BAD_DIR)/lane_swapped.log),lane_swapped)
	@$(call scan_expect_failure,$(call scan_lane,$(SCAN_BAD_DIR)/lane_tied.v,$(SCAN_BAD_DIR)/lane_tied.log),lane_tied)
	@echo "PASS scan selftest: every faulty final lane netlist failed"

scan-sim-final-top-selftest: SCAN_BAD_DIR = $(CHECKS_DIR)/scan_final_top_selftest
scan-sim-final-top-selftest: $(SIM_CELLS) tests/scan/bad_netlist.py
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST))
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/scan/bad_netlist.py lane_inputs $(CHECKS_TOP_NETLIST) $(SCAN_BAD_DIR)/top_lane_inputs_swapped.v
	@$(call scan_expect_failure,$(call scan_top,$(SCAN_BAD_DIR)/top_lane_inputs_swapped.v,$(CHECKS_LANE_NETLIST),$(SCAN_BAD_DIR)/top_lane_inputs_swapped.log),top_lane_inputs_swapped)
	@echo "PASS scan selftest: the faulty final top netlist failed"

# Four-state reset checks of the final netlists: the lane alone, then the top with its four lanes from
# an unknown start for each reset case and through the sequence of the RTL check
XCHECK_FINAL_DIR := $(CURDIR)/build/xcheck
XCHECK_RESET_CASES := all core apb out

# Run every reset case of the top and the sequence, and fail once at the end if one failed:
# $(call xcheck_final_top,TOP_NETLIST,LANE_NETLIST,LOG_DIR)
define xcheck_final_top
	failed=""; \
	for resets in $(XCHECK_RESET_CASES); do \
	    echo "xcheck: start with the $$resets reset case"; \
	    ( $(call xcheck_final_start,$(1),$(2),$$resets,$(3)/start_$$resets.log) ) || failed="$$failed $$resets"; \
	done; \
	echo "xcheck: sequence of the RTL check"; \
	( $(call xcheck_final_sequence,$(1),$(2),$(3)/sequence.log) ) || failed="$$failed sequence"; \
	if [ -n "$$failed" ]; then echo "FAIL four-state checks of the final top: failed in$$failed"; exit 1; fi; \
	echo "PASS four-state checks of the final top: every reset case and the sequence"
endef

.PHONY: xcheck-final-lane xcheck-final-top
xcheck-final-lane xcheck-final-top: SIM_THREADS = $(CHECKS_THREADS)
xcheck-final-lane: $(SIM_CELLS) tests/xcheck/xcheck_lane_tb.sv
	@$(call checks_need,$(CHECKS_LANE_NETLIST))
	@echo "xcheck: final lane netlist $(CHECKS_LANE_NETLIST)"
	@$(call xcheck_final_lane,$(CHECKS_LANE_NETLIST),$(XCHECK_FINAL_DIR)/lane.log)

xcheck-final-top: $(SIM_CELLS) tests/xcheck/xcheck_start_tb.sv tests/xcheck/xcheck_tb.sv
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST))
	@echo "xcheck: final top netlist $(CHECKS_TOP_NETLIST) with the final lane netlist $(CHECKS_LANE_NETLIST)"
	@$(call xcheck_final_top,$(CHECKS_TOP_NETLIST),$(CHECKS_LANE_NETLIST),$(XCHECK_FINAL_DIR)/top)

# Copies with one flop's reset pin tied off. Both flops keep their unknown value through a reset with
# the clocks running, where many others are cleared through their data input. In the lane it is the
# initialization flag behind sts_init_busy, and the lane check must name that output. At the top it is
# apb_pslverr, which the start check (all and apb) and the sequence must name. The faulty lane netlist
# under the good top must fail the start check with all resets and the sequence on a lane's output.
# The lane's fault shows one cycle after the lane leaves reset, so the core case alone, which checks
# only while its reset is in force, does not see it.
XCHECK_BAD_LANE_REGISTER := u_cov.init_busy
XCHECK_BAD_TOP_REGISTER := u_apb.pslverr

.PHONY: xcheck-final-lane-selftest xcheck-final-top-selftest
xcheck-final-lane-selftest xcheck-final-top-selftest: SIM_THREADS = $(CHECKS_THREADS)
xcheck-final-lane-selftest: XCHECK_BAD_DIR = $(XCHECK_FINAL_DIR)/lane_selftest
xcheck-final-lane-selftest: $(SIM_CELLS) tests/xcheck/xcheck_lane_tb.sv tests/xcheck/bad_reset_netlist.py
	@$(call checks_need,$(CHECKS_LANE_NETLIST))
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	$(PYTHON) tests/xcheck/bad_reset_netlist.py $(CHECKS_LANE_NETLIST) $(XCHECK_BAD_LANE_REGISTER) $(XCHECK_BAD_DIR)/lane.v
	@$(call checks_expect_failure,xcheck selftest lane_reset_tied,\
	    $(call xcheck_final_lane,$(XCHECK_BAD_DIR)/lane.v,$(XCHECK_BAD_DIR)/lane.log),\
	    $(XCHECK_BAD_DIR)/lane.out,^xcheck: sts_init_busy is unknown); \
	grep -m 3 'is unknown' $(XCHECK_BAD_DIR)/lane.out
	@echo "PASS xcheck selftest: the lane netlist without the $(XCHECK_BAD_LANE_REGISTER) reset failed"

xcheck-final-top-selftest: XCHECK_BAD_DIR = $(XCHECK_FINAL_DIR)/top_selftest
xcheck-final-top-selftest: $(SIM_CELLS) tests/xcheck/xcheck_start_tb.sv tests/xcheck/xcheck_tb.sv \
    tests/xcheck/bad_reset_netlist.py
	@$(call checks_need,$(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST))
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	$(PYTHON) tests/xcheck/bad_reset_netlist.py $(CHECKS_TOP_NETLIST) $(XCHECK_BAD_TOP_REGISTER) $(XCHECK_BAD_DIR)/top.v
	$(PYTHON) tests/xcheck/bad_reset_netlist.py $(CHECKS_LANE_NETLIST) $(XCHECK_BAD_LANE_REGISTER) $(XCHECK_BAD_DIR)/lane.v
	@for resets in all apb; do \
	    $(call checks_expect_failure,xcheck selftest top_reset_tied $$resets,\
	        $(call xcheck_final_start,$(XCHECK_BAD_DIR)/top.v,$(CHECKS_LANE_NETLIST),$$resets,$(XCHECK_BAD_DIR)/top_$$resets.log),\
	        $(XCHECK_BAD_DIR)/top_$$resets.out,^xcheck: apb_pslverr is unknown) || exit 1; \
	    grep -m 1 'is unknown' $(XCHECK_BAD_DIR)/top_$$resets.out; \
	done
	@$(call checks_expect_failure,xcheck selftest top_reset_tied sequence,\
	    $(call xcheck_final_sequence,$(XCHECK_BAD_DIR)/top.v,$(CHECKS_LANE_NETLIST),$(XCHECK_BAD_DIR)/top_sequence.log),\
	    $(XCHECK_BAD_DIR)/top_sequence.out,^xcheck: apb_pslverr is unknown); \
	grep -m 1 'is unknown' $(XCHECK_BAD_DIR)/top_sequence.out
	@$(call checks_expect_failure,xcheck selftest lane_reset_tied all,\
	    $(call xcheck_final_start,$(CHECKS_TOP_NETLIST),$(XCHECK_BAD_DIR)/lane.v,all,$(XCHECK_BAD_DIR)/lane_all.log),\
	    $(XCHECK_BAD_DIR)/lane_all.out,^xcheck: u_lane[0-3].sts_init_busy is unknown); \
	grep -m 1 'is unknown' $(XCHECK_BAD_DIR)/lane_all.out
	@$(call checks_expect_failure,xcheck selftest lane_reset_tied sequence,\
	    $(call xcheck_final_sequence,$(CHECKS_TOP_NETLIST),$(XCHECK_BAD_DIR)/lane.v,$(XCHECK_BAD_DIR)/lane_sequence.log),\
	    $(XCHECK_BAD_DIR)/lane_sequence.out,^xcheck: u_lane[0-3] .* is unknown); \
	grep -m 1 'is unknown' $(XCHECK_BAD_DIR)/lane_sequence.out
	@echo "PASS xcheck selftest: the top without the $(XCHECK_BAD_TOP_REGISTER) reset failed, and so did the lanes"
