# Clock insertion, skew and trunk balance by region

# Load the levels as the flat timing check does, whose failures count here too
set ::check_name clock
set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset ::env(FLAT_LOAD_ONLY)

# Take the specification's limits in ns. Each can be tightened from the environment (CLOCK_LIMIT_SKEW=0.1,
# say) to see the check fail.
array set specified {
    pin_insertion 1.8
    pin_spread 0.150
    lane_insertion 2.6
    insertion 5.1
    skew 0.6
    block_skew 0.8
    port_clock_insertion 2.7
    port_clock_skew 0.5
}
foreach name [array names specified] {
    set variable CLOCK_LIMIT_[string toupper $name]
    set limit($name) $specified($name)
    if {[info exists ::env($variable)]} {
        set limit($name) $::env($variable)
        report "note: limit $name set to $limit($name) ns by $variable, the specification's is $specified($name) ns"
    }
}

set lanes [expr {[info exists ::env(CLOCK_LANES)] ? $::env(CLOCK_LANES) : ""}]
set lane_gate $::env(CLOCK_LANE_GATE)
set solver_gate [expr {[info exists ::env(CLOCK_SOLVER_GATE)] ? $::env(CLOCK_SOLVER_GATE) : ""}]
set port_clocks [expr {[info exists ::env(CLOCK_PORT_CLOCKS)] ? $::env(CLOCK_PORT_CLOCKS) : ""}]
set corner $::env(FLAT_CORNER)

report "definitions: The arrival of a clock edge at a pin is taken midway between its early and late\
arrival, so that the derates cancel, as sign-off reads register clock arrival. Skew is the latest minus the\
earliest such arrival at the register clock pins of a region at one corner, with clock gates and SRAM pins\
left out. A skew with SRAM pins counts the macros' clock pins too. Insertion is the latest late (derated)\
arrival at any register or SRAM clock pin, counted from the clock's port. A lane clock pin is read at the\
first cell behind it."

# Read the early and late arrival of the rising clock edge at a pin
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list $early $late [expr {($early + $late) / 2.0}]]
    }
    return {}
}

# Follow a clock net forward through buffers, inverters, muxes and clock gates to the sinks that it
# clocks. Any other cell ends the search, so that it never runs into the data paths.
proc clock_fanout {pin sinks} {
    set found {}
    set queue [list $pin]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
            set name [get_full_name $load]
            set cell [get_cells -quiet -of_objects $load]
            if {[dict exists $sinks $name]} {
                dict set found $name 1
            } elseif {[regexp {^sg13g2_(buf|inv|mux2|s?lgcp)_} [get_property $cell ref_name]]} {
                lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $found
}

# Collect the register and SRAM clock pins of a clock with their arrivals. Clock gates pass the clock
# on and are no sinks.
proc clock_sinks {clock} {
    set sinks {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match *lgcp* [get_property $cell ref_name]]} continue
        set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "sram" : "register"}]
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        dict set sinks [get_full_name $pin] [list $kind {*}$arrival]
    }
    if {$unclocked} { fail "$clock: $unclocked clock pins with no rising arrival" }
    return $sinks
}

# Count the sinks of one region and work out its insertion and skew, with and without the SRAM pins
proc region_figures {sinks} {
    set late {}
    set early_arrivals {}
    set register_middle {}
    set all_middle {}
    set registers 0
    dict for {pin data} $sinks {
        lassign $data kind early latest middle
        lappend late $latest
        lappend early_arrivals $early
        lappend all_middle $middle
        if {$kind eq "register"} {
            lappend register_middle $middle
            incr registers
        }
    }
    if {![llength $late]} { return {} }
    set figures [dict create registers $registers srams [expr {[llength $late] - $registers}] \
        insertion [tcl::mathfunc::max {*}$late] earliest_insertion [tcl::mathfunc::min {*}$early_arrivals] \
        skew_all [expr {[tcl::mathfunc::max {*}$all_middle] - [tcl::mathfunc::min {*}$all_middle]}]]
    if {$registers} {
        dict set figures skew [expr {[tcl::mathfunc::max {*}$register_middle] - [tcl::mathfunc::min {*}$register_middle]}]
        dict set figures earliest [tcl::mathfunc::min {*}$register_middle]
        dict set figures latest [tcl::mathfunc::max {*}$register_middle]
    }
    return $figures
}

# Judge one figure against its limit
proc judge {label value limit} {
    set line [format "%s %.3f ns, limit %.3f ns" $label $value $limit]
    if {$value > $limit} {
        fail "$::corner $line"
    } else {
        report "PASS $::corner $line"
    }
}

