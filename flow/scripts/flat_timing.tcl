# Flat timing across the levels

# Print result lines and keep them for the summary
if {![info exists ::check_name]} { set ::check_name flat }
set ::failures 0
set ::summary_lines {}
proc report {line} {
    puts "$::check_name: $line"
    lappend ::summary_lines $line
}
proc fail {line} {
    puts "FAIL $::check_name: $line"
    lappend ::summary_lines "FAIL $line"
    incr ::failures
}
proc finish {} {
    set summary [open $::env(CHECK_SUMMARY) w]
    puts $summary [join $::summary_lines \n]
    if {$::failures} {
        puts $summary "FAIL $::failures checks failed"
    } else {
        puts $summary "PASS every check passed"
    }
    close $summary
    puts "$::check_name: summary in $::env(CHECK_SUMMARY)"
    if {$::failures} {
        puts "FAIL $::check_name: $::failures checks failed"
        exit 1
    }
    puts "$::check_name: PASS every check passed"
    exit 0
}

# Report the worst path of each group
proc group_slacks {delay args} {
    with_output_to_variable text [list report_checks -path_delay $delay -format end -group_path_count 1 \
        -no_line_splits -digits 4 {*}$args]
    return [read_end_report $text $delay]
}

# Read an end-format report into the worst slack, its endpoint and the count of endpoints of each
# group. Every line must be one that the report is known to print, or the reading fails.
proc read_end_report {text delay} {
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [string trim $line] eq "No paths found."} continue
        if {[regexp {^\s+Required\s+Actual\s*$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack\s*$} $line]} continue
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {^(\S+)(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} \
                $line -> endpoint slack]} {
            if {![dict exists $slacks $group]} {
                dict set slacks $group [list $slack $endpoint 1]
            } else {
                lassign [dict get $slacks $group] worst worst_endpoint count
                if {$slack < $worst} {
                    set worst $slack
                    set worst_endpoint $endpoint
                }
                dict set slacks $group [list $worst $worst_endpoint [incr count]]
            }
            continue
        }
        fail "unparsed line of the $delay report: $line"
    }
    return $slacks
}

# Judge a worst slack against zero
proc judge_slack {label found} {
    lassign $found slack endpoint
    if {$slack eq ""} {
        fail "$label: no path found"
    } elseif {$slack < 0} {
        fail [format "%s: worst slack %.4f ns at %s, below 0" $label $slack $endpoint]
    } else {
        report [format "PASS %s: worst slack %.4f ns at %s" $label $slack $endpoint]
    }
}

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set top_parasitics $::env(FLAT_SPEF)
set block_parasitics [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
set block_instances [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}]
set constraints $::env(FLAT_SDC)
report "$design, mode $mode, corner $corner"

# Check that every input is there
set inputs [concat $::env(FLAT_LEF) $::env(FLAT_LIBERTY) $netlists $top_parasitics $constraints]
if {[llength $block_instances]} { lappend inputs $block_parasitics }
foreach file $inputs {
    if {![file readable $file]} { fail "missing file $file" }
}
if {$::failures} { finish }

# Read the cells and macros of this corner
foreach file $::env(FLAT_LEF) { read_lef $file }
foreach file $::env(FLAT_LIBERTY) {
    report "liberty $file"
    read_liberty $file
}

# Link the levels, keeping the hierarchy so that each block's parasitics can be read under its instance
foreach file $netlists {
    report "netlist $file"
    read_verilog $file
}
link_design -hier $design
set missing {}
foreach instance $block_instances {
    if {[llength [get_cells -quiet $instance]] != 1} { lappend missing $instance }
}
if {[llength $missing]} {
    fail "no block instance $missing in $design"
    finish
}
report "linked $design with [llength [get_cells -hierarchical *]] instances"

# Read each level's extracted parasitics. A warning means that the file and the netlist disagree (a
# netlist written without the antenna cells, say), so the reading fails.
proc read_parasitics {file args} {
    with_output_to_variable text [list read_spef {*}$args $file]
    set warnings [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
    puts -nonewline $text
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings reading [string trim "$file $args"], such as [lindex $warnings 0]"
    }
}
report "parasitics $top_parasitics"
read_parasitics $top_parasitics
foreach instance $block_instances {
    report "parasitics $block_parasitics under $instance"
    read_parasitics $block_parasitics -path $instance
}
foreach file [lsort -unique [concat $top_parasitics [expr {[llength $block_instances] ? $block_parasitics : ""}]]] {
    if {[string first $corner [file tail $file]] < 0} {
        report "note: $file is not named for $corner, so one extraction stands for every corner"
    }
}

