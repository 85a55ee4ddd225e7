# Hand-off views of both levels

VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_SIGNOFF ?= $(CURDIR)/build/signoff
VIEW_CORNERS := slow typ fast
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_CHECK_EXE ?= openroad
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEW_SCRIPTS := $(addprefix flow/scripts/,write_view_sdc.tcl write_view_netlist.tcl check_view_sdc.tcl check_views.py)

# One session of a view script on the final layout of a level, logged beside the views:
# $(call view_session,LEVEL,SCRIPT,STEM,OTHER VARIABLES)
view_session = $(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) LOG_DIR=$(VIEW_LOGS)/$(1) \
    RUN_LOG_NAME_STEM=$(3) VIEWS_DIR=$(VIEWS_DIR)/$(1) $(4)

# Write each mode's constraints and the netlist from the final layout: $(call view_sdcs,LEVEL)
view_sdcs = for mode in func shift; do \
	    $(call view_session,$(1),write_view_sdc.tcl,views_$$mode,CORNERS=slow VIEW_MODE=$$mode \
	        VIEW_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc) || exit 1; \
	done; \
	$(call view_session,$(1),write_view_netlist.tcl,views_netlist)

# Sign-off extracts each corner from the layout in its full run of a level: maximum RC at the slow corner,
# nominal at the typical and minimum at the fast. The views take them as they are, with the flow's own
# extraction beside them. $(call view_spefs,LEVEL,RESULTS)
VIEW_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_signoff_spefs = $(foreach corner,$(VIEW_SIGNOFF_CORNERS),$(VIEW_SIGNOFF)/$(1)/parasitics/$(corner).spef)
view_spefs = cp $(VIEW_SIGNOFF)/$(1)/parasitics/slow_1p08V_125C.spef $(VIEWS_DIR)/$(1)/$(1).signoff_slow_maxrc.spef && \
	cp $(VIEW_SIGNOFF)/$(1)/parasitics/typ_1p20V_25C.spef $(VIEWS_DIR)/$(1)/$(1).signoff_typ.spef && \
	cp $(VIEW_SIGNOFF)/$(1)/parasitics/fast_1p32V_m40C.spef $(VIEWS_DIR)/$(1)/$(1).signoff_fast_minrc.spef && \
	cp $(2)/6_final.spef $(VIEWS_DIR)/$(1)/$(1).flow_typ.spef

# Sign-off's parasitics exist only after its full run of the level, so a missing file, or one older than
# the layout, stops the views here
$(call view_signoff_spefs,ddu_lane): $(LANE_FINAL)
	@echo "views: FAIL $@ is missing or older than $(LANE_FINAL); run make signoff-lane first, whose full run extracts it"
	@exit 1

$(call view_signoff_spefs,tours_ddu): $(TOP_FINAL)
	@echo "views: FAIL $@ is missing or older than $(TOP_FINAL); run make signoff-top first, whose full run extracts it"
	@exit 1

