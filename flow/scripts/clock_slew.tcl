# Clock-tree slew

# Load the levels as the flat timing check does, whose failures count here too
set ::check_name slew
set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset ::env(FLAT_LOAD_ONLY)

set lanes [expr {[info exists ::env(CLOCK_LANES)] ? $::env(CLOCK_LANES) : ""}]
set lane_gate $::env(CLOCK_LANE_GATE)
set solver_gate [expr {[info exists ::env(CLOCK_SOLVER_GATE)] ? $::env(CLOCK_SOLVER_GATE) : ""}]
set label "$mode $corner"

report "definitions: A clock's network is every pin in the fanout of its source, through the arcs that the\
mode's case analysis leaves enabled, at which the timer has that clock arriving as a clock. The slew of a pin is\
the worst of its late rise and fall slews. Trunk is the source, every cell from it up to the regional gates and\
the scan clock muxes, the muxes, and the unbranched chain behind the source and each mux. Gates are the pins of the\
regional and local clock gates. Leaves are the other tree cells and the flop, latch and SRAM clock pins."

# Read back the clock-path slew limits that the timer holds
proc held_slew_limits {file} {
    set limits {}
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text \n] {
        if {![string match set_max_transition* $line]} continue
        if {![regexp {^set_max_transition((?:\s+-[a-z_]+)*)\s+([0-9.eE+-]+)\s+(\[.*\])\s*$} $line -> options value object]} {
            fail "unparsed line of the constraints read back: $line"
            continue
        }
        if {![regexp {^\[get_clocks \{?([^\}\]]*)\}?\]$} $object -> clocks]} {
            report "note: held slew limit $value ns on $object, not on a clock"
            continue
        }
        if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} continue
        set edges [lmap edge {rise fall} {expr {[string match *-$edge* $options] ? $edge : [continue]}}]
        if {![llength $edges]} { set edges {rise fall} }
        foreach clock $clocks {
            foreach edge $edges {
                if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
                    dict set limits $clock $edge $value
                }
            }
        }
    }
    return $limits
}

set held_sdc [file rootname $::env(CHECK_SUMMARY)]_held.sdc
if {[catch {write_sdc -no_timestamp $held_sdc} message] || ![file readable $held_sdc]} {
    fail "$label: the constraints could not be read back ($message)"
    finish
}
set limits [held_slew_limits $held_sdc]
report "$label: clock-path slew limits read back from the timer into $held_sdc:\
[expr {[dict size $limits] ? $limits : "none"}]"

# Pins one step on through the enabled arcs
proc next_pins {pin} {
    set name [get_full_name $pin]
    return [lmap next [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs enabled] {
        expr {[get_full_name $next] eq $name ? [continue] : $next}
    }]
}

proc cell_of {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return "" }
    return [get_cells -quiet -of_objects $pin]
}

