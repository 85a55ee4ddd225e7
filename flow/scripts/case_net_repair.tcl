# Repair of the nets under case analysis

# The flow's repairs leave the nets that the constraints hold constant as they are, but sign-off holds
# their slew to the limits as well, and scan_en and scan_mode reach every flop and clock gate across
# the level. Repair the nets that the mode ports reach through buffers and inverters once more on the
# global routes, with the case analysis lifted and every other net held, then route the changed nets.
# The repair keeps CASE_REPAIR_SLEW_MARGIN percent of the limit in hand and cuts wires longer than
# CASE_REPAIR_WIRE_UM, because buffers that it put at the driver's end of nets of 1.0 to 1.2 mm to the
# clock gates met the limit on the global routes and missed it by up to 0.18 ns once extracted.
set block [ord::get_db_block]
set case_ports [get_ports $::env(CASE_REPAIR_PORTS)]

# Collect the nets that the mode ports reach through buffers and inverters
set case_nets [dict create]
set pending [lmap port $::env(CASE_REPAIR_PORTS) { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $case_nets [$net getName]]} continue
    dict set case_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# Hold every other signal net for this repair
set held {}
foreach net [$block getNets] {
    if {[dict exists $case_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held $net
}

# Repair with the case analysis lifted, then hold the ports at their functional values again
global_route -start_incremental
unset_case_analysis $case_ports
estimate_parasitics -global_routing
repair_design -slew_margin $::env(CASE_REPAIR_SLEW_MARGIN) -max_wire_length $::env(CASE_REPAIR_WIRE_UM)
set_case_analysis 0 $case_ports
foreach net $held {
    $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "case net repair: [dict size $case_nets] nets behind [llength $case_ports] mode ports repaired, the ports held at 0 again"
