# Lane before global routing

# Add an antenna diode beside each input pin
# The top's wires reach the gates behind a lane input through its pin alone, and the top has no rows
# beside the lane's west edge to hold a diode of its own. A diode at the pin, joined on the pin's layer
# or below, protects those gates from every wire of the top, and the abstract gives the top its
# diffusion area. The clock input is left out, since a diode there would load the root of the built
# tree.
set block [ord::get_db_block]
set pin_diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] == 0} continue
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ base
    set inst [odb::dbInst_create $block $pin_diode [string trimright $base _]_pin_diode]
    # Lift the port buffers' hold on the net for the diode alone
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr diodes
}
puts "diodes: $diodes antenna diodes at the lane's inputs"

# Legalize them and join their supplies
detailed_placement
global_connect
check_placement

# Keep the design repair after global routing ROUTE_CAP_MARGIN percent under each pin's capacitance limit.
# The SRAMs' outputs allow 64 fF, and the estimate of global routing reads a long net lower than sign-off's
# extraction: a weight SRAM output with 337 um of wire to its one buffer read 65.3 fF at sign-off (release
# 1.4's first build) while the repair, with no margin, left it.
set ::env(CAP_MARGIN) $::env(ROUTE_CAP_MARGIN)
puts "repair after global routing with a capacitance margin of $::env(CAP_MARGIN)%"
