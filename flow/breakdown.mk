# Standard-cell area and workload power of each level, by unit and by class
#
# make cell-breakdown writes build/breakdown/LEVEL.rst for the lane and the top from the final layout,
# the synthesized netlist, a synthesis that keeps every module as a unit, and the per-instance power and
# the figures of that level's sign-off run (BREAKDOWN_SIGNOFF, by default the full run of make signoff).
# The selftest feeds the script a power table that lacks one instance, a DEF with a cell that the LEF
# does not know, and a sign-off report whose cell area is off by 1%, and passes only if each fails.

BREAKDOWN_SIGNOFF ?= $(CURDIR)/build/signoff
BREAKDOWN_DIR := $(CURDIR)/build/breakdown
BREAKDOWN_FLOW ?= $(FLOW_BUILD)
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(BREAKDOWN_DIR)/%/units.rpt: $(FLOW_RTL) constraints/%.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call run_unit_synthesis,$*,$(@D))

# $(call cell_breakdown,LEVEL,DEF,POWER,REPORT,OUT,EXTRA_LEF)
cell_breakdown = $(PYTHON) flow/scripts/cell_breakdown.py --level $(1) --def $(2) --lef $(CELL_LEF) $(6) \
    --synth $(BREAKDOWN_FLOW)/$(1)/synth/$(1).v --units $(BREAKDOWN_DIR)/$(1)/units.rpt --power $(3) --report $(4) \
    $(if $(5),--out $(5))
breakdown_final = $(BREAKDOWN_FLOW)/$(1)/results/ihp-sg13g2/$(1)/base/6_final.def
breakdown_lane_lef = --lef $(BREAKDOWN_FLOW)/ddu_lane/abstract/ddu_lane.lef

.PHONY: cell-breakdown cell-breakdown-selftest
cell-breakdown: $(BREAKDOWN_DIR)/ddu_lane/units.rpt $(BREAKDOWN_DIR)/tours_ddu/units.rpt flow/scripts/cell_breakdown.py
	$(call cell_breakdown,ddu_lane,$(call breakdown_final,ddu_lane),$(BREAKDOWN_SIGNOFF)/ddu_lane/power/instances.tsv,$(BREAKDOWN_SIGNOFF)/ddu_lane/report.json,$(BREAKDOWN_DIR)/ddu_lane.rst,)
	$(call cell_breakdown,tours_ddu,$(call breakdown_final,tours_ddu),$(BREAKDOWN_SIGNOFF)/tours_ddu/power/instances.tsv,$(BREAKDOWN_SIGNOFF)/tours_ddu/report.json,$(BREAKDOWN_DIR)/tours_ddu.rst,$(breakdown_lane_lef))

BAD_BREAKDOWN_DIR := $(BREAKDOWN_DIR)/bad
check_bad_breakdown = status=0; $(call cell_breakdown,ddu_lane,$(2),$(3),$(4),,) > $(BAD_BREAKDOWN_DIR)/$(1).log 2>&1 \
    || status=$$?; grep 'cell breakdown: FAIL' $(BAD_BREAKDOWN_DIR)/$(1).log; \
    if [ $$status -ne 0 ] && grep -q 'cell breakdown: FAIL ddu_lane: $(5)' $(BAD_BREAKDOWN_DIR)/$(1).log; then \
        echo "cell breakdown selftest: $(1) fails as it must"; \
    else echo "cell breakdown selftest: FAIL, $(1) was not caught (exit $$status)"; exit 1; fi

cell-breakdown-selftest: $(BREAKDOWN_DIR)/ddu_lane/units.rpt flow/scripts/cell_breakdown.py
	rm -rf $(BAD_BREAKDOWN_DIR)
	mkdir -p $(BAD_BREAKDOWN_DIR)
	sed '2d' $(BREAKDOWN_SIGNOFF)/ddu_lane/power/instances.tsv > $(BAD_BREAKDOWN_DIR)/missing.tsv
	sed '0,/ sg13g2_nand2_1 + PLACED/s// sg13g2_nand2_9 + PLACED/' $(call breakdown_final,ddu_lane) > $(BAD_BREAKDOWN_DIR)/unknown.def
	$(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); r["figures"]["cell_area_um2"]*=1.01; \
	    json.dump(r,open(sys.argv[2],"w"))' $(BREAKDOWN_SIGNOFF)/ddu_lane/report.json $(BAD_BREAKDOWN_DIR)/area.json
	@$(call check_bad_breakdown,missing_instance,$(call breakdown_final,ddu_lane),$(BAD_BREAKDOWN_DIR)/missing.tsv,$(BREAKDOWN_SIGNOFF)/ddu_lane/report.json,power table and DEF differ)
	@$(call check_bad_breakdown,unknown_cell,$(BAD_BREAKDOWN_DIR)/unknown.def,$(BREAKDOWN_SIGNOFF)/ddu_lane/power/instances.tsv,$(BREAKDOWN_SIGNOFF)/ddu_lane/report.json,placed cell .* has no size in the LEF)
	@$(call check_bad_breakdown,area_off,$(call breakdown_final,ddu_lane),$(BREAKDOWN_SIGNOFF)/ddu_lane/power/instances.tsv,$(BAD_BREAKDOWN_DIR)/area.json,standard-cell area .* differs)
