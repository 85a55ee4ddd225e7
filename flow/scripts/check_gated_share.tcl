# Gated flop share over all levels

# The specification's share of flops behind a regional or local clock gate. GATED_SHARE_MIN replaces
# it, which the selftest uses to see a single flop counted.
set minimum_pct [expr {[info exists ::env(GATED_SHARE_MIN)] ? $::env(GATED_SHARE_MIN) : 90.0}]
set regional_gates $::env(GATED_SHARE_REGIONAL_GATES)
set lane_database $::env(LANE_DATABASE)
set top_database $::env(TOP_DATABASE)
set ungated_file $::env(GATED_SHARE_UNGATED)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
file mkdir [file dirname $ungated_file]
set ungated_out [open $ungated_file w]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "gated share: FAIL $message"
}

# Read a database, failing with the reason where it can't be read
proc read_level {database} {
    if {![file exists $database]} {
        fail "cannot read $database: no such file"
        exit 1
    }
    if {[catch {read_db $database} message]} {
        fail "cannot read $database: $message"
        exit 1
    }
}

proc is_clock_gate {cell} {
    return [expr {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]}]
}

# Follow a clock pin back through buffers and inverters to the nearest clock gate. The result is
# regional or local with the gate's name, or ungated with what the trace ended at (a port, another
# cell or a net without a driver).
proc clock_source {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list ungated "no clock net"] }
        foreach bterm [$net getBTerms] { return [list ungated "port [$bterm getName]"] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [list ungated "undriven net [$net getName]"] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[is_clock_gate $cell]} {
            foreach pattern $::regional_gates {
                if {[string match $pattern [$inst getName]]} { return [list regional [$inst getName]] }
            }
            return [list local [$inst getName]]
        }
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
            return [list ungated "$cell [$inst getName]"]
        }
        set iterm [$inst findITerm A]
    }
    return [list ungated "over 64 cells deep"]
}

# Count the flops of the loaded level by the gate in front of them. Lockup latches are left out, since
# they only pass a scan bit between clock branches. Any other latch counts as a sequential cell.
proc count_level {label} {
    set block [ord::get_db_block]
    set counts [dict create flops 0 regional 0 local 0 ungated 0 lockups 0 latches 0]
    set reasons [dict create]
    set registers [concat [all_registers -edge_triggered -cells] [all_registers -level_sensitive -cells]]
    foreach register $registers {
        set inst [sta::sta_to_db_inst $register]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_clock_gate [$master getName]]} continue
        if {[string match sg13g2_dl* [$master getName]]} {
            if {[string match scan_lockup_* [$inst getName]]} {
                dict incr counts lockups
                continue
            }
            dict incr counts latches
            set clock [$inst findITerm GATE]
            if {$clock eq "NULL"} { set clock [$inst findITerm GATE_N] }
        } else {
            set clock [$inst findITerm CLK]
        }
        dict incr counts flops
        if {$clock eq "NULL"} {
            set source [list ungated "no clock pin"]
        } else {
            set source [clock_source $clock]
        }
        lassign $source kind where
        dict incr counts $kind
        if {$kind eq "ungated"} {
            dict incr reasons $where
            puts $::ungated_out "$label [$inst getName] [$master getName] $where"
        }
    }
    set gated [expr {[dict get $counts regional] + [dict get $counts local]}]
    set flops [dict get $counts flops]
    set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
    puts [format "gated share: %s has %d flops, %d gated (%d nearest a regional gate, %d a local one), %d ungated, %.2f%%" \
        $label $flops $gated [dict get $counts regional] [dict get $counts local] [dict get $counts ungated] $share]
    puts [format "gated share: %s lockup latches left out: %d, other latches counted among the flops: %d" \
        $label [dict get $counts lockups] [dict get $counts latches]]
    dict for {reason count} $reasons {
        puts [format "gated share: %s ungated behind %s: %d" $label $reason $count]
    }
    if {$flops == 0} {
        fail "$label: no flops found"
    }
    return [list $flops $gated]
}

# Count the lane
puts "gated share: lane $lane_database"
read_level $lane_database
set lane_name [[ord::get_db_block] getName]
lassign [count_level $lane_name] lane_flops lane_gated

# Drop the lane's design, since a session holds one, and count the top's own flops
odb::dbChip_destroy [[ord::get_db] getChip]
puts "gated share: top $top_database"
read_level $top_database
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_name} { incr lanes }
}
if {$lanes == 0} {
    fail "no instance of $lane_name in [$block getName]"
}
lassign [count_level [$block getName]] top_flops top_gated
close $ungated_out
puts "gated share: ungated flops listed in $ungated_file"

# Compare the share of all levels with the target. The figure is cut, not rounded, to four decimals,
# so that it can be given back as GATED_SHARE_MIN and still pass on the same design.
set flops [expr {$lanes * $lane_flops + $top_flops}]
set gated [expr {$lanes * $lane_gated + $top_gated}]
set share [expr {$flops ? floor(1e6 * $gated / $flops) / 1e4 : 0.0}]
set figure [format "%d of %d flops gated over %d lanes and the top, %.4f%%, target %s%%" $gated $flops $lanes \
    $share $minimum_pct]
if {$flops == 0 || 100.0 * $gated < $minimum_pct * $flops} {
    fail "share under target: $figure"
}
if {[llength $failures]} {
    exit 1
}
puts "gated share: pass $figure"
