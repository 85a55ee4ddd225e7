# Simulator runs: scan shift of the placed netlists, four-state reset checks of the RTL and the final netlists

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 110
SIM_DIR = build/sim

# Cell models with a clock-to-output delay. The kit's flop and latch models switch Q in the same time
# step as their clock, so a flop that sits behind more clock buffers or gates than the flop that feeds
# it can take the new bit. Each Q and Q_N therefore gets 100 ps, and the copy is checked to have them
# in all 14 flops and latches of the kit.
SIM_CELLS = $(SIM_DIR)/cells/sg13g2_stdcell.v
$(SIM_CELLS): $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@.tmp
	test $$(grep -c 'buf #(0.1) (Q, int_fwire_IQ)' $@.tmp) -eq 14
	mv $@.tmp $@

SIM_NETLIST_MODELS = $(SIM_CELLS) $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_SRAM_MODELS)
SCAN_SOURCES = tests/scan/scan_shifter.sv
SIM_NETLIST_FLAGS = -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED)

# Run one simulation, show its progress as it runs and end on one verdict line:
# $(call sim_run,NAME,LOG,ARGUMENTS). A run without a verdict of its own (a crash, a time-out, a missing
# file) ends as a failure.
define sim_run
	mkdir -p $(dir $(2)); rm -f $(2).status; \
	( timeout $(SIM_TIMEOUT_S) $(SIM_EXE) sim $(3) 2>&1; echo $$? > $(2).status ) | tee $(2) | grep -v '^PASS\|^FAIL'; \
	status=$$(cat $(2).status 2>/dev/null || echo unknown); \
	verdict=$$(grep '^PASS\|^FAIL' $(2) | tail -n 1); \
	if [ "$$status" = 0 ] && [ "$${verdict#PASS}" != "$$verdict" ]; then echo "$$verdict"; \
	elif [ -n "$$verdict" ] && [ "$${verdict#FAIL}" != "$$verdict" ]; then echo "$$verdict"; exit 1; \
	else echo "FAIL $(1): the simulator ended with status $$status and no verdict (log $(2))"; exit 1; fi
endef

# Scan flops of a netlist, and of the top with its four lanes
scan_flops = $$(grep -c '^ *sg13g2_sdf' $(1))
top_scan_flops = $$(( $(call scan_flops,$(1)) + $$(grep -c '^ *ddu_lane ' $(1)) * $(call scan_flops,$(2)) ))

# Shift through the chains of a lane netlist: $(call scan_lane,NETLIST,LOG)
scan_lane = $(call sim_run,scan shift of the lane,$(2),$(SIM_NETLIST_FLAGS) --top scan_lane_tb \
    $(SIM_NETLIST_MODELS) $(1) $(SCAN_SOURCES) tests/scan/scan_lane_tb.sv +scan_flops=$(call scan_flops,$(1)))

# Shift through the top's own chains and those of its lanes: $(call scan_top,TOP_NETLIST,LANE_NETLIST,LOG)
scan_top = $(call sim_run,scan shift of the top,$(3),$(SIM_NETLIST_FLAGS) --top scan_top_tb \
    $(SIM_NETLIST_MODELS) $(2) $(1) $(SCAN_SOURCES) tests/scan/scan_top_tb.sv \
    +scan_flops=$(call top_scan_flops,$(1),$(2)))

.PHONY: scan-sim-lane scan-sim-top scan-sim-selftest
scan-sim-lane: $(LANE_PLACED_NETLIST) $(SIM_CELLS)
	@echo "scan: lane netlist $(LANE_PLACED_NETLIST), $$(grep -c '^ *sg13g2_df' $(LANE_PLACED_NETLIST)) flops without scan"
	@$(call scan_lane,$(LANE_PLACED_NETLIST),$(SIM_DIR)/scan_lane.log)

scan-sim-top: $(TOP_PLACED_NETLIST) $(LANE_PLACED_NETLIST) $(SIM_CELLS)
	@echo "scan: top netlist $(TOP_PLACED_NETLIST) with lane netlist $(LANE_PLACED_NETLIST)"
	@echo "scan: $$(grep -c '^ *sg13g2_df' $(TOP_PLACED_NETLIST)) flops without scan at the top, $$(grep -c '^ *sg13g2_df' $(LANE_PLACED_NETLIST)) in each lane"
	@$(call scan_top,$(TOP_PLACED_NETLIST),$(LANE_PLACED_NETLIST),$(SIM_DIR)/scan_top.log)

# Three netlists with one scan fault each, all of which must fail the shift: two flops' scan inputs
# swapped in the lane, one flop's scan input tied low in the lane, and two of a lane's scan inputs
# swapped at the top.
SCAN_BAD_DIR = $(SIM_DIR)/scan_selftest
define scan_expect_failure
	status=0; ( $(1) ) > $(SCAN_BAD_DIR)/$(2).out 2>&1 || status=$$?; \
	grep '^scan: *[0-9].*FAIL\|^scan: FAIL' $(SCAN_BAD_DIR)/$(2).out | head -n 4; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan shift' $(SCAN_BAD_DIR)/$(2).out \
	    && grep -q '^scan: *[0-9].*FAIL\|^scan: FAIL' $(SCAN_BAD_DIR)/$(2).out; then \
	    echo "scan selftest: the $(2) netlist fails as it must"; \
	else \
	    echo "FAIL scan selftest: the $(2) netlist was not caught (status $$status)"; exit 1; \
	fi
endef

