# Scan chain tracing of a placed or routed level, shared by the lane's floorplan check and the scan check
# of both levels. The caller defines fail and pass, and sets:
#   ::scan_chain_ports   the port indices of the level's chains
#   ::scan_partitions    for a level with hardened partitions, a dict of partition pin ("scan_in[J]") to
#                        that partition chain's length, read from the partition's own check; else empty
# After tracing, ::scan_lengths holds each chain's flops (this level's and its partition's), ::scan_latches
# its lockup latches, ::scan_chained every flop of this level on a chain, ::scan_crossings the changes of
# clock tree or branch.

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Cells that pass a scan bit on unchanged in time: buffers and inverters that placement adds on long nets,
# and the delay cells of hold repair on a routed layout
proc is_pass_cell {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] || [string match sg13g2_dlygate* $cell]}]
}
proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
# A synchronizer stage ahead of the last, which must feed only the next stage: a first stage, or the second
# stage of the two-stage synchronizer inside the top's three-stage ones
proc is_early_sync_stage {inst} {
    set name [$inst getName]
    return [expr {[string match *stage1* $name] || [string match *_sync.u_sync.stage2* $name]}]
}
proc is_lockup_latch {inst} {
    return [string match sg13g2_dllrq_* [[$inst getMaster] getName]]
}

# Follow a scan net through pass cells and lockup latches to the scan inputs, scan outputs and partition
# scan pins that it reaches, with the latches passed on the way
proc scan_loads {net {latches {}}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm $latches] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} { lappend loads [list partition $iterm $latches] }
        } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend loads [list flop $inst $latches]
        } elseif {[is_pass_cell $inst] || ($pin eq "D" && [is_lockup_latch $inst])} {
            set passed [expr {[is_lockup_latch $inst] ? [concat $latches [list $inst]] : $latches}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] $passed]
                }
            }
        }
    }
    return $loads
}

# The clock tree and branch of a clock pin: the tree's root (a clock mux, or a port) and the regional gate
# that it passes (SCAN_BRANCH_GATES), or "ungated"
proc clock_branch {iterm} {
    set branch ""
    for {set step 0} {$step < 48} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] {
            return "[$bterm getName] [expr {$branch eq "" ? "ungated" : $branch}]"
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "none" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *lgcp* $cell]} {
            foreach pattern $::env(SCAN_BRANCH_GATES) {
                if {$branch eq "" && [string match $pattern [$inst getName]]} { set branch [$inst getName] }
            }
            set iterm [$inst findITerm CLK]
        } elseif {[is_pass_cell $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName] [expr {$branch eq "" ? "ungated" : $branch}]"
        }
    }
    return "none"
}

