# Scan stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
# At a level with hardened partitions (SCAN_PARTITION_MASTER), a segment of this level's flops of one clock
# tree (SCAN_SEGMENT_ROOT, its ungated branch) stands ahead of each partition chain, so that every chain of
# the block holds about the same number of flops. SCAN_PARTITION_CHAINS is the partition's own chain
# report, which gives each of its chains' length.
set partition_master [expr {[info exists ::env(SCAN_PARTITION_MASTER)] ? $::env(SCAN_PARTITION_MASTER) : ""}]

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
proc hilbert_key {x y core} {
    set long_x [expr {[$core dx] >= [$core dy]}]
    set tile [expr {double(min([$core dx], [$core dy]))}]
    set size 1024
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
    return [expr {$index * $size * $size + $distance}]
}

proc scan_order {flops core} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst [hilbert_key $x $y $core]]
    }
    return [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]
}

# Order a list of flops group by group, the flops of one clock net (one local gate's, or the root's) in a
# row, the groups along the curve by their centres and each group's flops along the curve, so that the
# neighbours of a chain share their clock net but where one group ends
proc scan_order_by_clock_net {flops core} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $members]
        lappend keyed [list $members [hilbert_key [expr {int($sx / $n)}] [expr {int($sy / $n)}] $core]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend ordered {*}[scan_order [lindex $entry 0] $core]
    }
    return $ordered
}

# A flop that must not stand last before a change of branch or at the end of a chain: a synchronizer
# stage ahead of the last, which must feed only the next stage. A first stage's output may change at any
# time, and would there drive a latch, a partition's pin or scan_out directly. The top's three-stage
# synchronizers (ddu_top_sync3) hold a two-stage one, whose second stage is then not the last.
proc scan_first_stage {inst} {
    set name [$inst getName]
    return [expr {[string match *stage1* $name] || [string match *_sync.u_sync.stage2* $name]}]
}

# The clock tree and branch of a flop, which a lockup latch separates from any other
proc scan_clock_key {inst gates} {
    set clock [$inst findITerm CLK]
    return "[scan_clock_root $clock] [scan_clock_branch $clock $gates]"
}

# Order one domain branch by branch, the largest first, every other branch walked backwards so that it
# starts near where the last one stopped
proc scan_order_domain {flops gates block root} {
    set branches {}
    foreach inst $flops {
        dict lappend branches [scan_clock_branch [$inst findITerm CLK] $gates] $inst
    }
    set sizes {}
    dict for {branch members} $branches { lappend sizes [list $branch [llength $members]] }
    set ordered {}
    set forward 1
    foreach entry [lsort -integer -decreasing -index 1 $sizes] {
        set branch [lindex $entry 0]
        if {[info exists ::env(SCAN_ORDER_BY_CLOCK_NET)] && $::env(SCAN_ORDER_BY_CLOCK_NET)} {
            set walk [scan_order_by_clock_net [dict get $branches $branch] [$block getCoreArea]]
        } else {
            set walk [scan_order [dict get $branches $branch] [$block getCoreArea]]
        }
        lappend ordered {*}[expr {$forward ? $walk : [lreverse $walk]}]
        set forward [expr {!$forward}]
        puts "scan: $root branch $branch has [lindex $entry 1] flops"
    }
    return $ordered
}

# Never end a chain on a synchronizer's first stage. Synchronizers sit side by side, so the flop moved to
# the end is the last one that is not a first stage.
proc scan_settle_end {piece what} {
    for {set keep [expr {[llength $piece] - 1}]} {$keep >= 0} {incr keep -1} {
        if {![scan_first_stage [lindex $piece $keep]]} break
    }
    if {$keep < 0} { error "scan: $what holds only synchronizer first stages" }
    if {$keep < [llength $piece] - 1} {
        set piece [concat [lreplace $piece $keep $keep] [list [lindex $piece $keep]]]
    }
    return $piece
}

# Nor stand one last in a branch before a lockup latch: move the branch's last other flop behind it
proc scan_settle_branches {piece gates} {
    set size [llength $piece]
    for {set at 0} {$at < $size - 1} {incr at} {
        set key [scan_clock_key [lindex $piece $at] $gates]
        if {$key eq [scan_clock_key [lindex $piece [expr {$at + 1}]] $gates]} continue
        if {![scan_first_stage [lindex $piece $at]]} continue
        for {set keep [expr {$at - 1}]} {$keep >= 0} {incr keep -1} {
            if {[scan_clock_key [lindex $piece $keep] $gates] ne $key} { set keep -1; break }
            if {![scan_first_stage [lindex $piece $keep]]} break
        }
        if {$keep < 0} { error "scan: a branch ends only on synchronizer first stages before [[lindex $piece [expr {$at + 1}]] getName]" }
        set moved [lindex $piece $keep]
        set piece [linsert [lreplace $piece $keep $keep] $at $moved]
    }
    return $piece
}

