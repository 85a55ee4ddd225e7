# Lane pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Put the clock at the middle of the north edge, under the top's trunk.
place_pin -pin_name core_clk -layer Metal2 -location [list $middle_x $die_top] -force_to_die_boundary

# Sort the other ports by side
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    if {[string match det_* $name]} {
        lappend west_pins $name
    } else {
        lappend east_pins $name
    }
}

# Detector on the west edge, all else on the east edge
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
puts "pins: [llength $west_pins] west, [llength $east_pins] east, core_clk north at x = $middle_x"
