# Scan swap of flops and clock gates

set block [ord::get_db_block]
set db [ord::get_db]

# Each flop and its scan twin, which adds SCD and SCE and keeps every other pin. The local clock gates
# that synthesis inferred have no test enable, so they go to the gate that has one (SCE), which holds
# them open in shift.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_lgcp_1 sg13g2_slgcp_1
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops and gates first, since the loop below replaces them
set swaps {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend swaps $inst
    }
}

# Replace each by its twin under the same name. The router has no command to swap a master for one with
# more pins, so the instance is made again and its signal pins joined to the same nets.
set flops 0
set gates 0
foreach inst $swaps {
    if {[string match *lgcp* [[$inst getMaster] getName]]} { incr gates } else { incr flops }
    set name [$inst getName]
    set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
}
puts "scan: $flops flops and $gates clock gates swapped for their scan twins, enables on [$scan_enable getName]"

# Read the constraints again, so that the pins they name (the gate-enable group) are those of the new
# instances. The replaced instances took their pins out of the constraints.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