# Check a lockup latch between two neighbours on different branches: clocked from the launching flop's
# branch, and never held in reset
proc lockup_fault {latch launch} {
    set clock_branch [clock_branch [$latch findITerm GATE_N]]
    set launch_branch [clock_branch [$launch findITerm CLK]]
    if {$clock_branch ne $launch_branch} {
        return "[$latch getName] is clocked from $clock_branch, not from the launching branch $launch_branch"
    }
    set reset_net [[$latch findITerm RESET_B] getNet]
    set tied 0
    if {$reset_net ne "NULL"} {
        if {[$reset_net getSigType] eq "POWER"} { set tied 1 }
        foreach candidate [$reset_net getITerms] {
            if {[$candidate isOutputSignal] && [string match sg13g2_tiehi [[[$candidate getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        return "[$latch getName] has RESET_B not tied high"
    }
    return ""
}

# Follow a scan enable back through buffers and inverters to its port, which it must reach uninverted.
# Repair on a routed layout can string long chains of buffers on the enable's tree, so the walk allows
# many steps.
proc scan_enable_root {iterm} {
    set inversions 0
    for {set step 0} {$step < 400} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "an unconnected pin" }
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "the undriven net [$net getName]" }
        if {![is_pass_cell [$driver getInst]]} {
            return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
        }
        if {[is_inverter [$driver getInst]]} { incr inversions }
        set iterm [[$driver getInst] findITerm A]
    }
    return "a chain of over 400 buffers"
}

# Judge a change of clock tree or branch between two neighbours of a chain, with the latches between them
proc scan_crossing {index from_name to_name from to latches launch} {
    incr ::scan_crossings
    if {[llength $latches] == 0} {
        set fault "chain $index crosses from $from to $to between $from_name and $to_name without a lockup latch"
    } elseif {[llength $latches] > 1} {
        set fault "chain $index crosses from $from to $to between $from_name and $to_name through [llength $latches] lockup latches"
    } elseif {$launch ne ""} {
        set fault [lockup_fault [lindex $latches 0] $launch]
    } else {
        set fault ""
    }
    if {$fault ne "" && [incr ::scan_branch_faults] <= 10} {
        fail scan $fault
    }
}

# Trace every chain from its scan_in port to its scan_out port
proc scan_trace {block} {
    set ::scan_chained [dict create]
    set ::scan_lengths {}
    set ::scan_latches {}
    set ::scan_crossings 0
    set ::scan_branch_faults 0
    set enable_faults 0
    foreach index $::scan_chain_ports {
        set in_term [$block findBTerm "scan_in\[$index\]"]
        set out_name "scan_out\[$index\]"
        if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL" || [$in_term getNet] eq "NULL"} {
            fail scan "chain $index has no connected scan_in and scan_out ports"
            continue
        }
        set net [$in_term getNet]
        set flops {}
        set own 0
        set through 0
        set latch_count 0
        set launch ""
        set launch_name ""
        set launch_branch ""
        set end ""
        set pins {}
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fail scan "chain $index forks or breaks after [expr {$own + $through}] flops ([llength $loads] scan loads on [$net getName])"
                break
            }
            lassign [lindex $loads 0] kind object latches
            incr latch_count [llength $latches]
            if {$kind eq "port"} {
                if {[llength $latches]} { fail scan "chain $index ends on a lockup latch" }
                set end [$object getName]
                break
            }
            if {$kind eq "partition"} {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                set name "[$inst getName]/$pin"
                if {![dict exists $::scan_partitions $pin]} {
                    fail scan "chain $index reaches $name, whose chain length is not known"
                    break
                }
                if {$name in $pins} {
                    fail scan "chain $index reaches $name a second time"
                    break
                }
                lappend pins $name
                # A partition hangs on a clock pin of its own, so a chain that enters one from this level's
                # flops changes clock tree there
                if {$launch_branch ne ""} {
                    scan_crossing $index $launch_name $name $launch_branch "partition [$inst getName]" $latches $launch
                }
                if {$launch ne "" && [is_early_sync_stage $launch]} {
                    fail scan "chain $index enters $name from the synchronizer stage [$launch getName]"
                }
                incr through [dict get $::scan_partitions $pin]
                set out_iterm [$inst findITerm [string map {scan_in scan_out} $pin]]
                if {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL"} {
                    fail scan "chain $index has no connected [string map {scan_in scan_out} $pin] of [$inst getName]"
                    break
                }
                set launch ""
                set launch_name "[$inst getName]/[[$out_iterm getMTerm] getName]"
                set launch_branch "partition [$inst getName]"
                set net [$out_iterm getNet]
                continue
            }
            set to [clock_branch [$object findITerm CLK]]
            if {$launch_branch ne "" && $launch_branch ne $to} {
                scan_crossing $index $launch_name [$object getName] $launch_branch $to $latches $launch
            } elseif {[llength $latches]} {
                fail scan "chain $index passes [llength $latches] lockup latches between $launch_name and [$object getName] on one branch"
            }
            if {$launch ne "" && $launch_branch ne $to && [is_early_sync_stage $launch]} {
                fail scan "chain $index changes branch after the synchronizer stage [$launch getName]"
            }
            if {[dict exists $::scan_chained [$object getName]]} {
                fail scan "chain $index reaches [$object getName] a second time"
                break
            }
            dict set ::scan_chained [$object getName] $index
            lappend flops $object
            incr own
            set enable [scan_enable_root [$object findITerm SCE]]
            if {$enable ne "scan_en"} {
                if {[incr enable_faults] <= 10} {
                    fail scan "[$object getName] takes its scan enable from $enable, not from scan_en"
                }
            }
            set launch $object
            set launch_name [$object getName]
            set launch_branch $to
            set net [[$object findITerm Q] getNet]
        }
        if {$end eq ""} continue
        if {$end ne $out_name} {
            fail scan "chain $index from scan_in\[$index\] ends at $end"
        }
        if {$launch ne "" && [is_early_sync_stage $launch]} {
            fail scan "chain $index ends on the synchronizer stage [$launch getName]"
        }
        lappend ::scan_lengths [expr {$own + $through}]
        lappend ::scan_latches $latch_count
        set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
        set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
        set across [expr {[llength $pins] ? " and $through through [join $pins {, }]" : ""}]
        puts "check: chain $index has [expr {$own + $through}] flops ($own of this level$across) and $latch_count lockup latches, $first to $last"
        if {[info exists ::env(CHECK_CHAIN_FILE)]} {
            set file [open $::env(CHECK_CHAIN_FILE) a]
            puts $file "chain $index flops [expr {$own + $through}] latches $latch_count"
            close $file
        }
    }
    if {$::scan_branch_faults > 10} {
        fail scan "[expr {$::scan_branch_faults - 10}] more branch changes without a proper lockup latch"
    }
    if {$enable_faults > 10} {
        fail scan "[expr {$enable_faults - 10}] more flops whose scan enable is not scan_en"
    }
}
