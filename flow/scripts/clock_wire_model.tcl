# Clock-net wire model against extraction
#
# On a routed level, reads every clock net's worst load slew, its stage delay (driver input to the latest
# load) and its wire capacitance twice at the slow corner: with the placement estimate of the flow's wire
# model, and with the sign-off extraction of the same layout. Writes one line a net with both readings, its
# segment, its routed length on each layer and its via count, and a summary of the ratios by segment.
#
# Environment: WM_STAGE (database of the results folder), WM_SPEF (extracted parasitics at the slow corner),
# WM_SDC (constraints), WM_OUT (output stem), WM_RC_TCL (wire model to judge; the flow's own if unset),
# WM_CLOCK_GATES (cell name patterns of the clock gates), WM_TRUNK (name patterns of the trunk cells),
# WM_MIN_SHARE (least share of the clock nets, in percent, whose estimated slew lies within 10% of
# extraction; the check fails below it, and on a clock net that the extraction does not cover).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(WM_STAGE).odb
set rc_tcl [expr {[info exists ::env(WM_RC_TCL)] && $::env(WM_RC_TCL) ne "" ? $::env(WM_RC_TCL) : \
    ([info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" ? \
        $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl")}]
source $rc_tcl
puts "wire model: judging $rc_tcl"
set ::clock_tree_built 1
read_sdc $::env(WM_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gate_patterns $::env(WM_CLOCK_GATES)
set trunk_patterns [expr {[info exists ::env(WM_TRUNK)] ? $::env(WM_TRUNK) : ""}]

proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Clock nets: the nets that the tree builder and the flow mark as clock, with at least one load
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} continue
    lappend nets $net
}
if {![llength $nets]} { puts "wire model: FAIL no clock nets marked in $::env(WM_STAGE)"; exit 1 }

# Segment of a net: trunk (driven by a port or a trunk cell), gates (driven by a clock gate), leaves (a
# register, latch or macro clock pin among its loads), branches (the rest)
proc segment_of {net} {
    global gate_patterns trunk_patterns
    if {[llength [$net getBTerms]]} { return trunk }
    set driver ""
    set sequential 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isBlock] || [string match *df* [$master getName]] || [string match *dl* [$master getName]]} {
            set sequential 1
        }
    }
    if {$driver eq ""} { return trunk }
    if {[matches [$driver getName] $trunk_patterns]} { return trunk }
    if {[matches [[$driver getMaster] getName] $gate_patterns]} { return gates }
    return [expr {$sequential ? "leaves" : "branches"}]
}

# Routed length on each layer and vias of a net's wire
proc routed_shape {net} {
    set lengths {}
    set vias 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list {} 0] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
                set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
                dict set lengths $layer [expr {$sum + $length}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [[$via getTopLayer] getName]
        }
    }
    return [list $lengths $vias]
}

# Wire capacitance of a net, from the timer's net report
proc wire_cap {name} {
    with_output_to_variable text [list report_net -digits 6 $name]
    if {[regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> cap]} { return $cap }
    return ""
}

# One reading of every net: worst late load slew, latest stage delay, wire capacitance
proc read_nets {nets} {
    set readings {}
    foreach net $nets {
        set name [$net getName]
        set driver_in ""
        set loads {}
        foreach iterm [$net getITerms] {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                # The driver's clock input: a gate's CLK, else the input on a clock net
                set inst [$iterm getInst]
                set clock_input [$inst findITerm CLK]
                if {$clock_input eq "NULL"} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                            set clock_input $input
                        }
                    }
                }
                if {$clock_input ne "NULL"} {
                    set driver_in [get_pins -quiet "[$inst getName]/[[$clock_input getMTerm] getName]"]
                }
            } else {
                set pin [get_pins -quiet $pin_name]
                if {$pin ne ""} { lappend loads $pin }
            }
        }
        # The rising edge at the loads comes from the falling edge at an inverter's input
        set start ""
        if {$driver_in ne ""} {
            set edge [expr {[string match *inv* [get_property [get_cells -of_objects $driver_in] ref_name]] ? "fall" : "rise"}]
            set start [get_property $driver_in arrival_max_$edge]
        } elseif {[llength [$net getBTerms]]} {
            set start 0.0
        }
        set slew 0.0
        set latest ""
        foreach pin $loads {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e20} continue
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        set delay [expr {$start ne "" && $latest ne "" ? $latest - $start : ""}]
        dict set readings $name [list $slew $delay [wire_cap $name]]
    }
    return $readings
}