# Walk a clock's network from its sources and sort its pins by region and segment. Return the pins and
# what was found on the way.
proc clock_network {clock} {
    global lanes lane_gate solver_gate design
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]

    # Keep the fanout pins where the clock arrives as a clock
    set network {}
    foreach pin [get_fanout -from $sources -flat -trace_arcs enabled] {
        if {$clock_name in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
            dict set network [get_full_name $pin] $pin
        }
    }
    if {![dict size $network]} { return {{} {}} }

    # Sort the register, latch and SRAM clock pins
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list register $pin]
    }
    foreach pin [all_registers -clock $clock -clock_pins -level_sensitive] {
        dict set sinks [get_full_name $pin] [list latch $pin]
    }

    # Name the regional gates
    set regional {}
    foreach lane $lanes { dict set regional $lane/$lane_gate $lane }
    if {![llength $lanes]} { dict set regional $lane_gate $design }
    if {$solver_gate ne ""} { dict set regional $solver_gate solver }

    # Walk the tree breadth first, so that each pin's parent is known before the pin
    set pins {}
    set queue {}
    foreach source $sources {
        set name [get_full_name $source]
        if {[dict exists $network $name]} {
            dict set pins $name [dict create parent "" kind port region [expr {[llength $lanes] ? "" : $design}] \
                chain 1 children 0]
            lappend queue $source
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        set data [dict get $pins $name]
        set cell [cell_of $pin]
        set children [lmap next [next_pins $pin] {
            set next_name [get_full_name $next]
            expr {[dict exists $network $next_name] && ![dict exists $pins $next_name] ? $next : [continue]}
        }]
        dict set pins $name children [llength $children]
        foreach child $children {
            set child_name [get_full_name $child]
            set child_cell [cell_of $child]
            set reference [expr {$child_cell eq "" ? "" : [get_property $child_cell ref_name]}]
            set instance [expr {$child_cell eq "" ? "" : [get_full_name $child_cell]}]

            # Kind of pin
            if {$child_cell eq ""} {
                set kind port
            } elseif {[string match *lgcp* $reference]} {
                set kind [expr {[dict exists $regional $instance] ? "regional gate" : "local gate"}]
            } elseif {[string match *mux* $reference]} {
                set kind mux
            } elseif {[dict exists $sinks $child_name]} {
                set kind [expr {[string match RM_IHPSG13_* $reference] ? "sram" : [lindex [dict get $sinks $child_name] 0]}]
            } else {
                set kind cell
            }

            # Region: the lane by its instance, the solver behind its gate, else the rest of the level
            set region [dict get $data region]
            foreach lane $lanes {
                if {[string match $lane/* $child_name]} { set region $lane }
            }
            if {$kind eq "regional gate" && [dict get $regional $instance] eq "solver"} { set region solver }

            # Unbranched chain from a source or a scan clock mux
            set parent_cell_pin [expr {$cell ne "" && [get_property $pin direction] eq "input"}]
            set chain [expr {$kind eq "mux" || ([dict get $data chain] && ![string match *gate [dict get $data kind]] \
                && ($parent_cell_pin || [llength $children] == 1))}]

            dict set pins $child_name [dict create parent $name kind $kind region $region chain $chain children 0 \
                direction [get_property $child direction]]
            lappend queue $child
        }
    }

    # Mark the pins from the sources up to each regional gate and scan clock mux
    set regional_found {}
    dict for {name data} $pins {
        if {[dict get $data kind] ni {"regional gate" mux} || [dict get $data direction] ne "input"} continue
        if {[dict get $data kind] eq "regional gate"} {
            dict lappend regional_found [dict get $data region] $name
        }
        for {set up [dict get $data parent]} {$up ne ""} {set up [dict get $pins $up parent]} {
            dict set pins $up feeds_trunk 1
        }
    }

    # Sort by segment and settle the region of pins outside lanes and solver
    foreach name [dict keys $pins] {
        set data [dict get $pins $name]
        set kind [dict get $data kind]
        if {[string match *gate $kind]} {
            set segment gates
        } elseif {$kind in {register latch sram}} {
            set segment leaves
        } elseif {$kind in {port mux} || [dict get $data chain] || [dict exists $data feeds_trunk]} {
            set segment trunk
        } else {
            set segment leaves
        }
        if {[dict get $data region] eq ""} {
            dict set pins $name region [expr {[llength $lanes] ? "top" : $design}]
        }
        dict set pins $name segment $segment
    }
    return [list $pins [dict create unreached [expr {[dict size $network] - [dict size $pins]}] \
        regional_found $regional_found sinks $sinks network $network]]
}

# Judge the worst pin of one group
proc judge_group {group worst pins over} {
    lassign $worst slack pin edge slew limit
    set line [format "%s %s: worst %.4f ns (%s) at %s, limit %.4f ns, %d pins" $::label $group $slew $edge $pin \
        $limit $pins]
    if {$over} {
        fail "$line, $over over the limit"
    } else {
        report "PASS $line"
    }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} { fail "$label: no clocks in the constraints" }
set over_pins {}
foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    if {![llength [get_property $clock sources]]} {
        report "note: $label $clock_name is a virtual clock, with no tree"
        continue
    }
    report "$label $clock_name: walking the clock network"
    lassign [clock_network $clock] pins info
    if {![dict size $pins]} {
        fail "$label $clock_name: no pins found in the clock network"
        continue
    }
    if {[dict get $info unreached]} {
        fail "$label $clock_name: [dict get $info unreached] pins of the clock network were not reached from its source"
    }

    # Count the pins of each kind
    set kinds {}
    dict for {name data} $pins { dict incr kinds [dict get $data kind] }
    report "$label $clock_name: [dict size $pins] pins: [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
    set sink_count [expr {[dict exists $kinds register] + [dict exists $kinds latch] + [dict exists $kinds sram]}]
    if {!$sink_count} {
        fail "$label $clock_name: no flop, latch or SRAM clock pins in the clock network"
        continue
    }

    # Check that every register clock pin of the clock was reached
    set missed {}
    dict for {name sink} [dict get $info sinks] {
        set reference [get_property [get_cells -of_objects [lindex $sink 1]] ref_name]
        if {![dict exists $pins $name] && ![string match *lgcp* $reference]} {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        fail "$label $clock_name: [llength $missed] register clock pins outside the walked network, such as [lindex $missed 0]"
    }

    # Check that a clock that reaches the lanes reaches each regional gate
    set expected [expr {[llength $lanes] ? [concat $lanes [expr {$solver_gate ne "" ? "solver" : ""}]] : [list $design]}]
    set regions [lsort -unique [lmap data [dict values $pins] {dict get $data region}]]
    set lanes_reached [lmap lane $lanes {expr {$lane in $regions ? $lane : [continue]}}]
    if {![llength $lanes] || [llength $lanes_reached]} {
        foreach region $expected {
            if {![dict exists $info regional_found $region]} {
                fail "$label $clock_name: no regional gate of $region in the clock network"
            }
        }
    }

    # Take the clock's limit
    if {![dict exists $limits $clock_name rise] || ![dict exists $limits $clock_name fall]} {
        fail "$label $clock_name: a clock tree of [dict size $pins] pins but no clock-path slew limit for both edges\
in the constraints"
        continue
    }
    set rise_limit [dict get $limits $clock_name rise]
    set fall_limit [dict get $limits $clock_name fall]

    # Read the slew at every pin and keep the worst of each group
    report "$label $clock_name: reading slews"
    set worst {}
    set counts {}
    set over {}
    set unread 0
    dict for {name data} $pins {
        set pin [dict get $info network $name]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            incr unread
            continue
        }
        if {$rise_limit - $rise <= $fall_limit - $fall} {
            set found [list [expr {$rise_limit - $rise}] $name rise $rise $rise_limit]
        } else {
            set found [list [expr {$fall_limit - $fall}] $name fall $fall $fall_limit]
        }
        set group "$clock_name [dict get $data region] [dict get $data segment]"
        dict incr counts $group
        if {![dict exists $worst $group] || [lindex $found 0] < [lindex [dict get $worst $group] 0]} {
            dict set worst $group $found
        }
        if {[lindex $found 0] < 0} {
            dict incr over $group
            lappend over_pins [concat $found $clock_name]
        }
    }
    if {$unread} { fail "$label $clock_name: no slew read at $unread pins" }

    # Judge each region and segment
    set regions [lsort -unique [lmap group [dict keys $worst] {lindex $group 1}]]
    foreach region $regions {
        foreach segment {trunk gates leaves} {
            set group "$clock_name $region $segment"
            if {![dict exists $worst $group]} continue
            judge_group $group [dict get $worst $group] [dict get $counts $group] \
                [expr {[dict exists $over $group] ? [dict get $over $group] : 0}]
        }
    }
}

# List the pins over their limit, worst first
if {[llength $over_pins]} {
    report "$label: [llength $over_pins] pins over the limit, the worst of them:"
    foreach found [lrange [lsort -real -index 0 $over_pins] 0 19] {
        lassign $found slack pin edge slew limit clock_name
        report [format "note:   %s %s %.4f ns (%s), limit %.4f ns" $clock_name $pin $slew $edge $limit]
    }
}

finish