scan-sim-selftest: $(LANE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) $(SIM_CELLS) tests/scan/bad_netlist.py
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/scan/bad_netlist.py swap $(LANE_PLACED_NETLIST) $(SCAN_BAD_DIR)/lane_swapped.v
	$(PYTHON) tests/scan/bad_netlist.py tie $(LANE_PLACED_NETLIST) $(SCAN_BAD_DIR)/lane_tied.v
	$(PYTHON) tests/scan/bad_netlist.py lane_inputs $(TOP_PLACED_NETLIST) $(SCAN_BAD_DIR)/top_lane_inputs_swapped.v
	@$(call scan_expect_failure,$(call scan_lane,$(SCAN_BAD_DIR)/lane_swapped.v,$(SCAN_BAD_DIR)/lane_swapped.log),lane_swapped)
	@$(call scan_expect_failure,$(call scan_lane,$(SCAN_BAD_DIR)/lane_tied.v,$(SCAN_BAD_DIR)/lane_tied.log),lane_tied)
	@$(call scan_expect_failure,$(call scan_top,$(SCAN_BAD_DIR)/top_lane_inputs_swapped.v,$(LANE_PLACED_NETLIST),$(SCAN_BAD_DIR)/top_lane_inputs_swapped.log),top_lane_inputs_swapped)
	@echo "PASS scan selftest: every faulty netlist failed"

# Four-state reset check of the top level RTL: $(call xcheck_run,RTL_FILES,LOG)
XCHECK_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SIM_SRAM_MODELS)
xcheck_run = $(call sim_run,four-state reset check,$(2),-nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) --top xcheck_tb \
    $(XCHECK_MODELS) $(1) tests/xcheck/xcheck_tb.sv)

.PHONY: xcheck xcheck-selftest
xcheck: $(FLOW_RTL) tests/xcheck/xcheck_tb.sv
	@echo "xcheck: RTL from rtl/"
	@$(call xcheck_run,$(FLOW_RTL),$(SIM_DIR)/xcheck.log)

# Two copies of the RTL that must fail the check, each on the output that lost its reset value:
# apb_pslverr in the APB block, and out_valid in the output FIFO, which the link-down branch clears
# only a few out_clk cycles after release.
XCHECK_BAD_DIR = $(SIM_DIR)/xcheck_selftest
define xcheck_expect_failure
	mkdir -p $(XCHECK_BAD_DIR)/$(1)
	@cp $(FLOW_RTL) $(XCHECK_BAD_DIR)/$(1)/
	sed -i "0,/$(3) *<= 1'b0;/{/$(3) *<= 1'b0;/d}" $(XCHECK_BAD_DIR)/$(1)/$(2)
	! cmp -s rtl/$(2) $(XCHECK_BAD_DIR)/$(1)/$(2)
	@diff rtl/$(2) $(XCHECK_BAD_DIR)/$(1)/$(2) || true
	@status=0; ( $(call xcheck_run,$(addprefix $(XCHECK_BAD_DIR)/$(1)/,$(notdir $(FLOW_RTL))),$(XCHECK_BAD_DIR)/$(1)/xcheck.log) ) \
	    > $(XCHECK_BAD_DIR)/$(1)/xcheck.out 2>&1 || status=$$?; \
	grep -m 3 'is unknown' $(XCHECK_BAD_DIR)/$(1)/xcheck.out; \
	if [ $$status -ne 0 ] && grep -q '^FAIL four-state' $(XCHECK_BAD_DIR)/$(1)/xcheck.out \
	    && grep -q '^xcheck: $(4) is unknown' $(XCHECK_BAD_DIR)/$(1)/xcheck.out; then \
	    echo "xcheck selftest: the RTL without the $(4) reset fails as it must"; \
	else \
	    echo "FAIL xcheck selftest: the missing $(4) reset was not caught (status $$status)"; exit 1; \
	fi
endef

xcheck-selftest: $(FLOW_RTL) tests/xcheck/xcheck_tb.sv
	rm -rf $(XCHECK_BAD_DIR)
	$(call xcheck_expect_failure,pslverr,ddu_top_apb.v,pslverr,apb_pslverr)
	$(call xcheck_expect_failure,out_valid,ddu_top_outfifo.v,out_valid,out_valid)
	@echo "PASS xcheck selftest: every faulty RTL copy failed"

# Four-state reset checks of the final netlists, with the cell models of the scan check.
# The lane alone: $(call xcheck_final_lane,LANE_NETLIST,LOG)
xcheck_final_lane = $(call sim_run,four-state reset check of the lane,$(2),$(SIM_NETLIST_FLAGS) \
    --top xcheck_lane_tb $(SIM_NETLIST_MODELS) $(1) tests/xcheck/xcheck_lane_tb.sv)

# The top from an unknown start with one reset case (all, core, apb or out):
# $(call xcheck_final_start,TOP_NETLIST,LANE_NETLIST,CASE,LOG)
xcheck_final_start = $(call sim_run,four-state start check,$(4),$(SIM_NETLIST_FLAGS) --top xcheck_start_tb \
    $(SIM_NETLIST_MODELS) $(2) $(1) tests/xcheck/xcheck_start_tb.sv +resets=$(3))

# The top through the sequence of the RTL check: $(call xcheck_final_sequence,TOP_NETLIST,LANE_NETLIST,LOG)
xcheck_final_sequence = $(call sim_run,four-state reset check,$(3),$(SIM_NETLIST_FLAGS) --top xcheck_tb \
    $(SIM_NETLIST_MODELS) $(2) $(1) tests/xcheck/xcheck_tb.sv)
