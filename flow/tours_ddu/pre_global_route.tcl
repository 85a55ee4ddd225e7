# Top before global routing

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

# Legalize the port buffers and join their supplies
# The nets into the lanes get no diodes here. Each lane input but the clock has a diode of its own beside
# its pin, and the lanes' abstract gives the gate and diffusion areas behind every pin, so the flow's
# antenna repair sees those nets whole.
detailed_placement
global_connect
check_placement
