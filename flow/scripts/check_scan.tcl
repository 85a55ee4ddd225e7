# Scan check of a level's layout: every chain traced from its scan_in port to its scan_out port, with its
# flops and lockup latches counted, every flop of the level on a chain, each change of clock tree or
# branch behind one lockup latch clocked from the launching flop's branch, and the chains within the
# specification's limit and balanced (specification, Scan). At a level with hardened partitions, a chain
# that passes a partition counts that partition's chain as its own scan check found it
# (SCAN_PARTITION_CHECKED).
#
# Settings: CHECK_DATABASE, SCAN_CHAIN_COUNT, SCAN_CHAIN_LIMIT (flops), SCAN_CHAIN_SPREAD_PCT (of the
# longest), SCAN_BRANCH_GATES; CHECK_CHAIN_FILE is written with each chain's length and latches.

set failures {}
proc fail {check message} {
    lappend ::failures "$check: $message"
    puts "check: FAIL $check: $message"
}
proc pass {check message} {
    puts "check: pass $check: $message"
}
foreach setting {CHECK_DATABASE SCAN_CHAIN_COUNT SCAN_CHAIN_LIMIT SCAN_CHAIN_SPREAD_PCT SCAN_BRANCH_GATES CHECK_CHAIN_FILE} {
    if {![info exists ::env($setting)]} {
        puts "check: FAIL scan: $setting is not set"
        exit 1
    }
}
puts "check: $::env(CHECK_DATABASE)"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_trace.tcl]
file delete $::env(CHECK_CHAIN_FILE)

# The partitions' chain lengths, by their pin
set ::scan_partitions {}
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} { incr partitions }
}
if {$partitions} {
    if {![info exists ::env(SCAN_PARTITION_CHECKED)] || ![file exists $::env(SCAN_PARTITION_CHECKED)]} {
        puts "check: FAIL scan: $partitions partitions, and no chain lengths from their own scan check"
        exit 1
    }
    set file [open $::env(SCAN_PARTITION_CHECKED)]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) flops (\d+) latches \d+$} $line -> chain length]} {
            dict set ::scan_partitions "scan_in\[$chain\]" $length
        } else {
            puts "check: FAIL scan: unread line in $::env(SCAN_PARTITION_CHECKED): $line"
            exit 1
        }
    }
    close $file
    puts "check: $partitions partitions with chains of [dict values $::scan_partitions] flops"
}

# The chains
set ::scan_chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ::scan_chain_ports $index }
}
set ::scan_chain_ports [lsort -integer $::scan_chain_ports]
if {[llength $::scan_chain_ports] != $::env(SCAN_CHAIN_COUNT)} {
    fail scan "[llength $::scan_chain_ports] scan inputs where the level has $::env(SCAN_CHAIN_COUNT) chains"
}
scan_trace $block

# Every flop of the level on a chain
set flops 0
set missing 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $cell]} continue
    incr flops
    if {[dict exists $::scan_chained [$inst getName]]} continue
    if {[incr missing] <= 10} { fail scan "[$inst getName] ($cell) is on no chain" }
}
if {$missing > 10} { fail scan "[expr {$missing - 10}] more flops on no chain" }

# Lengths
if {[llength $::scan_lengths] == [llength $::scan_chain_ports] && [llength $::scan_lengths]} {
    set longest [tcl::mathfunc::max {*}$::scan_lengths]
    set shortest [tcl::mathfunc::min {*}$::scan_lengths]
    set spread [expr {100.0 * ($longest - $shortest) / max(1, $longest)}]
    set total [tcl::mathop::+ 0 {*}$::scan_lengths]
    set latches [tcl::mathop::+ 0 {*}$::scan_latches]
    if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
        fail scan "the longest chain holds $longest flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    if {$spread > $::env(SCAN_CHAIN_SPREAD_PCT)} {
        fail scan [format "chain lengths %d to %d differ by %.1f%%, over %s%%" $shortest $longest $spread $::env(SCAN_CHAIN_SPREAD_PCT)]
    }
    puts [format "check: %d chains, %d to %d flops, %d in all (%d of this level, every one of its %d flops on a chain: %s), %d lockup latches for %d changes of clock tree or branch" \
        [llength $::scan_lengths] $shortest $longest $total [dict size $::scan_chained] $flops [expr {$missing ? "no" : "yes"}] $latches $::scan_crossings]
} else {
    fail scan "[llength $::scan_lengths] of [llength $::scan_chain_ports] chains traced to their end"
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    foreach failure $failures { puts "check:   $failure" }
    exit 1
}
puts "check: all scan checks pass"
