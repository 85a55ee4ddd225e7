# Physical flow: synthesis, floorplan and placement of the lane and the top

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_RTL := $(sort $(wildcard rtl/*.v))
PLACE_SCRIPTS := $(addprefix flow/scripts/,tracks.tcl fastroute.tcl scan_swap.tcl scan_stitch.tcl port_buffers.tcl \
    place_report.tcl draw.tcl) tools/wire_model.tcl
RESIZE_SCRIPTS := flow/scripts/tie_merge.tcl
VIEWER_EXE ?= openroad

# The layout flow of one level, writing under build/flow/LEVEL
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1) LANE_BUILD=$(FLOW_BUILD)/ddu_lane $(PNR_FLOW_VARS)
layout_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

LANE_NETLIST := $(FLOW_BUILD)/ddu_lane/synth/ddu_lane.v
LANE_PLACED := $(call layout_results,ddu_lane)/3_3_place_gp.odb
LANE_ABSTRACT := $(FLOW_BUILD)/ddu_lane/abstract
TOP_NETLIST := $(FLOW_BUILD)/tours_ddu/synth/tours_ddu.v
TOP_PLACED := $(call layout_results,tours_ddu)/3_3_place_gp.odb

.PHONY: synth-lane place-lane abstract-lane synth-top place-top
synth-lane: $(LANE_NETLIST)
place-lane: $(LANE_PLACED)
abstract-lane: $(LANE_ABSTRACT)/ddu_lane.lef
synth-top: $(TOP_NETLIST)
place-top: $(TOP_PLACED)

# Synthesis
$(LANE_NETLIST): $(FLOW_RTL) constraints/ddu_lane.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call run_synthesis,ddu_lane,$(@D))

$(TOP_NETLIST): $(FLOW_RTL) constraints/tours_ddu.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call run_synthesis,tours_ddu,$(@D))

# Floorplan, power grid, scan and global placement of a level from its netlist, then the timing report,
# the placed DEF and a picture. Every run starts afresh, and make is told that the netlist and its
# constraints are given, so the flow does not synthesize.
define place_level
	rm -rf $(call layout_results,$(1)) $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports $(FLOW_BUILD)/$(1)/objects
	mkdir -p $(call layout_results,$(1))
	cp -p $(2) $(call layout_results,$(1))/1_2_yosys.v
	cp -p constraints/$(1).func.sdc $(call layout_results,$(1))/1_2_yosys.sdc
	$(call layout_make,$(1)) SYNTH_NETLIST_FILES=$(2) \
	    -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
	    $(call layout_results,$(1))/3_3_place_gp.odb
	$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report
	$(call layout_make,$(1)) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(CURDIR)/flow/scripts/draw.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_picture DRAW_DEF=$(call layout_results,$(1))/3_3_place_gp.def \
	    DRAW_IMAGE=$(FLOW_BUILD)/$(1)/$(1)_placed.png QT_QPA_PLATFORM=offscreen
endef

$(LANE_PLACED): $(LANE_NETLIST) constraints/ddu_lane.func.sdc $(wildcard flow/ddu_lane/*) $(PLACE_SCRIPTS)
	$(call place_level,ddu_lane,$(LANE_NETLIST))

TOP_PLACE_FILES := $(addprefix flow/tours_ddu/,config.mk geometry.tcl macros.tcl pdn.tcl pins.tcl rows.tcl)
$(TOP_PLACED): $(TOP_NETLIST) constraints/tours_ddu.func.sdc $(TOP_PLACE_FILES) $(PLACE_SCRIPTS) \
    $(LANE_ABSTRACT)/ddu_lane.lef
	$(call place_level,tours_ddu,$(TOP_NETLIST))

# Clock tree, routing and finishing of the lane. Each stage goes on from the last one's database, and make
# is told that the netlist, its constraints and the placement are given, so the earlier stages stay.
LANE_RESULTS := $(call layout_results,ddu_lane)
LANE_CTS := $(LANE_RESULTS)/4_cts.odb
LANE_ROUTED := $(LANE_RESULTS)/5_route.odb
LANE_FINAL := $(LANE_RESULTS)/6_final.gds
lane_given = SYNTH_NETLIST_FILES=$(LANE_NETLIST) \
    $(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_3_place_gp.odb $(1),-o $(LANE_RESULTS)/$(file))

.PHONY: cts-lane route-lane final-lane
cts-lane: $(LANE_CTS)
route-lane: $(LANE_ROUTED)
final-lane: $(LANE_FINAL)

$(LANE_CTS): $(LANE_PLACED) $(RESIZE_SCRIPTS) flow/scripts/post_cts.tcl flow/scripts/clock_cells.tcl \
    flow/scripts/local_gates.tcl flow/scripts/regional_gate_delay.tcl flow/scripts/clock_pin_root.tcl flow/scripts/clock_arrival.tcl \
    flow/scripts/clock_slew_repair.tcl \
    flow/scripts/clock_report.tcl tools/clock_balance.tcl tools/tools.mk flow/ddu_lane/config.mk
	rm -f $(LANE_RESULTS)/3_4_* $(LANE_RESULTS)/3_5_* $(LANE_RESULTS)/3_place.* $(LANE_RESULTS)/[456]_*
	$(call layout_make,ddu_lane) $(call lane_given) $@
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=4_cts_clock CLOCK_STAGE=4_cts

$(LANE_ROUTED): $(LANE_CTS) flow/scripts/case_net_repair.tcl
	rm -f $(LANE_RESULTS)/[56]_*
	$(call layout_make,ddu_lane) $(call lane_given,4_cts.odb 4_cts.sdc) $@ $(LANE_RESULTS)/5_route.sdc

$(LANE_FINAL): $(LANE_ROUTED) flow/scripts/final_slack.tcl
	rm -f $(LANE_RESULTS)/6_*
	$(call layout_make,ddu_lane) $(call lane_given,4_cts.odb 4_cts.sdc 5_route.odb 5_route.sdc) finish
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=6_final_clock CLOCK_STAGE=6_final CLOCK_SPEF=$(LANE_RESULTS)/6_final.spef
	$(call layout_make,ddu_lane) elapsed

# Clock trunk and trees, routing and finishing of the top, stage by stage as for the lane. The trunk is
# balanced against the lanes' final clock report.
TOP_RESULTS := $(call layout_results,tours_ddu)
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.gds
top_given = SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
    $(foreach file,1_2_yosys.v 1_2_yosys.sdc 3_3_place_gp.odb $(1),-o $(TOP_RESULTS)/$(file))
TOP_CTS_SCRIPTS := $(RESIZE_SCRIPTS) flow/scripts/post_cts.tcl flow/scripts/clock_slew_repair.tcl flow/scripts/clock_arrival.tcl flow/scripts/clock_report.tcl \
    flow/scripts/clock_cells.tcl flow/scripts/local_gates.tcl flow/scripts/regional_gate_delay.tcl \
    flow/tours_ddu/clock_trunk.tcl flow/tours_ddu/trunk_balance.tcl tools/clock_balance.tcl tools/trunk_routing.tcl

.PHONY: cts-top route-top final-top
cts-top: $(TOP_CTS)
route-top: $(TOP_ROUTED)
final-top: $(TOP_FINAL)

$(TOP_CTS): $(TOP_PLACED) $(TOP_CTS_SCRIPTS) flow/scripts/mode_hold.tcl flow/scripts/shift_clock_balance.tcl constraints/tours_ddu.shift.sdc tools/tools.mk \
    flow/tours_ddu/config.mk $(LANE_FINAL)
	rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.* $(TOP_RESULTS)/[456]_*
	$(call layout_make,tours_ddu) $(call top_given) $@
	$(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_hold.tcl RUN_LOG_NAME_STEM=4_cts_shift_hold \
	    HOLD_STAGE=4_cts HOLD_MODE_SDC=$(CURDIR)/constraints/tours_ddu.shift.sdc \
	    CORNERS='$$(SHIFT_HOLD_CORNERS)' HOLD_SLACK_MARGIN='$$(SHIFT_HOLD_MARGIN)' 
	$(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=4_cts_clock CLOCK_STAGE=4_cts

$(TOP_ROUTED): $(TOP_CTS) flow/tours_ddu/pre_global_route.tcl flow/scripts/case_net_repair.tcl flow/scripts/mode_hold_routed.tcl tools/routed_hold.tcl \
    constraints/tours_ddu.func.sdc
	rm -f $(TOP_RESULTS)/[56]_*
	$(call layout_make,tours_ddu) $(call top_given,4_cts.odb 4_cts.sdc) $(TOP_RESULTS)/5_2_route.odb
	$(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_hold_routed.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_mode_repair HOLD_STAGE=5_2_route REPAIR_CORNERS='$$(SHIFT_HOLD_CORNERS)' \
	    REPAIR_MODES='func $(CURDIR)/constraints/tours_ddu.func.sdc shift $(CURDIR)/constraints/tours_ddu.shift.sdc'
	$(call layout_make,tours_ddu) $(call top_given,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb) \
	    $@ $(TOP_RESULTS)/5_route.sdc

$(TOP_FINAL): $(TOP_ROUTED) flow/scripts/final_slack.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(call layout_make,tours_ddu) $(call top_given,4_cts.odb 4_cts.sdc 5_route.odb 5_route.sdc) finish
	$(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=6_final_clock CLOCK_STAGE=6_final CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef
	$(call layout_make,tours_ddu) elapsed

# Sources of the lane's register skew on its final layout, for the run records
.PHONY: skew-sources-lane
skew-sources-lane: flow/scripts/skew_sources.tcl
	@test -f $(LANE_RESULTS)/6_final.odb || { echo "FAIL $@: $(LANE_RESULTS)/6_final.odb is missing"; exit 1; }
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/skew_sources.tcl \
	    RUN_LOG_NAME_STEM=6_final_skew_sources CLOCK_STAGE=6_final CLOCK_SPEF=$(LANE_RESULTS)/6_final.spef

# Lane abstract from its routed database: the LEF, and a timing view for each corner written in a
# session of its own, so that the fast view keeps the fast clock-to-output times. The views carry the
# lane's built tree and extracted parasitics. The pins' gate and diffusion areas are then written into
# the LEF from the routed lane, so that the top's antenna check sees the cells behind them, and the LEF
# is read back and checked.
$(LANE_ABSTRACT)/ddu_lane.lef: $(LANE_FINAL) flow/scripts/write_abstract.tcl constraints/ddu_lane.func.sdc \
    flow/scripts/pin_antenna.tcl flow/scripts/check_pin_antenna.tcl
	rm -rf $(LANE_ABSTRACT)
	mkdir -p $(LANE_ABSTRACT)
	for corner in slow typ fast; do \
	    $(call layout_make,ddu_lane) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_DIR=$(LANE_ABSTRACT) ABSTRACT_STAGE=6_final \
	        ABSTRACT_SDC=$(CURDIR)/constraints/ddu_lane.func.sdc ABSTRACT_OPEN_LAYER=TopMetal1 || exit 1; \
	done
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_antenna.tcl \
	    RUN_LOG_NAME_STEM=abstract_antenna ABSTRACT_DIR=$(LANE_ABSTRACT) ABSTRACT_STAGE=6_final
	$(call pin_antenna_check,$(LANE_ABSTRACT)/ddu_lane.lef,abstract_antenna_check)

# Pin antenna check of an abstract: $(call pin_antenna_check,LEF,LOG_STEM). The lane's clock input has
# no diode, since it would load the root of the built tree.
pin_antenna_check = $(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_pin_antenna.tcl \
    RUN_LOG_NAME_STEM=$(2) PIN_ANTENNA_LEF=$(1) PIN_ANTENNA_NO_DIODE=core_clk

# The check reads the abstract as it stands and never starts the flow. Its selftest takes the gate area
# off one input, the diode's diffusion off another, the driver's diffusion off one output, and every
# antenna statement off all pins (as an abstract writer without antenna data leaves them), each in a copy
# of the abstract. It passes only when the good abstract passes and each copy fails for its fault.
PIN_ANTENNA_BAD_DIR := $(FLOW_BUILD)/ddu_lane/bad_abstracts
check_bad_abstract = status=0; \
	$(call pin_antenna_check,$(PIN_ANTENNA_BAD_DIR)/$(1).lef,selftest_antenna_$(1)) \
	    > $(PIN_ANTENNA_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -m 3 '^pin antenna: FAIL' $(PIN_ANTENNA_BAD_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^pin antenna: FAIL $(2)' $(PIN_ANTENNA_BAD_DIR)/$(1).log; then \
	    echo "pin antenna selftest: $(1) fails as it must"; \
	else \
	    echo "pin antenna selftest: FAIL, $(1) was not caught (exit $$status)"; exit 1; \
	fi

.PHONY: check-pin-antenna check-pin-antenna-selftest
check-pin-antenna: flow/scripts/check_pin_antenna.tcl
	@test -f $(LANE_ABSTRACT)/ddu_lane.lef || { echo "FAIL $@: $(LANE_ABSTRACT)/ddu_lane.lef is missing"; exit 1; }
	$(call pin_antenna_check,$(LANE_ABSTRACT)/ddu_lane.lef,abstract_antenna_check)

check-pin-antenna-selftest: flow/scripts/check_pin_antenna.tcl
	@test -f $(LANE_ABSTRACT)/ddu_lane.lef || { echo "FAIL $@: $(LANE_ABSTRACT)/ddu_lane.lef is missing"; exit 1; }
	rm -rf $(PIN_ANTENNA_BAD_DIR)
	mkdir -p $(PIN_ANTENNA_BAD_DIR)
	$(call pin_antenna_check,$(LANE_ABSTRACT)/ddu_lane.lef,selftest_antenna_good) > $(PIN_ANTENNA_BAD_DIR)/good.log 2>&1 \
	    || { tail -n 5 $(PIN_ANTENNA_BAD_DIR)/good.log; echo "pin antenna selftest: FAIL, the good abstract fails"; exit 1; }
	grep '^pin antenna: pass' $(PIN_ANTENNA_BAD_DIR)/good.log
	sed '/^  PIN det_valid$$/,/^  END det_valid$$/{/ANTENNAMODEL\|ANTENNAGATEAREA/d}' $(LANE_ABSTRACT)/ddu_lane.lef \
	    > $(PIN_ANTENNA_BAD_DIR)/gate_missing.lef
	sed '/^  PIN det_sof$$/,/^  END det_sof$$/{/ANTENNADIFFAREA/d}' $(LANE_ABSTRACT)/ddu_lane.lef \
	    > $(PIN_ANTENNA_BAD_DIR)/diode_missing.lef
	sed '/^  PIN wt_ready$$/,/^  END wt_ready$$/{/ANTENNADIFFAREA/d}' $(LANE_ABSTRACT)/ddu_lane.lef \
	    > $(PIN_ANTENNA_BAD_DIR)/diffusion_missing.lef
	sed '/^ *ANTENNA/d' $(LANE_ABSTRACT)/ddu_lane.lef > $(PIN_ANTENNA_BAD_DIR)/no_antenna.lef
	@$(call check_bad_abstract,gate_missing,input det_valid has no gate area)
	@$(call check_bad_abstract,diode_missing,input det_sof has no diffusion area)
	@$(call check_bad_abstract,diffusion_missing,output wt_ready has no diffusion area)
	@$(call check_bad_abstract,no_antenna,input det_chan\[0\] has no gate area)

# Netlist of the placed lane, and a copy without the scan outputs for the equivalence check
LANE_PLACED_NETLIST := $(FLOW_BUILD)/ddu_lane/netlist/ddu_lane.v
.PHONY: netlist-lane
netlist-lane: $(LANE_PLACED_NETLIST)
$(LANE_PLACED_NETLIST): $(LANE_PLACED) flow/scripts/write_netlist.tcl
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_netlist NETLIST_STAGE=3_3_place_gp NETLIST_DIR=$(@D)

include tools/equiv.mk

# Floorplan and scan targets on the placed lane. The selftest writes a copy with a flipped macro, one
# with an output's buffer moved away from its pin, one with a detector pin on the east edge and one with
# a lockup latch bypassed, and passes only when the check fails on each for that fault.
.PHONY: check-floorplan-lane check-floorplan-selftest
check-floorplan-lane: $(LANE_PLACED) flow/scripts/check_floorplan.tcl flow/scripts/scan_trace.tcl
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_check

BAD_FLOORPLAN_DIR := $(FLOW_BUILD)/ddu_lane/bad_floorplans
check_bad_floorplan = status=0; \
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=selftest_$(1) CHECK_DATABASE=$(BAD_FLOORPLAN_DIR)/$(1).odb \
	    > $(BAD_FLOORPLAN_DIR)/$(1).log 2>&1 || status=$$?; \
	grep '^check: FAIL' $(BAD_FLOORPLAN_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^check: FAIL $(2)' $(BAD_FLOORPLAN_DIR)/$(1).log; then \
	    echo "floorplan selftest: $(1) fails as it must"; \
	else \
	    echo "floorplan selftest: FAIL, $(1) was not caught (exit $$status)"; exit 1; \
	fi

check-floorplan-selftest: $(LANE_PLACED) flow/scripts/check_floorplan.tcl flow/scripts/scan_trace.tcl \
    flow/scripts/write_bad_floorplans.tcl
	rm -rf $(BAD_FLOORPLAN_DIR)
	mkdir -p $(BAD_FLOORPLAN_DIR)
	$(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_bad_floorplans.tcl \
	    RUN_LOG_NAME_STEM=selftest_write BAD_FLOORPLAN_DIR=$(BAD_FLOORPLAN_DIR)
	@$(call check_bad_floorplan,macro_flipped,orientation: .*north row is MX)
	@$(call check_bad_floorplan,detector_pin_east,pins: det_valid .*not on the west edge)
	@$(call check_bad_floorplan,lockup_bypassed,scan: chain .* without a lockup latch)
	@$(call check_bad_floorplan,port_buffer_moved,ports: wt_ready has its buffer .* from its pin)
	@status=0; $(call layout_make,ddu_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=selftest_density PLACE_DENSITY=0.40 > $(BAD_FLOORPLAN_DIR)/density.log 2>&1 \
	    || status=$$?; grep '^check: FAIL' $(BAD_FLOORPLAN_DIR)/density.log; \
	if [ $$status -ne 0 ] && grep -q '^check: FAIL density' $(BAD_FLOORPLAN_DIR)/density.log; then \
	    echo "floorplan selftest: a placement density of 40% fails as it must"; \
	else echo "floorplan selftest: FAIL, a placement density of 40% was not caught (exit $$status)"; exit 1; fi

# Utilization over all levels and the channels between lanes, from the final lane and top. The
# selftest asks for a target of 60% and for channels of 30 um at most, and passes only if each fails.
.PHONY: check-utilization check-utilization-selftest
utilization_run = $(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/utilization_all.tcl \
    RUN_LOG_NAME_STEM=6_final_utilization$(1) LANE_DATABASE=$(LANE_RESULTS)/6_final.odb \
    TOP_DATABASE=$(TOP_RESULTS)/6_final.odb
check-utilization: flow/scripts/utilization_all.tcl
	$(call utilization_run,)

check-utilization-selftest: flow/scripts/utilization_all.tcl
	@status=0; $(call utilization_run,_selftest_target) UTILIZATION_TARGET=60 > $(FLOW_BUILD)/utilization_target.log 2>&1 \
	    || status=$$?; grep 'utilization: FAIL' $(FLOW_BUILD)/utilization_target.log; \
	if [ $$status -ne 0 ] && grep -q 'utilization: FAIL .*target 60' $(FLOW_BUILD)/utilization_target.log; then \
	    echo "utilization selftest: a target of 60% fails as it must"; \
	else echo "FAIL utilization selftest: a target of 60% was not caught"; exit 1; fi
	@status=0; $(call utilization_run,_selftest_channel) CHANNEL_LIMIT=30 > $(FLOW_BUILD)/utilization_channel.log 2>&1 \
	    || status=$$?; grep 'utilization: FAIL' $(FLOW_BUILD)/utilization_channel.log; \
	if [ $$status -ne 0 ] && grep -q 'utilization: FAIL channel between' $(FLOW_BUILD)/utilization_channel.log; then \
	    echo "utilization selftest: channels over 30 um fail as they must"; \
	else echo "FAIL utilization selftest: a channel limit of 30 um was not caught"; exit 1; fi

# Pictures of the routed levels for the documents, about 900 pixels across with the margin that the
# viewer adds
draw_final = $(call layout_make,$(1)) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(CURDIR)/flow/scripts/draw.tcl \
    RUN_LOG_NAME_STEM=6_final_document_picture DRAW_DEF=$(call layout_results,$(1))/6_final.def \
    DRAW_IMAGE=$(CURDIR)/doc/images/$(1)_routed.png DRAW_WIDTH=820 QT_QPA_PLATFORM=offscreen

.PHONY: doc-images
doc-images: $(LANE_FINAL) $(TOP_FINAL) flow/scripts/draw.tcl
	mkdir -p doc/images
	$(call draw_final,ddu_lane)
	$(call draw_final,tours_ddu)

# Netlist of the placed top, whose lanes are instances of the lane's own netlist
TOP_PLACED_NETLIST := $(FLOW_BUILD)/tours_ddu/netlist/tours_ddu.v
.PHONY: netlist-top
netlist-top: $(TOP_PLACED_NETLIST)
$(TOP_PLACED_NETLIST): $(TOP_PLACED) flow/scripts/write_netlist.tcl
	$(call layout_make,tours_ddu) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_netlist NETLIST_STAGE=3_3_place_gp NETLIST_DIR=$(@D)

include tools/sim.mk

include flow/views.mk
include flow/checks_layout.mk
include flow/checks_timing.mk
include flow/clock_slew.mk
include flow/clock_wire_model.mk
include flow/breakdown.mk
