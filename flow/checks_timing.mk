# Flat timing and clock report across the levels

TIMING_CHECKS_BUILD := $(FLOW_BUILD)/checks
TIMING_SELFTEST_BUILD := $(TIMING_CHECKS_BUILD)/selftest
FLAT_THREADS ?= 2
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
FLAT_LANE_GATE := u_gate.u_cell
FLAT_SOLVER_GATE := u_solver_gate.u_cell

# Input folders of each level. Sign-off's outputs are read where its layout is there, else the flow's
# final results.
SIGNOFF_BUILD ?= $(CURDIR)/build/signoff
FLAT_LANE_SIGNOFF ?= $(SIGNOFF_BUILD)/ddu_lane
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_BUILD)/tours_ddu
FLAT_LANE_RESULTS ?= $(call layout_results,ddu_lane)
FLAT_TOP_RESULTS ?= $(call layout_results,tours_ddu)

# Netlist and parasitics of each level, from sign-off or from the flow as found when make starts, so
# that every session of one run reads the same files. The flow's single extraction stands for both
# corners. $(call flat_netlist,SOURCE,SIGNOFF,RESULTS) and $(call flat_spef,SOURCE,SIGNOFF,RESULTS,CORNER)
FLAT_TOP_SOURCE := $(if $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v),signoff,flow)
FLAT_LANE_SOURCE := $(if $(wildcard $(FLAT_LANE_SIGNOFF)/layout/final.v),signoff,flow)
flat_netlist = $(if $(filter signoff,$(1)),$(2)/layout/final.v,$(3)/6_final.v)
flat_spef = $(if $(filter signoff,$(1)),$(2)/parasitics/$(4).spef,$(3)/6_final.spef)
FLAT_TOP_NETLIST = $(call flat_netlist,$(FLAT_TOP_SOURCE),$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS))
FLAT_LANE_NETLIST = $(call flat_netlist,$(FLAT_LANE_SOURCE),$(FLAT_LANE_SIGNOFF),$(FLAT_LANE_RESULTS))
flat_top_spef = $(call flat_spef,$(FLAT_TOP_SOURCE),$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS),$(1))
flat_lane_spef = $(call flat_spef,$(FLAT_LANE_SOURCE),$(FLAT_LANE_SIGNOFF),$(FLAT_LANE_RESULTS),$(1))

# Say where sign-off's outputs of a level are older than the flow's final database, since the flow
# may have gone on since. $(call flat_age,SIGNOFF,RESULTS)
flat_age = if [ -f $(1)/layout/final.v ] && [ $(2)/6_final.odb -nt $(1)/layout/final.v ]; then \
    echo "note: $(1) is older than $(2)/6_final.odb"; fi

