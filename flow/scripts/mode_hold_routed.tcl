# Two-mode repair on the routed layout

# The flow repairs the functional mode alone. In the shift mode every root mux selects scan_clk, so the
# paths between the functional domains meet on one clock and need hold of their own, and a hold buffer
# for the shift mode must not cost the functional mode its setup. Both modes are therefore loaded, each
# at every corner, and repaired together on the routed and extracted layout, before fill.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(HOLD_STAGE)
set modes $::env(REPAIR_MODES)
set corners $::env(REPAIR_CORNERS)

# Read every corner's libraries, then the layout
define_corners {*}$corners
foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]

# Make a scene for each mode and corner, then read each mode's constraints with the tree built, so that
# the port budgets follow the mean arrival of that mode's own clocks
foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
puts "routed repair: $stage in the modes [dict keys $modes] at the corners $corners"
# Worst setup and hold slack of each scene
proc scene_slacks {when} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach {delay check} {max setup min hold} {
            with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format end \
                -group_path_count 1 -digits 3]
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            puts "routed repair: $when $scene $check worst slack $worst ns"
        }
    }
}
scene_slacks before

# Repair, route and extract again
if {![info exists ::env(ROUTED_HOLD_TCL)]} {
    error "routed repair: ROUTED_HOLD_TCL names no hook for the routed repair"
}
source $::env(ROUTED_HOLD_TCL)
scene_slacks after
write_db $::env(RESULTS_DIR)/$stage.odb
puts "routed repair: wrote $::env(RESULTS_DIR)/$stage.odb"
