# Top macros: the four lanes

source [file join [file dirname [info script]] geometry.tcl]

# Mirror lanes 0 and 2, so that each pair faces across its channel with its clock pins.
for {set lane 0} {$lane < 4} {incr lane} {
    set name u_lane$lane
    if {[$block findInst $name] eq "NULL"} { error "macros: no instance $name" }
    set orientation [expr {$lane % 2 == 0 ? "MX" : "R0"}]
    set bottom [lindex $lane_bottoms $lane]
    place_macro -macro_name $name -location [list $lane_left $bottom] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts "macros: $name at ($lane_left, $bottom) $orientation"
}
