# Shift-mode balance of the root muxes
#
# In the shift mode every root mux selects scan_clk, so the APB and host-link registers and the core
# registers run on one clock, and the paths between them (the synchronizers, the chains' crossings) are
# timed for hold. The APB and host-link trees are built for their own clocks and are far shallower than
# the core tree, which runs through the trunk, the lanes' depth and the top's balance buffers, so their
# registers are clocked early in this mode and every such path needs hold cells. This hook delays the
# scan clock at the scan input (A1) of each mux in SHIFT_BALANCE_MUXES, one buffer at a time, while the
# mean late arrival of the registers behind that mux at the slow corner is more than half a buffer ahead
# of the mean of the registers behind SHIFT_BALANCE_REFERENCE. The functional clocks pass the muxes'
# other input and are left as they are.
#
# Environment: SHIFT_BALANCE_MUXES, SHIFT_BALANCE_REFERENCE, SHIFT_BALANCE_BUFFER.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell $::env(SHIFT_BALANCE_BUFFER)

# Register clock pins behind a net, through buffers, inverters and clock gates; macros and blocks are
# left out
proc shift_balance_registers {net} {
    set pins {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set gclk [$inst findITerm GCLK]
            if {$gclk ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [$gclk getNet] ne "NULL"} { lappend nets [$gclk getNet] }
                continue
            }
            if {[$master isSequential]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $pins
}

proc shift_balance_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

set reference [$block findInst $::env(SHIFT_BALANCE_REFERENCE)]
if {$reference eq "NULL"} { error "shift balance: no reference mux $::env(SHIFT_BALANCE_REFERENCE)" }
foreach name $::env(SHIFT_BALANCE_MUXES) {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} { error "shift balance: no mux $name" }
    set box [$mux getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set step ""
    for {set added 0} {$added <= 24} {incr added} {
        estimate_parasitics -placement
        set own [shift_balance_registers [[$mux findITerm X] getNet]]
        set core [shift_balance_registers [[$reference findITerm X] getNet]]
        if {![llength $own] || ![llength $core]} {
            error "shift balance: [llength $own] registers behind $name and [llength $core] behind the reference"
        }
        set lead [expr {[shift_balance_mean $core] - [shift_balance_mean $own]}]
        if {$added > 0} { set step [expr {$last_lead - $lead}] }
        puts [format "shift balance: %d buffers ahead of %s/A1, its %d registers %.3f ns ahead of the %d core registers on average" \
            $added $name [llength $own] $lead [llength $core]]
        set half [expr {$step eq "" ? 0.05 : $step / 2.0}]
        if {$lead <= $half || $added == 24} break
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/A1] -buffer_name shift_balance \
            -net_name shift_balance -location $location
        set last_lead $lead
    }
}
detailed_placement