set branch_gates $::env(SCAN_BRANCH_GATES)
set chain_lists {}
set segments {}
if {$partition_master eq ""} {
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

    # Order each domain and cut the order into equal chains. A chain then changes branch at most once
    # for each branch boundary, and gets a lockup latch there.
    foreach {root chains} $plan {
        set ordered [scan_order_domain [dict get $domains $root] $branch_gates $block $root]
        set size [llength $ordered]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set piece [lrange $ordered [expr {$chain * $size / $chains}] [expr {($chain + 1) * $size / $chains - 1}]]
            lappend chain_lists [scan_settle_end $piece "chain $chain of $root"]
        }
    }
} else {
    # The partitions' scan inputs, each with the top port that the RTL joins to it
    set lengths {}
    set report [open $::env(SCAN_PARTITION_CHAINS)]
    while {[gets $report line] >= 0} {
        if {[regexp {^chain (\d+) flops (\d+) } $line -> chain length]} { dict set lengths $chain $length }
    }
    close $report
    if {[dict size $lengths] == 0} { error "scan: no chain lengths in $::env(SCAN_PARTITION_CHAINS)" }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        dict for {chain length} $lengths {
            set iterm [$inst findITerm "scan_in\[$chain\]"]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "scan: [$inst getName] has no connected scan_in\[$chain\]" }
            # The port drives the pin directly, or through the buffers that placement put on the net
            set port ""
            set net [$iterm getNet]
            for {set step 0} {$step < 16 && $port eq "" && $net ne "NULL"} {incr step} {
                foreach bterm [$net getBTerms] {
                    regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port
                }
                set driver "NULL"
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
                }
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
            }
            if {$port eq ""} {
                set last [expr {$driver eq "NULL" ? "no driver" : "[$driver getName] ([[$driver getMaster] getName])"}]
                error "scan: [$inst getName] scan_in\[$chain\] is not joined to a scan_in port; the walk back stopped at $last"
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list $port $iterm $length $x $y]
        }
    }
    set pins [lsort -integer -index 0 $pins]
    set partition_flops 0
    foreach pin $pins { incr partition_flops [lindex $pin 2] }

    # Each chain should hold the block's flops over its chains; a segment makes up what a partition's chain
    # lacks, and the level's own chains share the rest
    set block_flops [expr {$flop_count + $partition_flops}]
    set aim [expr {round(double($block_flops) / ($chain_count + [llength $pins]))}]
    puts "scan: $block_flops flops in the block, $partition_flops in [llength $pins] partition chains, $aim a chain"
    set segment_root $::env(SCAN_SEGMENT_ROOT)
    if {![dict exists $domains $segment_root]} { error "scan: no flops under $segment_root for the segments" }
    set free {}
    set others {}
    foreach inst [dict get $domains $segment_root] {
        if {[scan_clock_branch [$inst findITerm CLK] $branch_gates] eq "ungated"} {
            lappend free $inst
        } else {
            lappend others $inst
        }
    }

    # Take for each partition pin the free flops nearest it among those of the units that serve that
    # partition (SCAN_SEGMENT_UNITS: name prefixes in which %d stands for the partition instance's
    # number), which the floorplan puts opposite it. The segment then binds no flop to a pin away from
    # where the placement puts it by its function. Walk them from the pin outwards, nearest neighbour by
    # nearest neighbour; the segment runs the other way, so that it ends beside the pin.
    foreach pin $pins {
        lassign $pin port iterm length px py
        set want [expr {max(0, $aim - $length)}]
        if {![regexp {(\d+)$} [[$iterm getInst] getName] -> number]} {
            error "scan: no number in the partition name [[$iterm getInst] getName]"
        }
        set prefixes [lmap unit $::env(SCAN_SEGMENT_UNITS) { string map [list %d $number] $unit }]
        set near {}
        set rest {}
        foreach inst $free {
            set name [string map {\\ {}} [$inst getName]]
            set serves 0
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} { set serves 1 }
            }
            if {!$serves} { lappend rest $inst; continue }
            lassign [$inst getLocation] x y
            lappend near [list $inst [expr {abs($x - $px) + abs($y - $py)}]]
        }
        if {$want > [llength $near]} {
            error "scan: $want flops wanted ahead of scan_in\[$port\], [llength $near] left in [join $prefixes {, }]"
        }
        set near [lsort -integer -index 1 $near]
        set taken [lmap entry [lrange $near 0 [expr {$want - 1}]] { lindex $entry 0 }]
        set free [concat $rest [lmap entry [lrange $near $want end] { lindex $entry 0 }]]
        set walk {}
        set cx $px
        set cy $py
        while {[llength $taken]} {
            set best 0
            set best_distance -1
            for {set at 0} {$at < [llength $taken]} {incr at} {
                lassign [[lindex $taken $at] getLocation] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} { set best $at; set best_distance $distance }
            }
            set inst [lindex $taken $best]
            lappend walk $inst
            set taken [lreplace $taken $best $best]
            lassign [$inst getLocation] cx cy
        }
        set segment [lreverse $walk]
        if {[llength $segment]} { set segment [scan_settle_end $segment "the segment ahead of scan_in\[$port\]"] }
        lappend segments [list $port $iterm $segment $length]
    }

    # The rest of the level's flops, domain by domain and branch by branch, the largest first, cut into the
    # level's own chains
    dict set domains $segment_root [concat $free $others]
    set sizes {}
    dict for {root flops} $domains { lappend sizes [list $root [llength $flops]] }
    set ordered {}
    foreach entry [lsort -integer -decreasing -index 1 $sizes] {
        set root [lindex $entry 0]
        lappend ordered {*}[scan_order_domain [dict get $domains $root] $branch_gates $block $root]
    }
    set size [llength $ordered]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set piece [lrange $ordered [expr {$chain * $size / $chain_count}] [expr {($chain + 1) * $size / $chain_count - 1}]]
        set piece [scan_settle_branches $piece $branch_gates]
        lappend chain_lists [scan_settle_end $piece "chain $chain"]
    }
}

