# Local clock gates at their registers
#
# Synthesis gives each register enable one local gate, and placement puts the registers where their data
# flows, so one gate's registers can lie far apart (release 1.2: 90% within 83.5 um of their gate, one at
# 1,440 um), and the tree behind such a gate is a long wire that no other branch matches. The clock plan of
# the specification bounds the spread: every register of a local gate lies within LOCAL_GATE_REACH um
# (Manhattan) of the centre of that gate's registers. Before the tree is built, this hook finds the local
# gates by query (every integrated clock gate but the regional gate), splits the registers of a gate that
# breaks the bound into groups that keep it, gives each further group a copy of the gate with the same
# enable, test enable and clock, and moves every local gate to the centre of its registers. The tree
# builder then balances branches of like reach, and detailed placement legalizes the moved gates.
#
# Environment: REGIONAL_CLOCK_GATE (instance name of the regional gate, left as it is), LOCAL_GATE_REACH
# (um), LOCAL_GATE_NAME (prefix of the copies' names).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LOCAL_GATE_REACH) * $dbu}]
set regional $::env(REGIONAL_CLOCK_GATE)
set copy_prefix $::env(LOCAL_GATE_NAME)

# Centre of an instance
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a list of points and the largest Manhattan distance from it
proc centre_of {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        incr sx $x
        incr sy $y
    }
    set n [llength $points]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set far 0
    foreach point $points {
        lassign $point x y
        set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
    }
    return [list $cx $cy $far]
}

# Split points into the fewest groups, up to one a point, whose points lie within the reach of the group's
# centre: k-means from seeds spread by farthest-first, for k = 1, 2, ...
proc split_groups {points reach} {
    set n [llength $points]
    for {set k 1} {$k <= $n} {incr k} {
        # Seeds: the first point, then each time the point farthest from the seeds chosen
        set seeds [list [lindex $points 0]]
        while {[llength $seeds] < $k} {
            set best -1
            set best_point ""
            foreach point $points {
                lassign $point x y
                set near 1e18
                foreach seed $seeds {
                    lassign $seed sx sy
                    set near [expr {min($near, abs($x - $sx) + abs($y - $sy))}]
                }
                if {$near > $best} {
                    set best $near
                    set best_point $point
                }
            }
            lappend seeds $best_point
        }
        for {set round 0} {$round < 20} {incr round} {
            set groups [lrepeat $k {}]
            set index 0
            foreach point $points {
                lassign $point x y
                set nearest 0
                set near 1e18
                for {set i 0} {$i < $k} {incr i} {
                    lassign [lindex $seeds $i] sx sy
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$distance < $near} {
                        set near $distance
                        set nearest $i
                    }
                }
                lset groups $nearest [concat [lindex $groups $nearest] $index]
                incr index
            }
            set moved_seeds {}
            foreach group $groups seed $seeds {
                if {![llength $group]} {
                    lappend moved_seeds $seed
                    continue
                }
                lassign [centre_of [lmap i $group {lindex $points $i}]] cx cy
                lappend moved_seeds [list $cx $cy]
            }
            if {$moved_seeds eq $seeds} break
            set seeds $moved_seeds
        }
        set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
        set fits 1
        foreach group $groups {
            if {[lindex [centre_of [lmap i $group {lindex $points $i}]] 2] > $reach} { set fits 0 }
        }
        if {$fits} { return $groups }
    }
    return [lmap i [lsearch -all $points *] {list $i}]
}

# Move an instance's centre to a point, inside the core, for detailed placement to legalize
proc move_centre {inst point} {
    set block [ord::get_db_block]
    lassign $point x y
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

set gates 0
set split 0
set copies 0
set moved 0
set worst_before 0
set worst_after 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] eq "NULL" || [$inst getName] eq $regional} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    incr gates
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set points [lmap iterm $loads {inst_centre [$iterm getInst]}]
    set worst_before [expr {max($worst_before, [lindex [centre_of $points] 2])}]
    set groups [split_groups $points $reach]
    if {[llength $groups] > 1} { incr split }

    # The first group keeps the gate; each other group gets a copy on a net of its own
    set number 0
    foreach group $groups {
        set centre [centre_of [lmap i $group {lindex $points $i}]]
        set worst_after [expr {max($worst_after, [lindex $centre 2])}]
        if {$number == 0} {
            set gate $inst
        } else {
            set name "${copy_prefix}_[incr copies]"
            set gate [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set copy_net [odb::dbNet_create $block "${name}_gclk"]
            $copy_net setSigType CLOCK
            [$gate findITerm GCLK] connect $copy_net
            foreach i $group {
                set load [lindex $loads $i]
                $load disconnect
                $load connect $copy_net
            }
        }
        lassign [inst_centre $gate] gx gy
        if {abs($gx - [lindex $centre 0]) + abs($gy - [lindex $centre 1]) > $dbu} {
            move_centre $gate [lrange $centre 0 1]
            incr moved
        }
        incr number
    }
}
puts [format "local gates: %d gates, %d split into %d copies, %d moved to their registers; farthest register from its gate's group centre %.1f um before, %.1f um after, reach %.1f um" \
    $gates $split $copies $moved [expr {$worst_before / double($dbu)}] [expr {$worst_after / double($dbu)}] \
    $::env(LOCAL_GATE_REACH)]
if {$worst_after > $reach} {
    error "local gates: a group of registers is wider than the reach of $::env(LOCAL_GATE_REACH) um"
}
detailed_placement
check_placement
