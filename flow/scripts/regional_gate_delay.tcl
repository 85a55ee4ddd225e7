# Delay behind the regional gate
#
# The clock plan puts the regional gate first behind the clock pin. The tree builder balances the gated
# branch against the ungated one with the gate as one of its sinks, and drives the gate's clock pin
# through some of its buffers; joining that pin to the root net, as the plan asks, makes the whole gated
# branch early by the delay of the buffers that it left. This hook gives that delay back behind the
# gate: it puts buffers (REGIONAL_GATE_DELAY_BUFFER) between the gate's output and the gated tree, one
# at a time, while the mean late arrival of the gated registers at the slow corner is more than half a
# buffer ahead of the mean of the ungated registers. The gate stays first behind the pin, and the
# balancing that follows evens out the rest.
#
# Environment: REGIONAL_CLOCK_GATE, REGIONAL_GATE_DELAY_BUFFER.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst $::env(REGIONAL_CLOCK_GATE)]
set delay_cell $::env(REGIONAL_GATE_DELAY_BUFFER)

# Register clock pins in the fanout of a net, through buffers, inverters and clock gates; macros and the
# pins of a skipped instance are left out
proc register_clock_pins {net skip} {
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
            if {$inst eq $skip} continue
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

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

set root_net [[$gate findITerm CLK] getNet]
set box [$gate getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set step_delay ""
for {set added 0} {$added <= 12} {incr added} {
    estimate_parasitics -placement
    set gated [register_clock_pins [[$gate findITerm GCLK] getNet] ""]
    set ungated [register_clock_pins $root_net $gate]
    if {![llength $gated] || ![llength $ungated]} {
        error "regional gate delay: [llength $gated] gated and [llength $ungated] ungated registers found"
    }
    set lead [expr {[mean_arrival $ungated] - [mean_arrival $gated]}]
    if {$added > 0} {
        set step_delay [expr {$last_lead - $lead}]
    }
    puts [format "regional gate delay: %d buffers behind %s, gated registers %.3f ns ahead of the %d ungated on average (%d gated)" \
        $added [$gate getName] $lead [llength $ungated] [llength $gated]]
    set half [expr {$step_delay eq "" ? 0.05 : $step_delay / 2.0}]
    if {$lead <= $half || $added == 12} break
    insert_buffer -buffer_cell $delay_cell -net [[[$gate findITerm GCLK] getNet] getName] -buffer_name regional_delay \
        -net_name regional_delay -location $location
    set last_lead $lead
}
detailed_placement
