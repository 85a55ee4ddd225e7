# Synthesis of one level
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR [units]
# LEVEL is ddu_lane or tours_ddu. The top keeps ddu_lane as a black box, since the lane is hardened apart.
# With "units", the same synthesis keeps every module as a unit (optimized across the borders, then
# grouped back into the modules) and writes only OUT_DIR/units.rpt, the cells and area of each module,
# for the area breakdown. Its netlist is never laid out.

lassign $argv level out_dir mode
if {$level ni {ddu_lane tours_ddu} || $out_dir eq "" || $mode ni {"" units}} {
    error "usage: gatesyn tools/synth.tcl ddu_lane|tours_ddu OUT_DIR \[units\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synthesis: $level into $out_dir"

set_thread_count 4

# Libraries, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells kept out of the netlist
# sg13g2_slgcp_1 stands only where the wrapper instantiates it, and sg13g2_lgcp_1 is left free for the
# inferred gates.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Registers as written, with their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Local clock gates on registers with enables
set_clock_gating -cells sg13g2_lgcp_1

if {$mode eq "units"} {
    set_keep_hierarchy -all -across
}

# Sources
set sources [lsort [glob $root/rtl/*.v]]
if {$level eq "tours_ddu"} {
    read_rtl -top tours_ddu -blackbox ddu_lane {*}$sources
} else {
    read_rtl -top ddu_lane {*}$sources
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# Build
file mkdir $out_dir
if {$mode eq "units"} {
    synthesize -effort high
    report_cell_usage > $out_dir/units.rpt
    report_design_area
    puts "synthesis: wrote $out_dir/units.rpt"
} else {
    synthesize -effort high -stages $out_dir/stages

    # Results
    write_netlist $out_dir/$level.v
    write_hints $out_dir/hints
    report_results
    report_cell_usage > $out_dir/cells.rpt
    report_design_area > $out_dir/area.rpt
    report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
    report_wns > $out_dir/wns.rpt
    report_tns >> $out_dir/wns.rpt
    puts "synthesis: wrote $out_dir/$level.v"
}
