# Hand-off constraints on the final netlist

set design $::env(VIEW_DESIGN)
set sdc $::env(VIEW_SDC)
set failures 0
proc fail {line} {
    puts "FAIL views: $line"
    incr ::failures
}
proc finish {} {
    if {$::failures} {
        puts "FAIL views: $::failures checks failed on $::sdc"
        exit 1
    }
    puts "views: PASS $::sdc reads alone on the final netlist"
    exit 0
}
puts "views: reading $sdc on the $design netlist"

# Check that every line is a plain constraint. A variable, a proc or a sourced file would need the
# project's own scripts beside the file. A dollar sign inside braces is part of a name.
set allowed {create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_groups set_clock_latency set_clock_uncertainty set_clock_transition set_disable_timing
    set_driving_cell set_false_path set_input_delay set_input_transition set_load set_max_delay
    set_max_fanout set_max_transition set_max_capacitance set_min_delay set_multicycle_path
    set_output_delay set_propagated_clock set_timing_derate set_units}
if {![file readable $sdc]} {
    fail "missing file $sdc"
    finish
}
set source [open $sdc]
set text [read $source]
close $source
set commands 0
set command ""
foreach line [split $text \n] {
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    set command [string trim $command]
    if {$command ne "" && [string index $command 0] ne "#"} {
        incr commands
        set word [lindex [split $command] 0]
        if {$word ni $allowed} {
            fail "line '[string range $command 0 80]' is no plain constraint"
        } elseif {[string first "\$" [regsub -all {\{[^{}]*\}} $command {}]] >= 0} {
            fail "line '[string range $command 0 80]' reads a variable"
        }
    }
    set command ""
}
puts "views: $commands commands in $sdc"

# Load the cells, the macros and the netlist
foreach file $::env(VIEW_LEF) { read_lef $file }
foreach file $::env(VIEW_LIBERTY) { read_liberty $file }
read_verilog $::env(VIEW_NETLIST)
link_design $design
puts "views: linked $design from $::env(VIEW_NETLIST)"

# Read the constraints. Any warning means a name that matches nothing, so it fails.
proc read_quietly {label command} {
    set status [catch {with_output_to_variable text $command} result]
    if {$status} { set text $result }
    set problems [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Error}]
    if {$status && ![llength $problems]} { lappend problems $result }
    foreach problem [lrange $problems 0 9] { fail "$label: [string trim $problem]" }
    if {[llength $problems] > 10} { fail "$label: [expr {[llength $problems] - 10}] more warnings" }
    return [llength $problems]
}
if {[read_quietly "reading $sdc" [list read_sdc $sdc]]} { finish }
puts "views: clocks [lmap clock [all_clocks] {get_name $clock}]"

# Read each level's parasitics on the same netlist, where given
if {[info exists ::env(VIEW_SPEF)]} {
    foreach file $::env(VIEW_SPEF) {
        if {![file readable $file]} {
            fail "missing file $file"
            continue
        }
        if {![read_quietly "reading $file" [list read_spef $file]]} {
            puts "views: $file annotates the netlist without a warning"
        }
    }
}

finish
