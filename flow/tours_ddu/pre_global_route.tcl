# Top before global routing

# The flow sources this file inside a procedure, so the names that the procedure below reads are global.
global block diode diodes
set block [ord::get_db_block]

# Hold the trunk to its layers again, in this step's session
source $::env(CLOCK_TRUNK_ROUTING_TCL)

# Add antenna diodes at the lanes' edges
# The lanes' abstract carries no antenna areas, so the check of the routed top cannot see the gates that
# a lane input reaches, nor protect a top gate that a lane output drives. Each such net gets a diode,
# beside the lane pin or beside the gate.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set protected {}
proc add_diode {net x y} {
    set name "lane_diode_$::diodes"
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} continue
                set key "[$inst getName]/[[$load getMTerm] getName]"
                if {[dict exists $protected $key]} continue
                dict set protected $key 1
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "diodes: $diodes antenna diodes at the lanes' inputs and at the top's gates that lanes drive"

# Legalize them and join their supplies
detailed_placement
global_connect
check_placement
