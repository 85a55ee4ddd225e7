# Macro clock trim

# The tree builder clocks the SRAMs well ahead of the registers, which helps their read paths and input
# hold, but the partition's skew limit counts their clock pins too. Put a buffer in front of each SRAM
# clock pin that arrives more than MACRO_CLOCK_LEAD ns ahead of the latest register at the slow corner,
# one at a time, so that the lead stays under the limit with room for routing.
set lead_limit $::env(MACRO_CLOCK_LEAD)
set trim_buffer $::env(MACRO_CLOCK_BUFFER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement

    # Find the latest register and the macro clock pins
    set latest 0.0
    set macro_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach name {A_CLK B_CLK} {
                set iterm [$inst findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend macro_pins [get_pins [$inst getName]/$name] }
            }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
            set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
        }
    }

    # Delay the pins that lead by too much
    set trimmed 0
    set worst 0.0
    foreach pin $macro_pins {
        set lead [expr {$latest - [get_property $pin arrival_max_rise]}]
        set worst [expr {max($worst, $lead)}]
        if {$lead <= $lead_limit} continue
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $trim_buffer -load_pins $pin -buffer_name macro_clock -net_name macro_clock \
            -location $location
        incr trimmed
    }
    puts [format "macro clock trim: round %d, latest register at %.3f ns, largest lead %.3f ns against %.3f ns, %d pins delayed" \
        $round $latest $worst $lead_limit $trimmed]
    if {$trimmed == 0} break
}
