# Clock pin root of a partition
#
# The tree is built with the clock pin driven as in the block (CLOCK_PORT_DRIVER, the top's trunk pair
# buffer), so that it is as shallow as it stands there. The constraints drive the pin with the
# specification's weaker outside driver (CLOCK_PORT_CONSTRAINT_DRIVER), which a long pin net would
# slow past the clock-path limit: the regional gate, first behind the pin, moves beside it, one buffer
# (CLOCK_ROOT_BUFFER) beside the pin takes every other load of the pin net, and one more beside the gate
# drives the gated tree, so that both branches start alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [get_ports $::env(CLOCK_PORT_NAMES)]
set_driving_cell -lib_cell $::env(CLOCK_PORT_CONSTRAINT_DRIVER) -pin X $clock_ports
set bterm [$block findBTerm $::env(CLOCK_PORT_NAMES)]
set box [$bterm getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set core [$block getCoreArea]
set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]

# The regional gate beside the pin
set gate [$block findInst $::env(REGIONAL_CLOCK_GATE)]
set gate_box [$gate getBBox]
set width [expr {[$gate_box xMax] - [$gate_box xMin]}]
set height [expr {[$gate_box yMax] - [$gate_box yMin]}]
$gate setLocation [expr {$x - $width}] [expr {min(max($y - $height, [$core yMin]), [$core yMax] - $height)}]
$gate setPlacementStatus PLACED

# One buffer beside the pin for the rest of the pin net
set net [[$gate findITerm CLK] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
if {[llength $loads]} {
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $loads -buffer_name clock_root -net_name clock_root \
        -location [list [expr {($x + 2 * $width) / double($dbu)}] [expr {($y - $height) / double($dbu)}]]
}
# and one beside the gate for the gated tree, so that the gate's own output drives one short wire
set gate_output [[$gate findITerm GCLK] getNet]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$gate_output getName] -buffer_name clock_root_gated \
    -net_name clock_root_gated -location [list [expr {($x - 3 * $width) / double($dbu)}] [expr {($y - $height) / double($dbu)}]]
puts "clock pin root: [$gate getName] beside the pin, [llength $loads] other loads behind $::env(CLOCK_ROOT_BUFFER), and one behind the gate"
detailed_placement
estimate_parasitics -placement
