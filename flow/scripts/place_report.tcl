# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
puts "report: $::env(DESIGN_NAME) at global placement"

# Count cells, area and gated flops
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} continue
    incr flops
    # Walk back from the clock pin through buffers and inverters to its driver
    set iterm $clock_pin
    while 1 {
        set driver "NULL"
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
        }
        if {$driver eq "NULL"} break
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *lgcp* $cell]} {
            incr gated
            break
        }
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} break
        set iterm [[$driver getInst] findITerm A]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die [$block getDieArea]
set summary [open $report_dir/3_3_place_summary.txt w]
foreach line [list \
    "die_um [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]]" \
    "core_um [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]]" \
    "cells $cells" \
    "cell_area_um2 [format %.0f $cell_area]" \
    "macro_area_um2 [format %.0f $macro_area]" \
    "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]" \
    "flops $flops" \
    "gated_flops $gated ([format %.1f [expr {$flops ? 100.0 * $gated / $flops : 0}]]%)"] {
    puts "report: $line"
    puts $summary $line
}

# Slow-corner setup: worst paths of core_clk, then the gate enables
report_wns -digits 3
report_tns -digits 3
report_wns -digits 3 > $report_dir/3_3_place_slack.txt
report_tns -digits 3 >> $report_dir/3_3_place_slack.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/3_3_place_checks.txt
report_checks -scenes slow -path_delay max -to [get_clocks core_clk] -group_path_count 1 -format end
report_checks -scenes slow -path_delay max -to [get_clocks core_clk] -group_path_count 20 -format end \
    > $report_dir/3_3_place_endpoints.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $report_dir/3_3_place_hold.txt
close $summary

# Placed DEF
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
puts "report: wrote $::env(RESULTS_DIR)/3_3_place_gp.def"
