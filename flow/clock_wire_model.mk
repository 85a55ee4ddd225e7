# Clock-net wire model of the flow against sign-off's extraction, on each level's final layout
#
# Every clock net's worst load slew and stage delay at the slow corner, by the placement estimate of the
# flow's wire model and by sign-off's extraction of the same layout (flow/scripts/clock_wire_model.tcl).
# The check passes where at least WIRE_MODEL_MIN_SHARE percent of a level's clock nets have an estimated
# slew within 10% of the extracted one, and every clock net is extracted. Per-net readings and the ratio
# distribution by segment are written beside the summary.

WIRE_MODEL_MIN_SHARE := 95
WIRE_MODEL_BUILD := $(TIMING_CHECKS_BUILD)/wire_model
WIRE_MODEL_SPEF_CORNER := slow_1p08V_125C
WIRE_MODEL_GATES := sg13g2_*lgcp_1
WIRE_MODEL_TRUNK := clock_trunk_* clock_top_root*

# One level: $(call wire_model_session,LEVEL,STEM,SPEF,OTHER VARIABLES)
wire_model_session = $(call layout_make,$(1)) run CORNERS=slow NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(WIRE_MODEL_BUILD)/logs \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_wire_model.tcl RUN_LOG_NAME_STEM=$(2) WM_STAGE=6_final WM_SPEF=$(3) \
    WM_SDC=$(CURDIR)/constraints/$(1).func.sdc WM_OUT=$(WIRE_MODEL_BUILD)/$(2) WM_CLOCK_GATES='$(WIRE_MODEL_GATES)' \
    WM_TRUNK='$(WIRE_MODEL_TRUNK)' WM_MIN_SHARE=$(WIRE_MODEL_MIN_SHARE) $(4)

.PHONY: clock-wire-model clock-wire-model-selftest
clock-wire-model:
	mkdir -p $(WIRE_MODEL_BUILD)
	@status=0; \
	for level in ddu_lane tours_ddu; do \
	    spef=$(SIGNOFF_BUILD)/$$level/parasitics/$(WIRE_MODEL_SPEF_CORNER).spef; \
	    if [ ! -f $$spef ]; then echo "FAIL clock-wire-model: $$spef is missing"; status=1; continue; fi; \
	    $(call wire_model_session,$$level,wire_model_$$level,$$spef) > $(WIRE_MODEL_BUILD)/wire_model_$$level.log 2>&1 \
	        || status=1; \
	    cat $(WIRE_MODEL_BUILD)/wire_model_$$level.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL clock-wire-model: see $(WIRE_MODEL_BUILD)"; exit 1; fi; \
	echo "clock-wire-model: PASS both levels, summaries in $(WIRE_MODEL_BUILD)"

# Selftest: the lane's final layout judged with the platform's own wire values (release 1.2's model,
# 85% of the lane's clock nets within 10% on that release) and against a missing extraction must each
# fail for its own reason, and the flow's model must pass on the same layout.
clock-wire-model-selftest:
	mkdir -p $(WIRE_MODEL_BUILD)
	@spef=$(SIGNOFF_BUILD)/ddu_lane/parasitics/$(WIRE_MODEL_SPEF_CORNER).spef; \
	test -f $$spef || { echo "selftest: FAIL $$spef is missing"; exit 1; }; \
	$(call wire_model_session,ddu_lane,selftest_wire_model_good,$$spef) > $(WIRE_MODEL_BUILD)/selftest_good.log 2>&1 \
	    || { tail -n 5 $(WIRE_MODEL_BUILD)/selftest_good.log; echo "selftest: FAIL the flow's wire model fails"; exit 1; }; \
	status=0; \
	$(call wire_model_session,ddu_lane,selftest_wire_model_platform,$$spef,WM_RC_TCL=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl) \
	    > $(WIRE_MODEL_BUILD)/selftest_platform.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^wire model: FAIL .* estimated slews within 10% of extraction' \
	    $(WIRE_MODEL_BUILD)/selftest_wire_model_platform.txt; then \
	    echo "selftest: the platform's wire values fail as they must"; \
	    grep '^all\|^wire model' $(WIRE_MODEL_BUILD)/selftest_wire_model_platform.txt; \
	else echo "selftest: FAIL the platform's wire values were not caught (exit $$status)"; exit 1; fi; \
	status=0; \
	$(call wire_model_session,ddu_lane,selftest_wire_model_no_spef,$(WIRE_MODEL_BUILD)/missing.spef) \
	    > $(WIRE_MODEL_BUILD)/selftest_no_spef.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^wire model: PASS' $(WIRE_MODEL_BUILD)/selftest_no_spef.log; then \
	    echo "selftest: a missing extraction fails as it must"; \
	else echo "selftest: FAIL a missing extraction was not caught (exit $$status)"; exit 1; fi; \
	echo "clock wire model selftest: PASS"
