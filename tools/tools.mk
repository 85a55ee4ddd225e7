# Tool binaries and their command lines

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# Synthesis of one level: $(call run_synthesis,LEVEL,OUT_DIR)
run_synthesis = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1; status=$$?; tail -n 25 $(2)/synth.log; exit $$status

# The same synthesis with every module kept as a unit, for the area by unit: $(call run_unit_synthesis,LEVEL,OUT_DIR)
run_unit_synthesis = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) units > $(2)/units.log 2>&1; status=$$?; \
    tail -n 5 $(2)/units.log; exit $$status

# Place and route: the layout flow runs the router in place of its own binary. laypnr's tree builder
# takes a skew bound (CTS_MAX_SKEW of the level's config) and the slew limit at the register pins
# (CTS_MAX_SLEW), and balances without trading skew for the data paths (-no_timing); its
# repair_clock_tree evens out the tree once the regional gate has been moved ahead of it. The wire model
# of every estimate is laypnr's reading of the kit's extraction rules (wire_model.tcl).
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS='-max_skew $$(CTS_MAX_SKEW) -max_sink_slew $$(CTS_MAX_SLEW) -no_timing' \
    CLOCK_BALANCE_TCL=$(CURDIR)/tools/clock_balance.tcl CLOCK_TRUNK_ROUTING_TCL=$(CURDIR)/tools/trunk_routing.tcl \
    ROUTED_HOLD_TCL=$(CURDIR)/tools/routed_hold.tcl LAYER_PARASITICS_FILE=$(CURDIR)/tools/wire_model.tcl \
    WIRE_RULES_FILE=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
