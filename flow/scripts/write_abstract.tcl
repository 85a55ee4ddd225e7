# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set out_dir $::env(ABSTRACT_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out_dir
puts "abstract: $design at the $view_corner corner"

# Copy the constraints without their driving cells. Those lines name the slow library, and the model
# would add the driver's delay to every arc.
set stage $::env(ABSTRACT_STAGE)
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] \n]
close $source
set sdc [open $out_dir/${design}_$view_corner.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $sdc

# Load the design with this corner's libraries alone
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set ::clock_tree_built [expr {$stage ne "3_3_place_gp"}]
if {$::clock_tree_built} {
    # Read the parasitics ahead of the constraints, since the port budgets follow the clock arrivals.
    read_spef $::env(RESULTS_DIR)/$stage.spef
    read_sdc $out_dir/${design}_$view_corner.sdc
    set_propagated_clock [all_clocks]
    report_parasitic_annotation
} else {
    read_sdc $out_dir/${design}_$view_corner.sdc
    estimate_parasitics -placement
}
puts "abstract: $stage with [expr {$::clock_tree_built ? "its extracted parasitics and built tree" : "placement estimates"}]"

# Timing view, without the source latency of the clock
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $out_dir/${design}_$view_corner.lib
puts "abstract: wrote $out_dir/${design}_$view_corner.lib"

# Layout view, written once. The occupied layers are blocked whole, but for ABSTRACT_OPEN_LAYER where it
# is given: the lane has only its supply straps on TopMetal1, which stay as pins, and the top's clock
# trunk crosses between them.
if {$view_corner eq "slow"} {
    set open_layer [expr {[info exists ::env(ABSTRACT_OPEN_LAYER)] ? $::env(ABSTRACT_OPEN_LAYER) : ""}]
    write_abstract_lef -bloat_occupied_layers $out_dir/${design}_blocked.lef
    set source [open $out_dir/${design}_blocked.lef]
    set lines [split [read $source] \n]
    close $source
    set lef [open $out_dir/$design.lef w]
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} { set in_obstruction 1 }
        if {$in_obstruction && $word eq "LAYER"} { set skipping [expr {[lindex $line 1] eq $open_layer}] }
        if {$in_obstruction && $word eq "END"} { set in_obstruction 0; set skipping 0 }
        if {!$skipping} { puts $lef $line }
    }
    close $lef
    file delete $out_dir/${design}_blocked.lef
    puts "abstract: wrote $out_dir/$design.lef[expr {$open_layer eq "" ? "" : " with $open_layer open between its pins"}]"
}
