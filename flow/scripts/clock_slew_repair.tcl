# Clock slew repair

# Size up each tree cell whose net is slower than the aim, at the slowest corner, anywhere on the net.
# A gate or mux gets a buffer halfway to the middle of its loads, and a cell of the largest size one
# halfway to its slowest load. The tree builder aims only at the register pins, so the upper levels
# and the nets behind the gates are left to this step. The aim stays under the constraints' clock-path
# limit, since routing adds to the slews that placement estimates. The top's trunk is left as built.
set slew_aim $::env(CLOCK_SLEW_AIM)
# A lower aim for the nets of some clocks (CLOCK_SLEW_CLOCK_AIMS: pairs of a clock and its aim, in ns)
set ::clock_slew_aims [expr {[info exists ::env(CLOCK_SLEW_CLOCK_AIMS)] ? $::env(CLOCK_SLEW_CLOCK_AIMS) : {}}]
set slew_buffer $::env(CLOCK_SLEW_BUFFER)
set ::clock_slew_ladders {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set block [ord::get_db_block]

# Find the next size of a cell, or nothing
proc next_size {cell} {
    foreach ladder $::clock_slew_ladders {
        set index [lsearch $ladder $cell]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            return [lindex $ladder [expr {$index + 1}]]
        }
    }
    return ""
}

# Find the worst slew on the net that a pin drives
proc net_slew {pin} {
    set worst [get_property $pin slew_max]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set sized 0
    set buffered 0
    set worst 0.0
    set worst_cell none
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp|mux2)_} $master] || [string match clock_trunk_* [$inst getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq ""} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        if {[llength [get_property $pin clocks]] == 0} continue
        set slew [net_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_cell "[$inst getName] ($master)"
        }
        set aim $slew_aim
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $::clock_slew_aims $name]} { set aim [expr {min($aim, [dict get $::clock_slew_aims $name])}] }
        }
        if {$slew <= $aim} continue
        set larger [next_size $master]
        if {$larger ne "" && ![$inst isDoNotTouch]} {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            incr sized
        } else {
            # Buffer all loads of a gate or mux halfway to their middle, and split the slowest load off
            # a cell of the largest size, halfway from it
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] == 0} continue
            set dbu [$block getDbUnitsPerMicron]
            set from [$inst getBBox]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set slowest [lindex $loads 0]
                foreach load $loads {
                    if {[get_property $load slew_max] > [get_property $slowest slew_max]} { set slowest $load }
                }
                set targets [list $slowest]
            } else {
                set targets $loads
            }
            set xs {}
            set ys {}
            foreach load $targets {
                set box [[[$block findITerm [get_full_name $load]] getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            set x [expr {(([$from xMin] + [$from xMax]) / 2.0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $dbu}]
            set y [expr {(([$from yMin] + [$from yMax]) / 2.0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $dbu}]
            if {[llength $targets] == 1} {
                insert_buffer -buffer_cell $slew_buffer -load_pins $targets -buffer_name clock_slew \
                    -net_name clock_slew -location [list $x $y]
            } else {
                insert_buffer -buffer_cell $slew_buffer -net [[$output getNet] getName] -buffer_name clock_slew \
                    -net_name clock_slew -location [list $x $y]
            }
            incr buffered
        }
    }
    puts [format "clock slew repair: round %d, worst %.3f ns on the net of %s against an aim of %.3f ns, %d cells sized up, %d buffers added" \
        $round $worst $worst_cell $slew_aim $sized $buffered]
    if {$sized + $buffered == 0} break
}