# Cell and macro views
FLAT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LEF := $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lef/$(macro).lef)
flat_liberty_slow_1p08V_125C := $(FLAT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
# The kit's fast macro view is characterized at -55 C and stands for the fast corner.
flat_liberty_fast_1p32V_m40C := $(FLAT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# Design inputs of a session: the top with its lanes, or the lane alone.
# $(call flat_top_inputs,CORNER,TOP NETLIST,LANE NETLIST,TOP SPEF,LANE SPEF)
flat_top_inputs = FLAT_DESIGN=tours_ddu FLAT_NETLISTS="$(2) $(3)" FLAT_SPEF=$(4) FLAT_BLOCK_SPEF=$(5) \
    FLAT_BLOCK_INSTANCES="$(FLAT_LANES)" CLOCK_LANES="$(FLAT_LANES)" CLOCK_LANE_GATE=$(FLAT_LANE_GATE) \
    CLOCK_SOLVER_GATE=$(FLAT_SOLVER_GATE) CLOCK_PORT_CLOCKS="apb_clk out_clk"
flat_top_given = $(call flat_top_inputs,$(1),$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(call flat_top_spef,$(1)),$(call flat_lane_spef,$(1)))
# $(call flat_lane_inputs,CORNER,LANE NETLIST,LANE SPEF)
flat_lane_inputs = FLAT_DESIGN=ddu_lane FLAT_NETLISTS=$(2) FLAT_SPEF=$(3) CLOCK_LANE_GATE=$(FLAT_LANE_GATE)
flat_lane_given = $(call flat_lane_inputs,$(1),$(FLAT_LANE_NETLIST),$(call flat_lane_spef,$(1)))

# One session of a script in the layout tool, with its own log under the checks' folder:
# $(call timing_session,LEVEL,SCRIPT,STEM,MODE,CORNER,SDC,SUMMARY,OTHER VARIABLES)
timing_session = $(call layout_make,$(1)) run NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(TIMING_CHECKS_BUILD)/logs \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3) \
    FLAT_MODE=$(4) FLAT_CORNER=$(5) FLAT_SDC=$(6) FLAT_LEF="$(FLAT_LEF)" FLAT_LIBERTY="$(flat_liberty_$(5))" \
    FLAT_GATE_GROUP=$(if $(filter func,$(4)),gate_enable) CHECK_SUMMARY=$(strip $(7)) $(8)

# Sessions of one script for each mode and corner. Every session runs, and the target fails after them
# if one failed. $(call timing_sessions,LEVEL,SCRIPT,INPUTS FUNCTION,NAME,MODES)
define timing_sessions
	mkdir -p $(TIMING_CHECKS_BUILD)
	@echo "$(4): lane from $(FLAT_LANE_SOURCE)$(if $(filter tours_ddu,$(1)), and top from $(FLAT_TOP_SOURCE))"
	@$(call flat_age,$(FLAT_LANE_SIGNOFF),$(FLAT_LANE_RESULTS))
	@$(if $(filter tours_ddu,$(1)),$(call flat_age,$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS)))
	@status=0; \
	$(foreach mode,$(5),$(foreach corner,$(FLAT_CORNERS),\
	    $(call timing_session,$(1),$(2),$(4)_$(mode)_$(corner),$(mode),$(corner),$(CURDIR)/constraints/$(1).$(mode).sdc,\
	        $(TIMING_CHECKS_BUILD)/$(4)_$(mode)_$(corner).txt,$(call $(3),$(corner))) || status=1;)) \
	cat $(foreach mode,$(5),$(foreach corner,$(FLAT_CORNERS),$(TIMING_CHECKS_BUILD)/$(4)_$(mode)_$(corner).txt)) \
	    > $(TIMING_CHECKS_BUILD)/$(4).txt || status=1; \
	grep '^FAIL' $(TIMING_CHECKS_BUILD)/$(4).txt; \
	if [ $$status -ne 0 ]; then echo "FAIL $(4) of $(1), summary in $(TIMING_CHECKS_BUILD)/$(4).txt"; exit 1; fi; \
	echo "$(4): PASS $(1), summary in $(TIMING_CHECKS_BUILD)/$(4).txt"
endef

.PHONY: flat-timing flat-timing-lane clock-report clock-report-lane
flat-timing:
	$(call timing_sessions,tours_ddu,flat_timing,flat_top_given,flat_timing,func shift)

flat-timing-lane:
	$(call timing_sessions,ddu_lane,flat_timing,flat_lane_given,flat_timing_lane,func shift)

clock-report:
	$(call timing_sessions,tours_ddu,clock_regions,flat_top_given,clock_report,func shift)

clock-report-lane:
	$(call timing_sessions,ddu_lane,clock_regions,flat_lane_given,clock_report_lane,func)

# The worst functional-mode paths from the scan inputs across both levels, at the slow corner, for the run
# records (a report, not a check)
.PHONY: flat-paths-scan-in
flat-paths-scan-in:
	mkdir -p $(TIMING_CHECKS_BUILD)
	$(call timing_session,tours_ddu,flat_paths,flat_paths_scan_in,func,slow_1p08V_125C,$(CURDIR)/constraints/tours_ddu.func.sdc,\
	    $(TIMING_CHECKS_BUILD)/flat_paths_scan_in.txt,$(call flat_top_given,slow_1p08V_125C) FLAT_FROM_PORTS='scan_in*')

# Selftests. Each case runs one session, at the slow corner unless it names another, on a bad input and
# passes only when the check fails with the expected line, and that line is missing from a session on
# the good input at the same corner.
# $(call timing_good_session,LEVEL,SCRIPT,NAME,SDC,INPUTS[,CORNER[,MODE]])
define timing_good_session
	@$(call timing_session,$(1),$(2),selftest_$(3),$(or $(7),func),$(or $(6),slow_1p08V_125C),$(4),$(TIMING_SELFTEST_BUILD)/$(3).txt,$(5)) \
	    > $(TIMING_SELFTEST_BUILD)/$(3).log 2>&1; echo "selftest: good input of $(2) exits $$?, log in $(TIMING_SELFTEST_BUILD)/$(3).log"