estimate_parasitics -placement
set estimated [read_nets $nets]
read_spef $::env(WM_SPEF)
report_parasitic_annotation
set extracted [read_nets $nets]

set ratios {}
set delay_ratios {}
set out [open $::env(WM_OUT).csv w]
puts $out "net,segment,loads,slew_est,slew_ext,delay_est,delay_ext,cap_est,cap_ext,vias,[join {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} ,]"
foreach net $nets {
    set name [$net getName]
    set segment [segment_of $net]
    lassign [dict get $estimated $name] slew_est delay_est cap_est
    lassign [dict get $extracted $name] slew_ext delay_ext cap_ext
    lassign [routed_shape $net] lengths vias
    set loads [expr {[llength [$net getITerms]] - 1}]
    set row [list $name $segment $loads $slew_est $slew_ext $delay_est $delay_ext $cap_est $cap_ext $vias]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        lappend row [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
    }
    puts $out [join $row ,]
    if {$slew_ext ne "" && $slew_ext > 0 && $cap_ext ne ""} { dict lappend ratios $segment [expr {$slew_est / $slew_ext}] }
    if {$delay_est ne "" && $delay_ext ne "" && $delay_ext > 0} { dict lappend delay_ratios $segment [expr {$delay_est / $delay_ext}] }
}
close $out

# Summary: the ratio estimate / extraction of the worst load slew and of the stage delay by segment.
# A clock net that the extraction does not cover, or whose readings are missing, fails the check.
proc share_within {values} {
    set within [llength [lmap v $values {expr {abs($v - 1.0) <= 0.10 ? 1 : [continue]}}]]
    return [expr {100.0 * $within / [llength $values]}]
}
proc spread_line {label values} {
    set values [lsort -real $values]
    set n [llength $values]
    return [format "%-8s %-5s nets %5d  ratio min %.3f p5 %.3f median %.3f p95 %.3f max %.3f  within 10%%: %5.1f%%" \
        [lindex $label 0] [lindex $label 1] $n [lindex $values 0] [lindex $values [expr {int(0.05 * $n)}]] \
        [lindex $values [expr {$n / 2}]] [lindex $values [expr {min($n - 1, int(0.95 * $n))}]] [lindex $values end] \
        [share_within $values]]
}
set summary [open $::env(WM_OUT).txt w]
set failures 0
puts $summary "wire model: $rc_tcl against $::env(WM_SPEF), [llength $nets] clock nets, slow corner"
set all {}
foreach segment {trunk gates branches leaves} {
    if {[dict exists $ratios $segment]} {
        lappend all {*}[dict get $ratios $segment]
        puts $summary [spread_line [list $segment slew] [dict get $ratios $segment]]
    }
    if {[dict exists $delay_ratios $segment]} {
        puts $summary [spread_line [list $segment delay] [dict get $delay_ratios $segment]]
    }
}
if {[llength $all] != [llength $nets]} {
    puts $summary "wire model: FAIL [expr {[llength $nets] - [llength $all]}] clock nets without an extracted slew"
    incr failures
}
set share [share_within $all]
puts $summary [spread_line {all slew} $all]
set least $::env(WM_MIN_SHARE)
if {$share < $least} {
    puts $summary [format "wire model: FAIL %.1f%% of the clock nets' estimated slews within 10%% of extraction, at least %.1f%% asked" \
        $share $least]
    incr failures
} elseif {!$failures} {
    puts $summary [format "wire model: PASS %.1f%% of the clock nets' estimated slews within 10%% of extraction, at least %.1f%% asked" \
        $share $least]
}
close $summary
puts [exec cat $::env(WM_OUT).txt]
if {$failures} { exit 1 }
