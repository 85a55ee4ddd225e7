# Clock-tree slew on the final layout of each level

# The check runs at the typical corner too, with the kit's typical cell and macro views and sign-off's
# typical extraction.
CLOCK_SLEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
flat_liberty_typ_1p20V_25C := $(FLAT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(FLAT_MACROS),$(FLAT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
CLOCK_SLEW_SUMMARY := $(TIMING_CHECKS_BUILD)/clock_slew.txt

# Each level in both modes at every corner, one session after another. The lane runs first and the top
# runs even when the lane fails.
.PHONY: clock-slew clock-slew-lane clock-slew-top clock-slew-selftest clock-slew-selftest-inputs
clock-slew-lane clock-slew-top: FLAT_CORNERS := $(CLOCK_SLEW_CORNERS)

clock-slew-lane:
	$(call timing_sessions,ddu_lane,clock_slew,flat_lane_given,clock_slew_lane,func shift)

clock-slew-top:
	$(call timing_sessions,tours_ddu,clock_slew,flat_top_given,clock_slew_top,func shift)

clock-slew:
	@status=0; \
	$(MAKE) --no-print-directory clock-slew-lane || status=1; \
	$(MAKE) --no-print-directory clock-slew-top || status=1; \
	cat $(TIMING_CHECKS_BUILD)/clock_slew_lane.txt $(TIMING_CHECKS_BUILD)/clock_slew_top.txt > $(CLOCK_SLEW_SUMMARY) \
	    || status=1; \
	over=$$(grep -c '^FAIL .*over the limit$$' $(CLOCK_SLEW_SUMMARY)); \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL clock-slew: a session failed or a pin is over its limit ($$over groups over), summary in $(CLOCK_SLEW_SUMMARY)" \
	        | tee -a $(CLOCK_SLEW_SUMMARY); \
	    exit 1; \
	fi; \
	echo "clock-slew: PASS every clock pin of both levels within its limit, summary in $(CLOCK_SLEW_SUMMARY)" \
	    | tee -a $(CLOCK_SLEW_SUMMARY)

# Selftest. The release layouts break the limit, so the passing reference is a copy of each level's
# functional constraints with the clock-path limit relaxed to 0.75 ns, and the session on it must pass.
# The lane's copies with that limit tightened to 0.05 ns and removed, with the clock moved to a data port,
# and a session without the lane's parasitics, and the top's relaxed copy without the limit on out_clk,
# must each fail with its own line, which the passing reference must not show.
slew_selftest_sdc = $(TIMING_SELFTEST_BUILD)/slew_$(1)_$(2).sdc
CLOCK_SLEW_LANE_RELAXED := $(call slew_selftest_sdc,ddu_lane,relaxed)
CLOCK_SLEW_TOP_RELAXED := $(call slew_selftest_sdc,tours_ddu,relaxed)

clock-slew-selftest-inputs:
	mkdir -p $(TIMING_SELFTEST_BUILD)
	for level in ddu_lane tours_ddu; do \
	    sed 's/-clock_path 0\.20 /-clock_path 0.75 /' constraints/$$level.func.sdc > $(call slew_selftest_sdc,$${level},relaxed); \
	    grep -q -- '-clock_path 0.75 ' $(call slew_selftest_sdc,$${level},relaxed) || exit 1; \
	done
	sed 's/-clock_path 0\.20 /-clock_path 0.05 /' constraints/ddu_lane.func.sdc > $(call slew_selftest_sdc,ddu_lane,tight)
	grep -q -- '-clock_path 0.05 ' $(call slew_selftest_sdc,ddu_lane,tight)
	sed '/-clock_path/d' constraints/ddu_lane.func.sdc > $(call slew_selftest_sdc,ddu_lane,unlimited)
	! grep -q -- '-clock_path' $(call slew_selftest_sdc,ddu_lane,unlimited)
	sed 's/^\(create_clock .*\)\[get_ports core_clk\]$$/\1[get_ports det_valid]/' constraints/ddu_lane.func.sdc \
	    > $(call slew_selftest_sdc,ddu_lane,data_port)
	grep -q '^create_clock .*get_ports det_valid' $(call slew_selftest_sdc,ddu_lane,data_port)
	sed 's/{core_clk apb_clk out_clk}/{core_clk apb_clk}/' $(CLOCK_SLEW_TOP_RELAXED) > $(call slew_selftest_sdc,tours_ddu,out_unlimited)
	grep -q -- '-clock_path 0.75 \[get_clocks {core_clk apb_clk}\]' $(call slew_selftest_sdc,tours_ddu,out_unlimited)

clock-slew-selftest: clock-slew-selftest-inputs
	$(call timing_good_session,ddu_lane,clock_slew,slew_lane_relaxed,$(CLOCK_SLEW_LANE_RELAXED),$(FLAT_LANE_GOOD))
	@grep -q '^slew: PASS' $(TIMING_SELFTEST_BUILD)/slew_lane_relaxed.log \
	    || { echo "selftest: FAIL the lane does not pass with relaxed limits"; exit 1; }
	$(call timing_expect_failure,ddu_lane,clock_slew,slew_lane_tight,$(call slew_selftest_sdc,ddu_lane,tight),$(FLAT_LANE_GOOD),\
	    func slow_1p08V_125C core_clk ddu_lane leaves: worst .* limit 0.0500 ns.* over the limit,slew_lane_relaxed)
	$(call timing_expect_failure,ddu_lane,clock_slew,slew_lane_unlimited,$(call slew_selftest_sdc,ddu_lane,unlimited),\
	    $(FLAT_LANE_GOOD),func slow_1p08V_125C core_clk: a clock tree of [0-9]* pins but no clock-path slew limit,slew_lane_relaxed)
	$(call timing_expect_failure,ddu_lane,clock_slew,slew_lane_data_port,$(call slew_selftest_sdc,ddu_lane,data_port),\
	    $(FLAT_LANE_GOOD),func slow_1p08V_125C core_clk: no flop. latch or SRAM clock pins,slew_lane_relaxed)
	$(call timing_expect_failure,ddu_lane,clock_slew,slew_lane_missing_spef,$(CLOCK_SLEW_LANE_RELAXED),\
	    $(call flat_lane_slow,$(FLAT_LANE_NETLIST),$(TIMING_SELFTEST_BUILD)/missing.spef),missing file,slew_lane_relaxed)
	$(call timing_good_session,tours_ddu,clock_slew,slew_top_relaxed,$(CLOCK_SLEW_TOP_RELAXED),$(FLAT_TOP_GOOD))
	@grep -q '^slew: PASS' $(TIMING_SELFTEST_BUILD)/slew_top_relaxed.log \
	    || { echo "selftest: FAIL the top does not pass with relaxed limits"; exit 1; }
	$(call timing_expect_failure,tours_ddu,clock_slew,slew_top_out_unlimited,$(call slew_selftest_sdc,tours_ddu,out_unlimited),\
	    $(FLAT_TOP_GOOD),func slow_1p08V_125C out_clk: a clock tree of [0-9]* pins but no clock-path slew limit,slew_top_relaxed)
	@echo "clock slew selftest: PASS, every bad input fails for its own reason and the relaxed inputs pass"
