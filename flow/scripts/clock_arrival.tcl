# Clock arrival at a pin

# Read the early and late arrival of the rising clock edge at a pin, in ns, at one scene
proc clock_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Midway between the early and late arrival
proc midway_arrival {pin scene {clock core_clk}} {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival eq ""} { error "clock: no $clock arrival at [get_full_name $pin] at the $scene corner" }
    lassign $arrival early late
    return [expr {($early + $late) / 2}]
}
