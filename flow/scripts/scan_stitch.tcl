# Scan stitching by location

set block [ord::get_db_block]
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

# Find the clock branch of a flop: the regional gate that its clock passes (SCAN_BRANCH_GATES names their
# cells), or the domain's ungated branch. Local gates, buffers and inverters are part of the branch.
proc scan_clock_branch {iterm gates} {
    for {set step 0} {$step < 32} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        if {[llength [$net getBTerms]]} { return "ungated" }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "ungated" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *lgcp* $cell]} {
            foreach pattern $gates {
                if {[string match $pattern [$inst getName]]} { return [$inst getName] }
            }
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return "ungated"
        }
    }
    return "ungated"
}

# Order a list of flops along a Hilbert curve, which keeps neighbours close also where a branch is sparse
# or clustered. The core is cut into square tiles along its long side, each walked from its south-west
# to its south-east corner, so that each tile ends where the next begins.
proc scan_order {flops core} {
    set long_x [expr {[$core dx] >= [$core dy]}]
    set tile [expr {double(min([$core dx], [$core dy]))}]
    set size 1024
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set along [expr {$long_x ? $x - [$core xMin] : $y - [$core yMin]}]
        set across [expr {$long_x ? $y - [$core yMin] : $x - [$core xMin]}]
        set index [expr {int($along / $tile)}]
        set u [expr {min($size - 1, max(0, int(($along - $index * $tile) / $tile * $size)))}]
        set v [expr {min($size - 1, max(0, int($across / $tile * $size)))}]
        set distance 0
        for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
            set ru [expr {($u & $step) > 0}]
            set rv [expr {($v & $step) > 0}]
            incr distance [expr {$step * $step * ((3 * $ru) ^ $rv)}]
            if {!$rv} {
                if {$ru} {
                    set u [expr {$size - 1 - $u}]
                    set v [expr {$size - 1 - $v}]
                }
                lassign [list $v $u] u v
            }
        }
        lappend keyed [list $inst [expr {$index * $size * $size + $distance}]]
    }
    return [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]
}

# Order each domain branch by branch, the largest first, every other branch walked backwards so that it
# starts near where the last one stopped, and cut the order into equal chains. A chain then changes
# branch at most once for each branch boundary, and gets a lockup latch there.
set branch_gates $::env(SCAN_BRANCH_GATES)
set chain_lists {}
foreach {root chains} $plan {
    set branches {}
    foreach inst [dict get $domains $root] {
        dict lappend branches [scan_clock_branch [$inst findITerm CLK] $branch_gates] $inst
    }
    set sizes {}
    dict for {branch flops} $branches { lappend sizes [list $branch [llength $flops]] }
    set ordered {}
    set forward 1
    foreach entry [lsort -integer -decreasing -index 1 $sizes] {
        set branch [lindex $entry 0]
        set walk [scan_order [dict get $branches $branch] [$block getCoreArea]]
        lappend ordered {*}[expr {$forward ? $walk : [lreverse $walk]}]
        set forward [expr {!$forward}]
        puts "scan: $root branch $branch has [lindex $entry 1] flops"
    }
    set size [llength $ordered]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set piece [lrange $ordered [expr {$chain * $size / $chains}] [expr {($chain + 1) * $size / $chains - 1}]]
        # Never end a chain on a synchronizer's first stage, whose output crosses domains. Synchronizers
        # sit side by side, so the flop moved to the end is the last one that is not a first stage.
        for {set keep [expr {[llength $piece] - 1}]} {$keep >= 0} {incr keep -1} {
            if {![string match *stage1* [[lindex $piece $keep] getName]]} break
        }
        if {$keep < 0} { error "scan: chain $chain of $root holds only synchronizer first stages" }
        if {$keep < [llength $piece] - 1} {
            set piece [concat [lreplace $piece $keep $keep] [list [lindex $piece $keep]]]
        }
        lappend chain_lists $piece
    }
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set latch_count 0

# Join each chain from its scan_in port to its scan_out port
set index $first_port
foreach chain $chain_lists {
    set in_term [$block findBTerm [format {scan_in[%d]} $index]]
    set out_term [$block findBTerm [format {scan_out[%d]} $index]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port pair for chain $index" }
    set previous [$in_term getNet]
    set previous_flop ""
    set crossings 0
    foreach inst $chain {
        # Add a lockup latch where the chain changes branch. It is transparent while the launching flop's
        # clock is low, so the next flop takes the bit half a cycle later and a late capture clock cannot
        # race it.
        if {$previous_flop ne "" && [scan_clock_branch [$previous_flop findITerm CLK] $branch_gates] ne [scan_clock_branch [$inst findITerm CLK] $branch_gates]} {
            set name "scan_lockup_$latch_count"
            incr latch_count
            incr crossings
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            lassign [$previous_flop getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "${name}_reset_b"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous
        }
        set previous_flop $inst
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
    puts "scan: chain $index has [llength $chain] flops and $crossings lockup latches, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
