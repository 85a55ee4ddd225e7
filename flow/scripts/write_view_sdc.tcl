# Constraints of one mode for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
puts "views: $design constraints of the $mode mode"

# Read the final layout and its parasitics, then the mode's constraints with the tree built
read_db $::env(RESULTS_DIR)/6_final.odb
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write them out with every helper resolved, so that the file stands alone
write_sdc -no_timestamp $::env(VIEWS_DIR)/$design.$mode.sdc
puts "views: wrote $::env(VIEWS_DIR)/$design.$mode.sdc"