# Read the mode's constraints with the tree in place, so that the port budgets follow it
set ::clock_tree_built 1
report "constraints $constraints"
read_sdc $constraints
set_propagated_clock [all_clocks]

# Check that every loaded net has parasitics. Outputs that drive nothing (the write ports' read data,
# spare tie cells) have no net to extract and are only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
set unloaded 0
set bare_nets {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        fail "unparsed line of the annotation report: $line"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set others {}
    if {[llength $net]} {
        set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    }
    if {[llength $others] > 1} {
        lappend bare_nets "[get_full_name $net] (driven by $name)"
    } else {
        incr unloaded
    }
}
if {[llength $bare_nets]} {
    fail "[llength $bare_nets] loaded nets have no parasitics, such as [lindex $bare_nets 0]"
    foreach net [lrange $bare_nets 0 19] { report "note:   no parasitics on $net" }
}
if {$unannotated < 0 || $partial < 0} {
    fail "the annotation report gave no driver counts"
} elseif {$partial > 0} {
    fail "$partial drivers have only part of their parasitics"
}
report "$unannotated drivers without parasitics, $unloaded of them driving nothing"

if {[info exists ::env(FLAT_LOAD_ONLY)]} { return }

# Check the constraints. A port without delay is allowed only where the constraints bound it
# otherwise (the reset ports) or where the mode holds it off (the other mode's clock).
with_output_to_variable text {check_setup -verbose}
set unconstrained 0
set category ""
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count category]} {
        if {[string match "*unconstrained endpoint*" $category]} {
            set unconstrained $count
        } elseif {[regexp {missing set_(input|output)_delay} $category]} {
            report "note: check_setup: $count $category"
        } else {
            fail "check_setup: $count $category"
        }
        continue
    }
    if {$category ne "" && [regexp {^\s+\S} $line]} {
        if {[regexp {missing set_(input|output)_delay} $category]} {
            report "note:   [string trim $line]"
        } else {
            puts "$::check_name:   [string trim $line]"
        }
        continue
    }
    fail "unparsed line of check_setup: $line"
}
if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints"
} else {
    report "PASS no unconstrained endpoint"
}

# Judge the worst setup and hold slack of every path group
foreach {delay check} {max setup min hold} {
    set slacks [group_slacks $delay]
    if {[dict size $slacks] == 0} {
        fail "$mode $corner $check: no path group reported"
        continue
    }
    dict for {group found} $slacks {
        report [format "%s %s %s group %-14s worst slack %.4f ns" $mode $corner $check $group [lindex $found 0]]
    }
    set worst [lindex [lsort -real -index 0 [dict values $slacks]] 0]
    judge_slack "$mode $corner $check" $worst

    # Count the endpoints below zero
    if {[lindex $worst 0] < 0} {
        with_output_to_variable text [list report_checks -path_delay $delay -format end -slack_max 0 \
            -group_path_count 1000000 -no_line_splits -digits 4]
        dict for {group found} [read_end_report $text $delay] {
            report [format "%s %s %s group %s: %d endpoints below 0" $mode $corner $check $group [lindex $found 2]]
        }
    }

    # Cross-check the groups against the design's worst slack
    with_output_to_variable text [list report_worst_slack -$delay -digits 4]
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> design_worst]} {
        fail "unparsed worst slack report: [string trim $text]"
    } elseif {abs($design_worst - [lindex $worst 0]) > 0.00051} {
        fail "$mode $corner $check: worst slack of the design $design_worst ns differs from the groups' [lindex $worst 0] ns"
    }
}

# Judge the clock-gate enables as their own group
if {[info exists ::env(FLAT_GATE_GROUP)] && $::env(FLAT_GATE_GROUP) ne ""} {
    set group $::env(FLAT_GATE_GROUP)
    foreach {delay check} {max setup min hold} {
        set slacks [group_slacks $delay -path_group $group]
        set found [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : {}}]
        judge_slack "$mode $corner $check of path group $group" $found
    }
} else {
    report "note: the $mode constraints define no clock-gate enable group"
}

finish
