# Hand-off views of both levels

VIEWS_DIR := $(CURDIR)/build/views
VIEW_CORNERS := slow typ fast

# Write each mode's constraints from the final layout: $(call view_sdcs,LEVEL)
view_sdcs = for mode in func shift; do \
	    $(call layout_make,$(1)) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/write_view_sdc.tcl \
	        RUN_LOG_NAME_STEM=views_$$mode VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
	        VIEWS_DIR=$(VIEWS_DIR)/$(1) || exit 1; \
	done

# Copy the final netlist, parasitics and GDS of a level: $(call view_copies,LEVEL,RESULTS)
view_copies = cp $(2)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v && cp $(2)/6_final.spef $(VIEWS_DIR)/$(1)/$(1).spef && \
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds

.PHONY: views views-lane views-top
views: views-lane views-top
views-lane: $(VIEWS_DIR)/ddu_lane/ddu_lane.gds
views-top: $(VIEWS_DIR)/tours_ddu/tours_ddu.gds

# The lane's LEF and timing views are its abstract, which the top is built with
$(VIEWS_DIR)/ddu_lane/ddu_lane.gds: $(LANE_FINAL) $(LANE_ABSTRACT)/ddu_lane.lef flow/scripts/write_view_sdc.tcl \
    constraints/ddu_lane.func.sdc constraints/ddu_lane.shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call view_sdcs,ddu_lane)
	cp $(LANE_ABSTRACT)/ddu_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT)/ddu_lane_$(corner).lib) $(@D)/
	$(call view_copies,ddu_lane,$(LANE_RESULTS))
	ls -l $(@D)

# The top's abstract, one timing view a corner in a session of its own
$(VIEWS_DIR)/tours_ddu/tours_ddu.gds: $(TOP_FINAL) flow/scripts/write_abstract.tcl flow/scripts/write_view_sdc.tcl \
    constraints/tours_ddu.func.sdc constraints/tours_ddu.shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	    $(call layout_make,tours_ddu) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	        RUN_LOG_NAME_STEM=views_abstract_$$corner ABSTRACT_DIR=$(@D) ABSTRACT_STAGE=6_final \
	        ABSTRACT_SDC=$(CURDIR)/constraints/tours_ddu.func.sdc || exit 1; \
	done
	$(call view_sdcs,tours_ddu)
	$(call view_copies,tours_ddu,$(TOP_RESULTS))
	ls -l $(@D)
