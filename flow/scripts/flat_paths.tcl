# Worst paths from some ports across both levels
#
# Loads the levels as the flat timing check does, then reports the worst setup paths from the ports that
# FLAT_FROM_PORTS names, in full and by endpoint, for the run records. It judges nothing.
set ::check_name paths
set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset ::env(FLAT_LOAD_ONLY)

set from [get_ports -quiet $::env(FLAT_FROM_PORTS)]
if {![llength $from]} {
    puts "paths: FAIL no port matches $::env(FLAT_FROM_PORTS)"
    exit 1
}
report_checks -from $from -path_delay max -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 3 -fields {fanout cap slew}
report_checks -from $from -path_delay max -group_path_count 16 -format end -digits 3