# Report a region and judge it against the limits that hold for it
proc judge_region {name sinks insertion_limit skew_limit {pin_late ""}} {
    set figures [region_figures $sinks]
    if {![dict size $figures] || [dict get $figures registers] == 0} {
        fail "$::corner $name: no register clock pins found"
        return
    }
    report [format "%s %s: %d registers, %d SRAM clock pins, register arrivals %.3f to %.3f ns" $::corner $name \
        [dict get $figures registers] [dict get $figures srams] [dict get $figures earliest] [dict get $figures latest]]
    report [format "%s %s insertion from the port: min %.3f ns (early), max %.3f ns (late)" $::corner $name \
        [dict get $figures earliest_insertion] [dict get $figures insertion]]
    judge "$name insertion from the port" [dict get $figures insertion] $insertion_limit
    if {$pin_late ne ""} {
        judge "$name insertion from the lane clock pin" [expr {[dict get $figures insertion] - $pin_late}] \
            $::limit(lane_insertion)
    }
    judge "$name skew" [dict get $figures skew] $skew_limit
    if {[dict get $figures srams]} {
        judge "$name skew with SRAM pins" [dict get $figures skew_all] $skew_limit
    }
}

# Report each clock's insertion from its port, earliest and latest, over every register and SRAM pin
proc insertion_summary {known} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set sinks [expr {[dict exists $known $clock] ? [dict get $known $clock] : [clock_sinks $clock]}]
        set early {}
        set late {}
        dict for {pin data} $sinks {
            lappend early [lindex $data 1]
            lappend late [lindex $data 2]
        }
        if {![llength $late]} {
            fail "$::corner $clock: no register or SRAM clock pins"
            continue
        }
        report [format "%s %s %s insertion summary: %d sinks, min %.3f ns (early), max %.3f ns (late)" \
            $::mode $::corner $clock [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}

# The shift mode has scan_clk alone, which gets only the insertion summary. The regions, the lane clock
# pins and the gate enables are measured in the functional mode.
set mode $::env(FLAT_MODE)
if {[llength [get_clocks -quiet core_clk]] != 1} {
    report "$mode $corner: no core_clk in this mode, so only each clock's insertion is reported"
    insertion_summary {}
    finish
}

# Read core_clk at every register and SRAM pin
report "$corner: reading clock arrivals"
set core_sinks [clock_sinks core_clk]
report "$corner: [dict size $core_sinks] core_clk sinks"

# Find the sinks behind the solver's gate
set solver_sinks {}
if {$solver_gate ne ""} {
    set gate_output [get_pins -quiet $solver_gate/GCLK]
    if {[llength $gate_output] != 1} {
        fail "no solver gate $solver_gate"
    } else {
        set solver_sinks [clock_fanout $gate_output $core_sinks]
    }
}

# Sort the core_clk sinks by region
set regions {}
set lane_names [expr {[llength $lanes] ? $lanes : [list $::env(FLAT_DESIGN)]}]
dict for {pin data} $core_sinks {
    set region top
    foreach lane $lanes {
        if {[string match $lane/* $pin]} { set region $lane }
    }
    if {![llength $lanes]} {
        set region $::env(FLAT_DESIGN)
    } elseif {$region eq "top" && [dict exists $solver_sinks $pin]} {
        set region solver
    }
    dict set regions $region $pin $data
}

# Read each lane clock pin at the cells that it drives, since a block's pin is no timing node of the
# flat design
set pin_late {}
set pin_middle {}
foreach lane $lanes {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/core_clk] -filter "direction == input"]
    set nearest {}
    foreach load $loads {
        set arrival [rise_arrival $load core_clk]
        if {$arrival ne "" && ($nearest eq "" || [lindex $arrival 1] < [lindex $nearest 1])} {
            set nearest $arrival
        }
    }
    if {$nearest eq ""} {
        fail "$corner $lane: no clock arrival at the cells behind its core_clk pin"
        continue
    }
    dict set pin_late $lane [lindex $nearest 1]
    dict set pin_middle $lane [lindex $nearest 2]
    report [format "%s %s clock pin: arrival %.3f ns, early %.3f ns, late %.3f ns, at the first of %d cells behind it" \
        $corner $lane [lindex $nearest 2] [lindex $nearest 0] [lindex $nearest 1] [llength $loads]]
    judge "$lane clock pin insertion from the port" [lindex $nearest 1] $limit(pin_insertion)
}
if {![llength $lanes]} {
    set port [rise_arrival [get_ports core_clk] core_clk]
    dict set pin_late $::env(FLAT_DESIGN) [lindex $port 1]
    report "$corner $::env(FLAT_DESIGN) alone, with its core_clk port as the root. The lane pins, the trunk,\
the solver and the other clocks are measured only on the top."
}

# Judge the four lane pins as one window, and the trunk's two lane branches against each other
if {[dict size $pin_middle] == [llength $lanes] && [llength $lanes] == 4} {
    set arrivals [dict values $pin_middle]
    judge "lane clock pin spread" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        $limit(pin_spread)
    lassign $lanes lane0 lane1 lane2 lane3
    set north [expr {([dict get $pin_middle $lane0] + [dict get $pin_middle $lane1]) / 2.0}]
    set south [expr {([dict get $pin_middle $lane2] + [dict get $pin_middle $lane3]) / 2.0}]
    report [format "%s trunk: branch to %s and %s ends at %.3f and %.3f ns, branch to %s and %s at %.3f and %.3f ns" \
        $corner $lane0 $lane1 [dict get $pin_middle $lane0] [dict get $pin_middle $lane1] \
        $lane2 $lane3 [dict get $pin_middle $lane2] [dict get $pin_middle $lane3]]
    judge "trunk balance between the two lane branches" [expr {abs($north - $south)}] $limit(pin_spread)
    if {$solver_gate ne ""} {
        set arrival [rise_arrival [get_pins -quiet $solver_gate/CLK] core_clk]
        if {$arrival eq ""} {
            fail "$corner trunk: no clock arrival at $solver_gate/CLK"
        } else {
            report [format "%s trunk: solver branch ends at %s/CLK at %.3f ns, %.3f ns from the lane pins' mean\
(a figure with no limit of its own)" $corner $solver_gate [lindex $arrival 2] \
                [expr {[lindex $arrival 2] - ($north + $south) / 2.0}]]
        }
    }
} elseif {[llength $lanes]} {
    fail "$corner: lane clock pins read at [dict size $pin_middle] of [llength $lanes] lanes, so their spread is not measured"
}

# Judge each lane as a partition, and the solver and the rest of the top within the block's limit
foreach lane $lane_names {
    if {![dict exists $regions $lane]} {
        fail "$corner $lane: no core_clk sinks"
        continue
    }
    set late [expr {[dict exists $pin_late $lane] ? [dict get $pin_late $lane] : ""}]
    judge_region $lane [dict get $regions $lane] $limit(insertion) $limit(skew) $late
}
if {[llength $lanes]} {
    foreach region {solver top} label {"solver (behind its gate)" "rest of the top on core_clk"} {
        if {![dict exists $regions $region]} {
            fail "$corner $label: no core_clk sinks"
            continue
        }
        judge_region $label [dict get $regions $region] $limit(insertion) $limit(block_skew)
    }
    judge_region "whole block on core_clk" $core_sinks $limit(insertion) $limit(block_skew)
}

# Judge the interface clocks
foreach clock $port_clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "$corner: no clock $clock"
        continue
    }
    judge_region $clock [clock_sinks $clock] $limit(port_clock_insertion) $limit(port_clock_skew)
}

# Judge the regional gates' enables, and the clock-gate enable group
set regional_gates {}
foreach lane $lanes { lappend regional_gates $lane/$lane_gate }
if {![llength $lanes]} { lappend regional_gates $lane_gate }
if {$solver_gate ne ""} { lappend regional_gates $solver_gate }
set enable_pins {}
foreach gate $regional_gates {
    set pin [get_pins -quiet $gate/GATE]
    if {[llength $pin] != 1} {
        fail "no regional gate $gate"
    } else {
        lappend enable_pins $pin
    }
}
foreach {delay check} {max setup min hold} {
    if {[llength $enable_pins]} {
        set found [lindex [lsort -real -index 0 [dict values [group_slacks $delay -to $enable_pins]]] 0]
        judge_slack "$corner $check of the [llength $enable_pins] regional gate enables" $found
    }
    set slacks [group_slacks $delay -path_group gate_enable]
    judge_slack "$corner $check of path group gate_enable" \
        [expr {[dict exists $slacks gate_enable] ? [dict get $slacks gate_enable] : {}}]
}

# Sum up the insertion of every clock of the mode
insertion_summary [dict create core_clk $core_sinks]

finish
