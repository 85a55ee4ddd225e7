# Slack at each corner on extracted parasitics

# Sum the failing endpoints of one corner and check type from the end-format report
proc corner_slack {scene delay} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format end \
        -group_path_count 100000 -no_line_splits -digits 4]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {^\s*\S+(\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*(\((MET|VIOLATED)\))?\s*$} $line -> cell slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "final: no endpoint read from the $scene $delay report"
    }
    return [list $worst $total $failing]
}

set summary [open $::env(REPORTS_DIR)/6_slack.txt w]
foreach {scene delay check} {slow max setup slow min hold fast max setup fast min hold} {
    lassign [corner_slack $scene $delay] worst total failing
    set line [format "final: %s %s worst slack %s ns, TNS %.3f ns, %d failing endpoints" $scene $check $worst $total $failing]
    puts $line
    puts $summary $line
}
foreach {scene delay} {slow max fast min} {
    with_output_to_variable text [list report_checks -path_group gate_enable -scenes $scene -path_delay $delay \
        -format end -group_path_count 3 -digits 3]
    puts $summary "gate_enable $scene $delay:\n$text"
}
close $summary
