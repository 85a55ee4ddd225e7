# Top pins

source [file join [file dirname [info script]] geometry.tcl]

# Put core_clk on the south edge under the lanes' mid-x, where the trunk starts, with scan_clk beside it.
place_pin -pin_name core_clk -layer Metal2 -location [list $lane_middle_x $die_bottom] -force_to_die_boundary
place_pin -pin_name scan_clk -layer Metal2 -location [list [expr {$lane_middle_x + 20.0}] $die_bottom] \
    -force_to_die_boundary

# Sort the other ports by interface
set detector {{} {} {} {}}
set south_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk scan_clk}} continue
    if {[regexp {^det([0-3])_} $name -> lane]} {
        lset detector $lane [concat [lindex $detector $lane] [list $name]]
    } elseif {[string match scan_* $name] || $name eq "core_rst_n"} {
        lappend south_pins $name
    } else {
        lappend east_pins $name
    }
}

# Detector ports on the west edge beside their lane
for {set lane 0} {$lane < 4} {incr lane} {
    set bottom [lindex $lane_bottoms $lane]
    set top [expr {$bottom + $lane_height}]
    set_io_pin_constraint -pin_names [lindex $detector $lane] -region left:$bottom-$top
}

# Test ports and the core reset on the south edge near the clock, APB and host link on the east edge
# near the middle
set south_from [expr {$lane_middle_x - 250.0}]
set south_to [expr {$lane_middle_x + 250.0}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_from-$south_to
set middle_y [expr {($die_bottom + $die_top) / 2}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$middle_y - 400.0}]-[expr {$middle_y + 400.0}]
puts "pins: [llength [join $detector]] west, [llength $south_pins] south, [llength $east_pins] east"
