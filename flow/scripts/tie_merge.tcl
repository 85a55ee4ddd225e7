# Share tie cells between nearby loads
#
# The floorplan step gives every constant pin a tie cell of its own, and the repair after placement
# joins only ties that stand side by side. In the lane of release 1.0 that left 1,303 tie cells
# (9,457 um2, 2.2% of its standard-cell area) for about 3,600 pins: the SRAMs' unused test inputs along
# their bottom edges and the reset pins of the registers that have no reset. Here each tie keeps up to
# TIE_MAX_LOADS pins (the library's fanout limit of 8) and takes over the loads of other ties of the
# same kind within TIE_MERGE_DISTANCE um of it, nearest first, whose loads still fit; the ties that give
# their loads away are removed. The placement is legalized afterwards by the flow's next step.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit $::env(TIE_MAX_LOADS)
set reach [expr {round($::env(TIE_MERGE_DISTANCE) * $dbu)}]

proc tie_merge_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set before 0
set removed 0
set kept 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
    # Ties of this kind with their output net, location and loads, west to east
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "" || [llength [$net getBTerms]] > 0} continue
        lassign [$inst getLocation] x y
        lappend ties [list $x $y $inst $net]
    }
    incr before [llength $ties]
    set ties [lsort -integer -index 0 $ties]
    set gone [dict create]
    set count [llength $ties]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $ties $i] x y keeper net
        if {[dict exists $gone $i]} continue
        set load_count [llength [tie_merge_loads $net]]
        if {$load_count >= $limit} continue
        # The others of this kind in reach, nearest first
        set near {}
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $ties $j] x2 y2
            if {$x2 - $x > $reach} break
            if {[dict exists $gone $j]} continue
            set distance [expr {abs($x2 - $x) + abs($y2 - $y)}]
            if {$distance <= $reach} { lappend near [list $distance $j] }
        }
        foreach entry [lsort -integer -index 0 $near] {
            set j [lindex $entry 1]
            lassign [lindex $ties $j] x2 y2 other other_net
            set loads [tie_merge_loads $other_net]
            if {$load_count + [llength $loads] > $limit} continue
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            incr load_count [llength $loads]
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
            dict set gone $j 1
            incr removed
            if {$load_count >= $limit} break
        }
        # A shared tie keeps its loads: later repairs would otherwise give each load its own tie again
        if {$load_count > 1} {
            set_dont_touch [sta::find_instance [$keeper getName]]
            set_dont_touch [sta::find_net [$net getName]]
            incr kept
        }
    }
}
puts "tie merge: $removed of $before tie cells removed, their loads joined to a tie within\
    $::env(TIE_MERGE_DISTANCE) um that keeps at most $limit; $kept shared ties kept from later repairs"