# Check a level's views: every file and its contents, then each mode's constraints read alone on the
# netlist in a fresh session, with every parasitics file annotating that netlist. The constraints are
# read in OpenROAD itself rather than in the layout tool, so that no command of the tool that wrote
# them can pass unnoticed.
# $(call view_check,LEVEL,GDS CELLS,LEF,LIBERTY)
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_MACRO_LEF := $(VIEW_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(VIEW_MACROS),$(VIEW_SRAM)/lef/$(macro).lef)
VIEW_MACRO_LIBERTY := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(VIEW_MACROS),$(VIEW_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
# $(call view_sdc_session,LEVEL,SDC,NETLIST,PARASITICS,LEF,LIBERTY)
view_sdc_session = VIEW_DESIGN=$(1) VIEW_SDC=$(2) VIEW_NETLIST=$(3) VIEW_SPEF="$(4)" \
    VIEW_LEF="$(VIEW_MACRO_LEF) $(5)" VIEW_LIBERTY="$(VIEW_MACRO_LIBERTY) $(6)" \
    $(VIEW_CHECK_EXE) -no_splash -exit $(CURDIR)/flow/scripts/check_view_sdc.tcl
define view_check
	$(VIEWS_PYTHON) flow/scripts/check_views.py $(VIEWS_DIR)/$(1) --design $(1) $(foreach cell,$(2),--cell $(cell))
	for mode in func shift; do \
	    $(call view_sdc_session,$(1),$(VIEWS_DIR)/$(1)/$(1).$$mode.sdc,$(VIEWS_DIR)/$(1)/$(1).v,\
	        $$(if [ $$mode = func ]; then ls $(VIEWS_DIR)/$(1)/$(1).*.spef; fi),$(3),$(4)) \
	        > $(VIEW_LOGS)/$(1)/check_$$mode.log 2>&1; \
	    status=$$?; grep '^views:\|^FAIL' $(VIEW_LOGS)/$(1)/check_$$mode.log; \
	    if [ $$status -ne 0 ]; then echo "views: FAIL $(1) $$mode constraints, log in $(VIEW_LOGS)/$(1)/check_$$mode.log"; exit 1; fi; \
	done
endef

LANE_VIEW_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist:3 RM_IHPSG13_1P_256x64_c2_bm_bist:1
TOP_VIEW_CELLS := ddu_lane:4 RM_IHPSG13_2P_256x32_c2_bm_bist:12 RM_IHPSG13_1P_256x64_c2_bm_bist:4

.PHONY: views views-lane views-top
views: views-lane views-top
views-lane: $(VIEWS_DIR)/ddu_lane/ddu_lane.gds
views-top: $(VIEWS_DIR)/tours_ddu/tours_ddu.gds

# The lane's LEF and timing views are its abstract, which the top is built with. The GDS is copied last,
# once every view has passed its check, since make takes it as the mark of a complete folder.
$(VIEWS_DIR)/ddu_lane/ddu_lane.gds: $(LANE_FINAL) $(LANE_ABSTRACT)/ddu_lane.lef $(call view_signoff_spefs,ddu_lane) \
    $(VIEW_SCRIPTS) constraints/ddu_lane.func.sdc constraints/ddu_lane.shift.sdc
	rm -rf $(@D) $(VIEW_LOGS)/ddu_lane
	mkdir -p $(@D) $(VIEW_LOGS)/ddu_lane
	$(call view_sdcs,ddu_lane)
	cp $(LANE_ABSTRACT)/ddu_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/ddu_lane_$(corner).lib) $(@D)/
	$(call view_spefs,ddu_lane,$(LANE_RESULTS))
	cp $(LANE_RESULTS)/6_final.gds $(@D)/ddu_lane.gds.part
	mv $(@D)/ddu_lane.gds.part $(@D)/ddu_lane.gds
	$(call view_check,ddu_lane,$(LANE_VIEW_CELLS),,) || { rm -f $@; exit 1; }
	ls -l $(@D)

# The top's abstract, one timing view a corner in a session of its own, and its pins' antenna areas
# written into the LEF as for the lane. They go to a work folder from which only the LEF and the timing
# views are taken.
TOP_VIEW_WORK = $(VIEW_LOGS)/tours_ddu/abstract
$(VIEWS_DIR)/tours_ddu/tours_ddu.gds: $(TOP_FINAL) $(call view_signoff_spefs,tours_ddu) flow/scripts/write_abstract.tcl \
    flow/scripts/pin_antenna.tcl $(VIEW_SCRIPTS) constraints/tours_ddu.func.sdc constraints/tours_ddu.shift.sdc $(LANE_ABSTRACT)/ddu_lane.lef
	rm -rf $(@D) $(VIEW_LOGS)/tours_ddu
	mkdir -p $(@D) $(TOP_VIEW_WORK)
	for corner in $(VIEW_CORNERS); do \
	    $(call view_session,tours_ddu,write_abstract.tcl,views_abstract_$$corner,CORNERS=$$corner \
	        ABSTRACT_DIR=$(TOP_VIEW_WORK) ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(CURDIR)/constraints/tours_ddu.func.sdc) \
	        || exit 1; \
	done
	$(call view_session,tours_ddu,pin_antenna.tcl,views_abstract_antenna,ABSTRACT_DIR=$(TOP_VIEW_WORK) ABSTRACT_STAGE=6_final)
	cp $(TOP_VIEW_WORK)/tours_ddu.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_WORK)/tours_ddu_$(corner).lib) $(@D)/
	$(call view_sdcs,tours_ddu)
	$(call view_spefs,tours_ddu,$(TOP_RESULTS))
	cp $(TOP_RESULTS)/6_final.gds $(@D)/tours_ddu.gds.part
	mv $(@D)/tours_ddu.gds.part $(@D)/tours_ddu.gds
	$(call view_check,tours_ddu,$(TOP_VIEW_CELLS),$(LANE_ABSTRACT)/ddu_lane.lef,$(LANE_ABSTRACT)/ddu_lane_slow.lib) \
	    || { rm -f $@; exit 1; }
	ls -l $(@D)