endef

# $(call timing_expect_failure,LEVEL,SCRIPT,CASE,SDC,INPUTS,EXPECTED LINE AFTER 'FAIL CHECK: ',GOOD NAME,OTHER VARIABLES[,CORNER[,MODE]])
define timing_expect_failure
	@status=0; \
	$(call timing_session,$(1),$(2),selftest_$(3),$(or $(10),func),$(or $(9),slow_1p08V_125C),$(4),$(TIMING_SELFTEST_BUILD)/$(3).txt,$(5) $(8)) \
	    > $(TIMING_SELFTEST_BUILD)/$(3).log 2>&1 || status=$$?; \
	grep '^FAIL' $(TIMING_SELFTEST_BUILD)/$(3).log | head -n 8; \
	if grep -q '^FAIL [a-z]*: $(strip $(6))' $(TIMING_SELFTEST_BUILD)/$(strip $(7)).log; then \
	    echo "selftest: FAIL $(3) shows nothing, because the good input fails the same way"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q '^FAIL [a-z]*: $(strip $(6))' $(TIMING_SELFTEST_BUILD)/$(3).log; then \
	    echo "selftest: $(3) fails as it must"; \
	else \
	    echo "selftest: FAIL $(3) was not caught (exit $$status), log in $(TIMING_SELFTEST_BUILD)/$(3).log"; exit 1; \
	fi
endef

# Bad inputs: a chain of delay cells on one clock pin, parasitics without one net, the functional
# constraints with a shorter core_clk period and without output delays, and the top's shift constraints
# with scan_clk on a port that the shift mode deselects
SELFTEST_DELAY_CELL := sg13g2_dlygate4sd3_1
SELFTEST_DELAY_COUNT := 4
SELFTEST_LATE_LANE := $(TIMING_SELFTEST_BUILD)/tours_ddu_late_lane.v
SELFTEST_LATE_GATE := $(TIMING_SELFTEST_BUILD)/ddu_lane_late_gate.v
SELFTEST_DROPPED_SPEF := $(TIMING_SELFTEST_BUILD)/ddu_lane_dropped_net.spef
timing_selftest_sdc = $(TIMING_SELFTEST_BUILD)/$(1)_$(2).sdc

define timing_bad_sdc
	sed 's/-period 7\.5 /-period 7.0 /' constraints/$(1).func.sdc > $(call timing_selftest_sdc,$(1),short_period)
	grep -q 'period 7.0 ' $(call timing_selftest_sdc,$(1),short_period)
	sed '/set_output_delay/d' constraints/$(1).func.sdc > $(call timing_selftest_sdc,$(1),no_output_delay)
endef

.PHONY: flat-timing-selftest flat-timing-selftest-lane clock-report-selftest clock-report-selftest-lane \
    timing-selftest-inputs-top timing-selftest-inputs-lane
timing-selftest-inputs-top:
	rm -rf $(TIMING_SELFTEST_BUILD)/tours_ddu_*
	mkdir -p $(TIMING_SELFTEST_BUILD)
	tclsh tests/timing/delay_clock_pin.tcl $(FLAT_TOP_NETLIST) $(SELFTEST_LATE_LANE) u_lane1 core_clk \
	    $(SELFTEST_DELAY_COUNT) $(SELFTEST_DELAY_CELL)
	$(call timing_bad_sdc,tours_ddu)
	sed 's/\[get_ports scan_clk\]/[get_ports apb_clk]/' constraints/tours_ddu.shift.sdc \
	    > $(call timing_selftest_sdc,tours_ddu,shift_wrong_port)
	grep -q 'get_ports apb_clk' $(call timing_selftest_sdc,tours_ddu,shift_wrong_port)

timing-selftest-inputs-lane:
	rm -rf $(TIMING_SELFTEST_BUILD)/ddu_lane_*
	mkdir -p $(TIMING_SELFTEST_BUILD)
	tclsh tests/timing/delay_clock_pin.tcl $(FLAT_LANE_NETLIST) $(SELFTEST_LATE_GATE) $(FLAT_LANE_GATE) CLK \
	    $(SELFTEST_DELAY_COUNT) $(SELFTEST_DELAY_CELL)
	tclsh tests/timing/drop_spef_net.tcl $(call flat_lane_spef,slow_1p08V_125C) $(SELFTEST_DROPPED_SPEF)
	$(call timing_bad_sdc,ddu_lane)

