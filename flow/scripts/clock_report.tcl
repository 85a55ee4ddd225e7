# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/${stage}_clock.txt w]
proc note {line} {
    puts "clock: $line"
    puts $::summary $line
}
note "$::env(DESIGN_NAME) at $stage, $parasitics"

# Find the branch of a clock pin: the regional gate that it passes, or the ungated branch. Tree
# buffers, inverters and the local gates are passed on the way.
set regional_gate $::env(REGIONAL_CLOCK_GATE)
proc clock_branch {iterm} {
    set depth 0
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $depth] }
        if {[llength [$net getBTerms]]} { return [list ungated $depth] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [list none $depth] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        incr depth
        if {[string match *lgcp* $cell]} {
            if {[string match $::regional_gate [$inst getName]]} { return [list gated $depth] }
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return [list "behind [$inst getName]" $depth]
        }
    }
    return [list deep $depth]
}

# Read the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Collect the sinks: register clock pins, and the macros' clock pins
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sinks [list macro $iterm]
            }
        }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
        lappend sinks [list register [$inst findITerm CLK]]
    }
}

# Sort them by branch, and read their arrivals at each corner
set groups {}
set depths {}
foreach sink $sinks {
    lassign $sink kind iterm
    lassign [clock_branch $iterm] branch depth
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend groups "$kind $branch" $name
    lappend depths $depth
}
dict for {group names} $groups {
    note [format "sinks %-22s %5d" $group [llength $names]]
}
note "cells from the clock pin to a sink: [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"

# Arrival of the regional gate's clock and of its enable register
set gate [$block findInst $regional_gate]
set enable_register ""
set enable_net [[$gate findITerm GATE] getNet]
set enable_cells {}
for {set step 0} {$step < 8 && $enable_register eq ""} {incr step} {
    set driver ""
    foreach candidate [$enable_net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { error "clock: no driver of the enable of $regional_gate" }
    if {[$driver findITerm CLK] ne "NULL"} {
        set enable_register [$driver getName]
    } elseif {[$driver findITerm A] ne "NULL"} {
        lappend enable_cells [[$driver getMaster] getName]
        set enable_net [[$driver findITerm A] getNet]
    } else {
        error "clock: the enable of $regional_gate comes from logic, [$driver getName]"
    }
}
if {$enable_register eq ""} { error "clock: no register found behind the enable of $regional_gate" }
note "regional gate $regional_gate, enable driven by $enable_register[expr {[llength $enable_cells] ? " through $enable_cells" : ""}]"
set clock_net [[$gate findITerm CLK] getNet]
set ports [lmap bterm [$clock_net getBTerms] { $bterm getName }]
set drivers [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}
}]
lassign [$gate getLocation] x y
set dbu [$block getDbUnitsPerMicron]
note [format "regional gate clocked from %s, placed at (%.1f, %.1f) um" [concat $ports $drivers] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

foreach scene {slow fast} {
    set all_late {}
    set all_middle {}
    dict for {group names} $groups {
        set late {}
        foreach name $names {
            set arrival [clock_arrival [get_pins $name] $scene]
            if {$arrival eq ""} {
                note "$scene: no clock arrival at $name"
                continue
            }
            lassign $arrival early latest
            lappend late $latest
            lappend all_late $latest
            lappend all_middle [expr {($early + $latest) / 2}]
        }
        if {[llength $late] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        note [format "%s %-22s late insertion %.3f to %.3f ns, mean %.3f, spread %.3f" $scene $group \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }
    set mean [expr {[tcl::mathop::+ {*}$all_middle] / [llength $all_middle]}]
    note [format "%s all sinks: late insertion %.3f to %.3f ns, skew %.3f ns; midway arrivals %.3f to %.3f ns around a mean of %.3f" \
        $scene [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] \
        [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}] \
        [tcl::mathfunc::min {*}$all_middle] [tcl::mathfunc::max {*}$all_middle] $mean]
    foreach pin [list $regional_gate/CLK $enable_register/CLK] {
        lassign [clock_arrival [get_pins $pin] $scene] early latest
        note [format "%s arrival at %s %.3f to %.3f ns" $scene $pin $early $latest]
    }
}

# The level's insertion with its clock pins driven by the cell that drives them in the block, where the
# level names one (CLOCK_PORT_DRIVER): the constraints drive every input with the specification's outside
# driver, which is weaker, and the level above balances its tree against this figure.
if {[info exists ::env(CLOCK_PORT_DRIVER)]} {
    set clock_ports [get_ports -quiet $::env(CLOCK_PORT_NAMES)]
    if {![llength $clock_ports]} { error "clock: no clock port $::env(CLOCK_PORT_NAMES)" }
    set_driving_cell -lib_cell $::env(CLOCK_PORT_DRIVER) -pin X $clock_ports
    set all_middle {}
    dict for {group names} $groups {
        foreach name $names {
            set arrival [clock_arrival [get_pins $name] slow]
            if {$arrival eq ""} continue
            lassign $arrival early latest
            lappend all_middle [expr {($early + $latest) / 2}]
        }
    }
    note [format "slow all sinks with the clock pin driven by %s: midway arrivals %.3f to %.3f ns around a mean of %.3f" \
        $::env(CLOCK_PORT_DRIVER) [tcl::mathfunc::min {*}$all_middle] [tcl::mathfunc::max {*}$all_middle] \
        [expr {[tcl::mathop::+ {*}$all_middle] / [llength $all_middle]}]]
    # The gate-enable reports below take the constraints' own driver again
    set_driving_cell -lib_cell $::env(CLOCK_PORT_CONSTRAINT_DRIVER) -pin X $clock_ports
}

# Gate enables, as their own path group, at both corners
foreach {scene delay} {slow max slow min fast min} {
    with_output_to_variable text [list report_checks -path_group gate_enable -scenes $scene -path_delay $delay \
        -format end -group_path_count 3 -digits 3]
    puts $summary "gate_enable $scene $delay:\n$text"
    puts "clock: gate_enable $scene $delay:\n$text"
    report_checks -path_group gate_enable -scenes $scene -path_delay $delay -digits 3 \
        -fields {slew capacitance fanout} > $report_dir/${stage}_gate_enable_${scene}_$delay.txt
}

# Enable of the regional gate itself
foreach {scene delay} {slow max fast min} {
    with_output_to_variable text [list report_checks -to [get_pins $regional_gate/GATE] -scenes $scene \
        -path_delay $delay -format end -digits 3]
    puts $summary "regional gate enable $scene $delay:\n$text"
    puts "clock: regional gate enable $scene $delay:\n$text"
}

# Whole design, both corners
foreach {scene delay} {slow max slow min fast max fast min} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 -digits 3]
    puts $summary "$scene $delay:\n$text"
    puts "clock: $scene $delay:\n$text"
}
report_clock_skew -digits 3 > $report_dir/${stage}_clock_skew.txt
close $summary
