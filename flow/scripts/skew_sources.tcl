# Sources of register skew in the lane

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene slow
proc note {line} { puts "skew: $line" }
note "$::env(DESIGN_NAME) at $stage, extracted parasitics, late arrivals at the $scene corner"

# Find a sink's leaf driver and the first clock gate above it
proc sink_branch {iterm} {
    set leaf ""
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return [list $leaf ungated] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return [list $leaf none] }
        if {$leaf eq ""} { set leaf [$driver getName] }
        if {[string match *lgcp* [[$driver getMaster] getName]]} { return [list $leaf [$driver getName]] }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return [list $leaf "behind [$driver getName]"] }
    }
    return [list $leaf deep]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read every register's late arrival with its leaf and gate
set arrivals {}
set by_gate [dict create]
set by_leaf [dict create]
set distances {}
set macro_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set arrival [clock_arrival [get_pins $name/$pin] $scene]
            if {$arrival ne ""} { lappend macro_arrivals [lindex $arrival 1] }
        }
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match *lgcp* [$master getName]]} continue
    set arrival [clock_arrival [get_pins $name/CLK] $scene]
    if {$arrival eq ""} continue
    set late [lindex $arrival 1]
    lassign [sink_branch $clock] leaf gate
    lappend arrivals $late
    dict lappend by_gate $gate $late
    dict lappend by_leaf $leaf $late
    set gate_inst [$block findInst $gate]
    if {$gate_inst ne "NULL" && $gate ne $::env(REGIONAL_CLOCK_GATE)} {
        lassign [centre $gate_inst] gx gy
        lassign [centre $inst] fx fy
        lappend distances [expr {abs($gx - $fx) + abs($gy - $fy)}]
    }
}

# Split the skew into the spread inside each leaf cluster, inside each gate's branch, and between the
# branches' means
note [format "registers: %d, late arrival %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [spread $arrivals]]
if {[llength $macro_arrivals]} {
    note [format "macro clock pins: %d, late arrival %.3f to %.3f ns, their mean %.3f ns from the registers' mean" \
        [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
        [expr {[mean $macro_arrivals] - [mean $arrivals]}]]
}
set leaf_spreads [lmap {leaf values} $by_leaf { spread $values }]
note [format "leaf clusters: %d, spread inside a cluster at most %.3f ns, mean %.3f ns" [dict size $by_leaf] \
    [tcl::mathfunc::max {*}$leaf_spreads] [mean $leaf_spreads]]
set gate_spreads {}
set gate_means {}
dict for {gate values} $by_gate {
    lappend gate_spreads $gate [spread $values]
    lappend gate_means $gate [mean $values]
}
set widest [lrange [lsort -real -decreasing -stride 2 -index 1 $gate_spreads] 0 1]
note [format "branches under a gate: %d, spread inside a branch at most %.3f ns (%s), branch means %.3f to %.3f ns" \
    [dict size $by_gate] [lindex $widest 1] [lindex $widest 0] \
    [tcl::mathfunc::min {*}[dict values $gate_means]] [tcl::mathfunc::max {*}[dict values $gate_means]]]
foreach {gate value} [lrange [lsort -real -stride 2 -index 1 $gate_means] 0 1] {
    note [format "  earliest branch %s, mean %.3f ns, %d registers" $gate $value [llength [dict get $by_gate $gate]]]
}
foreach {gate value} [lrange [lsort -real -decreasing -stride 2 -index 1 $gate_means] 0 1] {
    note [format "  latest branch %s, mean %.3f ns, %d registers" $gate $value [llength [dict get $by_gate $gate]]]
}
set sorted [lsort -real $distances]
note [format "local gate to its registers: median %.1f um, 90%% within %.1f um, at most %.1f um" \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {[llength $sorted] * 9 / 10}]] [lindex $sorted end]]