FLAT_TOP_SDC := $(CURDIR)/constraints/tours_ddu.func.sdc
FLAT_LANE_SDC := $(CURDIR)/constraints/ddu_lane.func.sdc
flat_top_slow = $(call flat_top_inputs,slow_1p08V_125C,$(1),$(2),$(3),$(4))
flat_lane_slow = $(call flat_lane_inputs,slow_1p08V_125C,$(1),$(2))
FLAT_TOP_SLOW_SPEF = $(call flat_top_spef,slow_1p08V_125C)
FLAT_LANE_SLOW_SPEF = $(call flat_lane_spef,slow_1p08V_125C)

FLAT_TOP_GOOD = $(call flat_top_slow,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SLOW_SPEF),$(FLAT_LANE_SLOW_SPEF))
FLAT_LANE_GOOD = $(call flat_lane_slow,$(FLAT_LANE_NETLIST),$(FLAT_LANE_SLOW_SPEF))

flat-timing-selftest: timing-selftest-inputs-top timing-selftest-inputs-lane
	$(call timing_good_session,tours_ddu,flat_timing,flat_good,$(FLAT_TOP_SDC),$(FLAT_TOP_GOOD))
	$(call timing_expect_failure,tours_ddu,flat_timing,flat_late_lane,$(FLAT_TOP_SDC),\
	    $(call flat_top_slow,$(SELFTEST_LATE_LANE),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SLOW_SPEF),$(FLAT_LANE_SLOW_SPEF)),\
	    func slow_1p08V_125C hold: worst slack -,flat_good)
	$(call timing_expect_failure,tours_ddu,flat_timing,flat_short_period,$(call timing_selftest_sdc,tours_ddu,short_period),\
	    $(FLAT_TOP_GOOD),func slow_1p08V_125C setup: worst slack -,flat_good)
	$(call timing_expect_failure,tours_ddu,flat_timing,flat_no_output_delay,$(call timing_selftest_sdc,tours_ddu,no_output_delay),\
	    $(FLAT_TOP_GOOD),[0-9]* unconstrained endpoints,flat_good)
	$(call timing_expect_failure,tours_ddu,flat_timing,flat_dropped_net,$(FLAT_TOP_SDC),\
	    $(call flat_top_slow,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SLOW_SPEF),$(SELFTEST_DROPPED_SPEF)),\
	    [0-9]* loaded nets have no parasitics,flat_good)
	$(call timing_expect_failure,tours_ddu,flat_timing,flat_missing_spef,$(FLAT_TOP_SDC),\
	    $(call flat_top_slow,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SLOW_SPEF),$(TIMING_SELFTEST_BUILD)/missing.spef),\
	    missing file,flat_good)

flat-timing-selftest-lane: timing-selftest-inputs-lane
	$(call timing_good_session,ddu_lane,flat_timing,flat_lane_good,$(FLAT_LANE_SDC),$(FLAT_LANE_GOOD))
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_late_gate,$(FLAT_LANE_SDC),\
	    $(call flat_lane_slow,$(SELFTEST_LATE_GATE),$(FLAT_LANE_SLOW_SPEF)),func slow_1p08V_125C hold: worst slack -,flat_lane_good)
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_moved_pin,$(FLAT_LANE_SDC),\
	    $(call flat_lane_slow,$(SELFTEST_LATE_GATE),$(FLAT_LANE_SLOW_SPEF)),[0-9]* warnings reading,flat_lane_good)
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_short_period,$(call timing_selftest_sdc,ddu_lane,short_period),\
	    $(FLAT_LANE_GOOD),func slow_1p08V_125C setup: worst slack -,flat_lane_good)
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_no_output_delay,$(call timing_selftest_sdc,ddu_lane,no_output_delay),\
	    $(FLAT_LANE_GOOD),[0-9]* unconstrained endpoints,flat_lane_good)
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_dropped_net,$(FLAT_LANE_SDC),\
	    $(call flat_lane_slow,$(FLAT_LANE_NETLIST),$(SELFTEST_DROPPED_SPEF)),[0-9]* loaded nets have no parasitics,flat_lane_good)
	$(call timing_expect_failure,ddu_lane,flat_timing,flat_lane_missing_spef,$(FLAT_LANE_SDC),\
	    $(call flat_lane_slow,$(FLAT_LANE_NETLIST),$(TIMING_SELFTEST_BUILD)/missing.spef),missing file,flat_lane_good)