# Pin table of the top for the integration notes, from the hand-off abstract
.PHONY: doc-pins
doc-pins: flow/scripts/pin_table.py
	@test -f $(VIEWS_DIR)/tours_ddu/tours_ddu.lef || \
	    { echo "FAIL doc-pins: $(VIEWS_DIR)/tours_ddu/tours_ddu.lef is missing, run make views first"; exit 1; }
	$(VIEWS_PYTHON) flow/scripts/pin_table.py $(VIEWS_DIR)/tours_ddu/tours_ddu.lef doc/pins_tours_ddu.rst --design tours_ddu

# Selftest of the view checks on copies of the lane's views, each with one fault: a fast view that
# carries the slow delays, an input without its gate area, a missing parasitics file, a stray file, the
# constraints with a variable, with a sourced file and with a port that does not exist, the flow's
# netlist without its antenna diodes under sign-off's parasitics, and one macro more expected in the
# layout than it places.
# Each passes only when the check fails for its fault, and the good views pass.
VIEW_SELFTEST = $(VIEW_LOGS)/selftest
VIEW_BAD = $(VIEW_SELFTEST)/ddu_lane
view_files_check = $(VIEWS_PYTHON) flow/scripts/check_views.py $(1) --design ddu_lane $(foreach cell,$(LANE_VIEW_CELLS),--cell $(cell))
view_bad_sdc = $(call view_sdc_session,ddu_lane,$(1),$(VIEWS_DIR)/ddu_lane/ddu_lane.v,$(2),,)

