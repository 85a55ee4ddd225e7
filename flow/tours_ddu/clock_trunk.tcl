# Core clock trunk

# The flow sources this file inside a procedure, so the names that the procedures below read are global.
global block dbu site_width
source [file join [file dirname [info script]] geometry.tcl]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Place a cell on the row nearest to (x, y) that holds it, on the site grid, and fix it there
proc place_fixed {inst x y} {
    set width [[$inst getMaster] getWidth]
    set left [expr {round($x * $::dbu) - $width / 2}]
    set target [expr {round($y * $::dbu)}]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $row
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "trunk: no row holds [$inst getName] at ($x, $y)" }
    set box [$best getBBox]
    set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $::site_width) * $::site_width}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
}

# Add a buffer NAME_buffer from a net to a new net NAME, placed at (x, y)
proc add_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block $master ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_fixed $inst $x $y
    return $output
}

# Find the root mux and the sinks of its net
set root_mux [$block findInst u_core_clk_mux.u_cell]
if {$root_mux eq "NULL"} { error "trunk: no core clock mux u_core_clk_mux.u_cell" }
set root_net [[$root_mux findITerm X] getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq $lane_master} {
        lappend lane_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $lane_pins] != 4} { error "trunk: [llength $lane_pins] lane clock pins on the root net, not 4" }
puts "trunk: root net [$root_net getName] with 4 lane clock pins and [llength $top_sinks] other sinks"

# Channel centres, from north to south, and the south margin
set channel_y {}
for {set lane 1} {$lane < 4} {incr lane} {
    lappend channel_y [expr {([lindex $lane_bottoms $lane] + $lane_height + [lindex $lane_bottoms [expr {$lane - 1}]]) / 2}]
}
lassign $channel_y channel_01 channel_centre channel_23
set margin_y [expr {($core_bottom + [lindex $lane_bottoms 3]) / 2}]
set row_height 3.78

# Put the root mux and the root buffer in the south margin beside the port
place_fixed $root_mux [expr {$lane_middle_x - 12.0}] $margin_y
set south [add_buffer clock_trunk_root $trunk_master $root_net $lane_middle_x $margin_y]

# Run north through lane 3's corridor to a repeater in its channel, then through lane 2 to the centre
set centre [add_buffer clock_trunk_repeater $trunk_master $south $lane_middle_x $channel_23]

# Split in the centre channel into the two lane-pair branches and the branch east to the top's column
set north_branch [add_buffer clock_trunk_north $trunk_master $centre $lane_middle_x [expr {$channel_centre + $row_height}]]
set south_branch [add_buffer clock_trunk_south $trunk_master $centre $lane_middle_x [expr {$channel_centre - $row_height}]]
set east_branch [add_buffer clock_trunk_east $trunk_master $centre [expr {$lane_middle_x + 16.0}] $channel_centre]

# Drive each lane pair from the end of its branch, between the two clock pins
set pair_01 [add_buffer clock_trunk_lanes01 $trunk_master $north_branch $lane_middle_x $channel_01]
set pair_23 [add_buffer clock_trunk_lanes23 $trunk_master $south_branch [expr {$lane_middle_x + 16.0}] $channel_23]
foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    $iterm disconnect
    if {$lane in {u_lane0 u_lane1}} {
        $iterm connect $pair_01
    } else {
        $iterm connect $pair_23
    }
}

# Hand the top's own sinks to a root buffer at the west side of the column, where the top's tree starts
set column_x [expr {$lane_left + $lane_width + 20.0}]
set top_clock [add_buffer clock_top_root $trunk_master $east_branch $column_x $channel_centre]
foreach iterm $top_sinks {
    $iterm disconnect
    $iterm connect $top_clock
}
puts "trunk: [llength $top_sinks] top sinks moved to [$top_clock getName]"
foreach name {clock_trunk_root clock_trunk_repeater clock_trunk_north clock_trunk_south clock_trunk_east \
        clock_trunk_lanes01 clock_trunk_lanes23 clock_top_root} {
    set inst [$block findInst ${name}_buffer]
    set location [$inst getLocation]
    puts [format "trunk: %-29s at (%.2f, %.2f)" ${name}_buffer [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}]]
}

# Keep the trunk's nets on the two top metals, over the lanes' corridors and along the channels
if {![info exists ::env(CLOCK_TRUNK_ROUTING_TCL)]} {
    error "trunk: CLOCK_TRUNK_ROUTING_TCL names no hook to hold the trunk's nets to their layers"
}
source $::env(CLOCK_TRUNK_ROUTING_TCL)

# Bar the largest cells from the trees that the flow's call and the hook build, and put the local gates at
# their registers, so that the copies' nets are among those listed below
source $::env(CLOCK_CELLS_TCL)

# Build trees on every other clock net: the top's own, those behind its gates, and the APB and host-link
# clocks, from the deepest gates up. A tree then knows the insertion behind the gates that it drives and
# is balanced against it, which it is not when all nets are built at once. The trunk's nets are left
# out, so the tree builder keeps them as they are. The flow's own call builds the deepest level; the
# clock-tree hook builds the levels above it, because the flow's step between this hook and its call
# takes apart trees that stand by then.
proc clock_nets_below {net depth} {
    set nets [list [list $depth $net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *lgcp* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} { lappend nets {*}[clock_nets_below $output [expr {$depth + 1}]] }
        }
    }
    return $nets
}
set tree_nets [clock_nets_below $top_clock 0]
foreach mux {u_apb_clk_mux.u_cell u_out_clk_mux.u_cell} {
    lappend tree_nets {*}[clock_nets_below [[[$block findInst $mux] findITerm X] getNet] 0]
}
set levels {}
foreach entry $tree_nets {
    lassign $entry depth net
    dict lappend levels $depth [$net getName]
}
set depths [lsort -integer -decreasing [dict keys $levels]]
set ::env(CLOCK_TREE_ARGS) $::env(CTS_ARGS)
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lsort -unique [dict get $levels [lindex $depths 0]]]}"
set ::env(CLOCK_TREE_LEVELS) [lmap depth [lrange $depths 1 end] { lsort -unique [dict get $levels $depth] }]
foreach depth $depths {
    puts "trunk: [llength [lsort -unique [dict get $levels $depth]]] clock nets behind $depth gates"
}

