# Hold repair in a second mode

# The flow repairs the functional mode alone. In the shift mode every root mux selects scan_clk, so the
# paths between the functional domains meet on one clock and need hold of their own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(HOLD_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HOLD_MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "mode hold: $stage with $::env(HOLD_MODE_SDC)"

# Repair the slews of this mode's clocks too, where the level asks for it
if {[info exists ::env(MODE_CLOCK_SLEW_REPAIR_TCL)]} {
    source $::env(MODE_CLOCK_SLEW_REPAIR_TCL)
}

# Balance the root muxes' scan inputs in this mode, where the level asks for it
if {[info exists ::env(SHIFT_BALANCE_TCL)]} {
    source $::env(SHIFT_BALANCE_TCL)
}
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair hold and legalize the new cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/$stage.odb
puts "mode hold: wrote $::env(RESULTS_DIR)/$stage.odb"