# $(call view_expect_failure,CASE,COMMAND,EXPECTED LINE AFTER 'FAIL views: ')
view_expect_failure = status=0; $(2) > $(VIEW_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	grep -m 3 '^FAIL' $(VIEW_SELFTEST)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL views: $(3)' $(VIEW_SELFTEST)/$(1).log; then \
	    echo "views selftest: $(1) fails as it must"; \
	else \
	    echo "views selftest: FAIL, $(1) was not caught (exit $$status), log in $(VIEW_SELFTEST)/$(1).log"; exit 1; \
	fi

# $(call view_bad_copy,CASE): a copy of the lane's views, sharing the files that the case leaves alone
view_bad_copy = rm -rf $(VIEW_BAD)_$(1) && cp -al $(VIEWS_DIR)/ddu_lane $(VIEW_BAD)_$(1)

.PHONY: views-selftest
views-selftest: $(VIEWS_DIR)/ddu_lane/ddu_lane.gds
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(VIEW_SELFTEST)
	$(call view_files_check,$(VIEWS_DIR)/ddu_lane) > $(VIEW_SELFTEST)/good.log 2>&1 \
	    || { tail -n 5 $(VIEW_SELFTEST)/good.log; echo "views selftest: FAIL, the good views fail"; exit 1; }
	$(call view_bad_copy,slow_as_fast)
	sed 's/^library (ddu_lane_slow)/library (ddu_lane_fast)/; s/nom_voltage : 1.08/nom_voltage : 1.32/' \
	    $(VIEWS_DIR)/ddu_lane/ddu_lane_slow.lib > $(VIEW_BAD)_slow_as_fast/ddu_lane_fast.lib.new
	mv $(VIEW_BAD)_slow_as_fast/ddu_lane_fast.lib.new $(VIEW_BAD)_slow_as_fast/ddu_lane_fast.lib
	@$(call view_expect_failure,slow_as_fast,$(call view_files_check,$(VIEW_BAD)_slow_as_fast),ddu_lane: mean delays .* not in corner order)
	$(call view_bad_copy,gate_missing)
	sed '/^  PIN det_valid$$/,/^  END det_valid$$/{/ANTENNAGATEAREA/d}' $(VIEWS_DIR)/ddu_lane/ddu_lane.lef \
	    > $(VIEW_BAD)_gate_missing/ddu_lane.lef.new
	mv $(VIEW_BAD)_gate_missing/ddu_lane.lef.new $(VIEW_BAD)_gate_missing/ddu_lane.lef
	@$(call view_expect_failure,gate_missing,$(call view_files_check,$(VIEW_BAD)_gate_missing),ddu_lane: LEF pin det_valid (input, no gate area))
	$(call view_bad_copy,spef_missing)
	rm $(VIEW_BAD)_spef_missing/ddu_lane.signoff_fast_minrc.spef
	@$(call view_expect_failure,spef_missing,$(call view_files_check,$(VIEW_BAD)_spef_missing),ddu_lane: ddu_lane.signoff_fast_minrc.spef is missing)
	$(call view_bad_copy,stray_file)
	echo "create_clock -period 7.5 [get_ports core_clk]" > $(VIEW_BAD)_stray_file/ddu_lane_slow.sdc
	@$(call view_expect_failure,stray_file,$(call view_files_check,$(VIEW_BAD)_stray_file),ddu_lane: ddu_lane_slow.sdc is no hand-off view)
	@$(call view_expect_failure,macro_count,$(call view_files_check,$(VIEWS_DIR)/ddu_lane) \
	    --cell RM_IHPSG13_2P_256x32_c2_bm_bist:4,ddu_lane: GDS places RM_IHPSG13_2P_256x32_c2_bm_bist 3 times. not 4)
	$(call view_sdc_session,ddu_lane,$(VIEWS_DIR)/ddu_lane/ddu_lane.func.sdc,$(VIEWS_DIR)/ddu_lane/ddu_lane.v,,,) \
	    > $(VIEW_SELFTEST)/good_sdc.log 2>&1 || { tail -n 5 $(VIEW_SELFTEST)/good_sdc.log; echo "views selftest: FAIL, the good constraints fail"; exit 1; }
	cp $(VIEWS_DIR)/ddu_lane/ddu_lane.func.sdc $(VIEW_SELFTEST)/variable.sdc
	echo 'set_input_delay {*}$$core_outside -max 3.0 [get_ports det_valid]' >> $(VIEW_SELFTEST)/variable.sdc
	@$(call view_expect_failure,variable,$(call view_bad_sdc,$(VIEW_SELFTEST)/variable.sdc),line .* reads a variable)
	cp $(VIEWS_DIR)/ddu_lane/ddu_lane.func.sdc $(VIEW_SELFTEST)/sourced.sdc
	echo 'source /opt/signoff/sdc.tcl' >> $(VIEW_SELFTEST)/sourced.sdc
	@$(call view_expect_failure,sourced,$(call view_bad_sdc,$(VIEW_SELFTEST)/sourced.sdc),line .source /opt/signoff/sdc.tcl. is no plain constraint)
	cp $(VIEWS_DIR)/ddu_lane/ddu_lane.func.sdc $(VIEW_SELFTEST)/missing_port.sdc
	echo 'set_input_delay 1.0 -clock core_clk [get_ports no_such_port]' >> $(VIEW_SELFTEST)/missing_port.sdc
	@$(call view_expect_failure,missing_port,$(call view_bad_sdc,$(VIEW_SELFTEST)/missing_port.sdc),reading .*missing_port.sdc: .*no_such_port)
	@$(call view_expect_failure,netlist_without_diodes,VIEW_DESIGN=ddu_lane VIEW_SDC=$(VIEWS_DIR)/ddu_lane/ddu_lane.func.sdc \
	    VIEW_NETLIST=$(LANE_RESULTS)/6_final.v VIEW_SPEF=$(VIEWS_DIR)/ddu_lane/ddu_lane.signoff_slow_maxrc.spef \
	    VIEW_LEF="$(VIEW_MACRO_LEF)" VIEW_LIBERTY="$(VIEW_MACRO_LIBERTY)" \
	    $(VIEW_CHECK_EXE) -no_splash -exit $(CURDIR)/flow/scripts/check_view_sdc.tcl,reading .*signoff_slow_maxrc.spef: .*ANTENNA)
	rm -rf $(VIEW_BAD)_*
	@echo "views selftest: PASS, every bad view was caught"