# The clock report's fast-corner cases read the fast extraction, and the late lane's delay cells are
# faster there but still put its pin outside the window
flat_top_fast = $(call flat_top_inputs,fast_1p32V_m40C,$(1),$(2),$(3),$(4))
FLAT_TOP_FAST_SPEF = $(call flat_top_spef,fast_1p32V_m40C)
FLAT_LANE_FAST_SPEF = $(call flat_lane_spef,fast_1p32V_m40C)
FLAT_TOP_SHIFT_SDC := $(CURDIR)/constraints/tours_ddu.shift.sdc
FLAT_TOP_SHIFT_WRONG_PORT = $(call timing_selftest_sdc,tours_ddu,shift_wrong_port)
FLAT_TOP_GOOD_FAST = $(call flat_top_fast,$(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST),$(FLAT_TOP_FAST_SPEF),$(FLAT_LANE_FAST_SPEF))

clock-report-selftest: timing-selftest-inputs-top
	$(call timing_good_session,tours_ddu,clock_regions,clock_good,$(FLAT_TOP_SDC),$(FLAT_TOP_GOOD))
	$(call timing_expect_failure,tours_ddu,clock_regions,clock_late_lane,$(FLAT_TOP_SDC),\
	    $(call flat_top_slow,$(SELFTEST_LATE_LANE),$(FLAT_LANE_NETLIST),$(FLAT_TOP_SLOW_SPEF),$(FLAT_LANE_SLOW_SPEF)),\
	    slow_1p08V_125C lane clock pin spread,clock_good)
	$(call timing_expect_failure,tours_ddu,clock_regions,clock_tight_skew,$(FLAT_TOP_SDC),$(FLAT_TOP_GOOD),\
	    slow_1p08V_125C u_lane[0-3] skew .* limit 0.100 ns,clock_good,CLOCK_LIMIT_SKEW=0.1)
	$(call timing_good_session,tours_ddu,clock_regions,clock_good_fast,$(FLAT_TOP_SDC),$(FLAT_TOP_GOOD_FAST),fast_1p32V_m40C)
	$(call timing_expect_failure,tours_ddu,clock_regions,clock_late_lane_fast,$(FLAT_TOP_SDC),\
	    $(call flat_top_fast,$(SELFTEST_LATE_LANE),$(FLAT_LANE_NETLIST),$(FLAT_TOP_FAST_SPEF),$(FLAT_LANE_FAST_SPEF)),\
	    fast_1p32V_m40C lane clock pin spread,clock_good_fast,,fast_1p32V_m40C)
	$(call timing_expect_failure,tours_ddu,clock_regions,clock_tight_insertion_fast,$(FLAT_TOP_SDC),$(FLAT_TOP_GOOD_FAST),\
	    fast_1p32V_m40C apb_clk insertion from the port .* limit 0.300 ns,clock_good_fast,\
	    CLOCK_LIMIT_PORT_CLOCK_INSERTION=0.3,fast_1p32V_m40C)
	$(call timing_good_session,tours_ddu,clock_regions,clock_good_shift,$(FLAT_TOP_SHIFT_SDC),$(FLAT_TOP_GOOD),slow_1p08V_125C,shift)
	$(call timing_expect_failure,tours_ddu,clock_regions,clock_shift_wrong_port,$(FLAT_TOP_SHIFT_WRONG_PORT),$(FLAT_TOP_GOOD),\
	    slow_1p08V_125C scan_clk: no register or SRAM clock pins,clock_good_shift,,slow_1p08V_125C,shift)

clock-report-selftest-lane: timing-selftest-inputs-lane
	$(call timing_good_session,ddu_lane,clock_regions,clock_lane_good,$(FLAT_LANE_SDC),$(FLAT_LANE_GOOD))
	$(call timing_expect_failure,ddu_lane,clock_regions,clock_lane_late_gate,$(FLAT_LANE_SDC),\
	    $(call flat_lane_slow,$(SELFTEST_LATE_GATE),$(FLAT_LANE_SLOW_SPEF)),slow_1p08V_125C ddu_lane skew,clock_lane_good)
	$(call timing_expect_failure,ddu_lane,clock_regions,clock_lane_tight_skew,$(FLAT_LANE_SDC),$(FLAT_LANE_GOOD),\
	    slow_1p08V_125C ddu_lane skew .* limit 0.100 ns,clock_lane_good,CLOCK_LIMIT_SKEW=0.1)
