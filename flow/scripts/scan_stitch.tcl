# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# Follow a clock pin back to its root: the clock mux or the port. Buffers, inverters and clock gates pass.
proc scan_clock_root {iterm} {
    for {set step 0} {$step < 32} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *lgcp* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
    return "deep"
}

# Scan flops, by clock root
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
}
set flop_count 0
dict for {root flops} $domains { incr flop_count [llength $flops] }
if {$flop_count == 0} { error "scan: no scan flops to stitch" }

# Share the chains among the domains by size, at least one each, the largest first
set shares {}
dict for {root flops} $domains { lappend shares [list $root [llength $flops]] }
set shares [lsort -integer -decreasing -index 1 $shares]
if {[llength $shares] > $chain_count} {
    error "scan: [llength $shares] clock roots for $chain_count chains"
}
set chains_left $chain_count
set plan {}
foreach share $shares {
    lassign $share root size
    set domains_left [expr {[llength $shares] - [llength $plan] / 2}]
    set chains [expr {max(1, min($chains_left - $domains_left + 1, round(double($size) * $chain_count / $flop_count)))}]
    if {$domains_left == 1} { set chains $chains_left }
    lappend plan $root $chains
    incr chains_left -$chains
}

# Order each domain in bands from south to north, one band a chain, and snake through rows of 20 um
set chain_lists {}
foreach {root chains} $plan {
    set placed {}
    foreach inst [dict get $domains $root] {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set placed [lsort -real -index 2 $placed]
    set size [llength $placed]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $placed [expr {$chain * $size / $chains}] [expr {($chain + 1) * $size / $chains - 1}]]
        set rows {}
        foreach entry $band {
            dict lappend rows [expr {int([lindex $entry 2] / 20.0)}] $entry
        }
        set ordered {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set order [expr {$forward ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -real $order -index 1 [dict get $rows $row]] {
                lappend ordered [lindex $entry 0]
            }
            set forward [expr {!$forward}]
        }
        # Never end a chain on a synchronizer's first stage, whose output crosses domains.
        set last [lindex $ordered end]
        if {[string match *stage1* [$last getName]] && [llength $ordered] > 1} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
        }
        lappend chain_lists $ordered
    }
}

# Join each chain from its scan_in port to its scan_out port
set index $first_port
foreach chain $chain_lists {
    set in_term [$block findBTerm [format {scan_in[%d]} $index]]
    set out_term [$block findBTerm [format {scan_out[%d]} $index]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port pair for chain $index" }
    set previous [$in_term getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # Drive the output port from the last flop, through the port's own buffer where it has one
    set out_net [$out_term getNet]
    set driver "NULL"
    foreach candidate [$out_net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        $out_term disconnect
        $out_term connect $previous
    }
    puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
