# Top before global routing

# The flow sources this file inside a procedure, so the names that the procedure below reads are global.
global block diode diodes port_buffer
set block [ord::get_db_block]

# Hold the trunk to its layers again, in this step's session
source $::env(CLOCK_TRUNK_ROUTING_TCL)

# Buffer the inputs that reach logic straight from their port
# The scan chains are stitched after the port buffers are placed, so a chain's first flop can hang on
# its scan input's net alone. Each input that drives anything but one buffer or delay cell gets a buffer.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match *_clk [$bterm getName]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 1} continue
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ base
    set base [string trimright $base _]
    set inst [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
    set output [odb::dbNet_create $block ${base}_buffered]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr port_buffers
    puts "ports: buffer added at [$bterm getName]"
}
puts "ports: $port_buffers inputs buffered"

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