set ::scan_tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ::scan_latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::scan_latch_count 0

# Add a lockup latch behind a flop, fed from the net that the flop drives, and return the latch's output
# net. It is transparent while the launching flop's clock is low, so the next flop takes the bit half a
# cycle later and a late capture clock cannot race it.
proc scan_lockup {block launch previous} {
    set name "scan_lockup_$::scan_latch_count"
    incr ::scan_latch_count
    set latch [odb::dbInst_create $block $::scan_latch_master $name]
    set tie [odb::dbInst_create $block $::scan_tie_master "${name}_tie"]
    lassign [$launch getLocation] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    return $output
}

# Thread a list of flops from a net, with a lockup latch wherever the clock tree or branch changes, and
# return the last flop's output net and the number of latches
proc scan_thread {block flops previous gates} {
    set previous_flop ""
    set crossings 0
    foreach inst $flops {
        if {$previous_flop ne "" && [scan_clock_key $previous_flop $gates] ne [scan_clock_key $inst $gates]} {
            set previous [scan_lockup $block $previous_flop $previous]
            incr crossings
        }
        set previous_flop $inst
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }
    return [list $previous $crossings]
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "# Scan chains as stitched: port index, flops of this level, lockup latches, and for a chain through a\
    partition the partition's pin and its chain's length"

# Join each chain from its scan_in port to its scan_out port
set index $first_port
foreach chain $chain_lists {
    set in_term [$block findBTerm [format {scan_in[%d]} $index]]
    set out_term [$block findBTerm [format {scan_out[%d]} $index]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port pair for chain $index" }
    lassign [scan_thread $block $chain [$in_term getNet] $branch_gates] previous crossings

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
    puts $report "chain $index flops [llength $chain] latches $crossings"
    incr index
}

# Put each segment between its scan_in port and its partition's pin, with a lockup latch at the pin, since
# the partition's flops hang on a tree of their own
foreach entry $segments {
    lassign $entry port iterm segment length
    set in_net [$iterm getNet]
    if {![llength $segment]} {
        puts $report "chain $port flops 0 latches 0 partition [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $length"
        continue
    }
    $iterm disconnect
    lassign [scan_thread $block $segment $in_net $branch_gates] previous crossings
    $iterm connect [scan_lockup $block [lindex $segment end] $previous]
    incr crossings
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "scan: chain $port has [llength $segment] flops and $crossings lockup latches ahead of $pin ($length flops), from [[lindex $segment 0] getName] to [[lindex $segment end] getName]"
    puts $report "chain $port flops [llength $segment] latches $crossings partition $pin $length"
}
close $report
