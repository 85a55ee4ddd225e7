# Trunk routing layers

# Hold the trunk's long nets to TopMetal1 and TopMetal2, which cross the lanes' corridors and run along
# the channels. The pair nets at the lane pins stay on the lower layers.
set trunk_nets {}
foreach name {clock_trunk_root clock_trunk_repeater clock_trunk_north clock_trunk_south clock_trunk_east} {
    lappend trunk_nets [get_nets $name]
}
set_net_routing -layers TopMetal1-TopMetal2 $trunk_nets
puts "trunk: [llength $trunk_nets] nets held to TopMetal1 and TopMetal2"

# Hold the tree's clock nets to the level's clock layers, where the level names them
# (CLOCK_ROUTING_LAYERS). The trunk script's own nets (clock_trunk_*, clock_top_root*) stay as they are.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
    set tree_nets {}
    set unfound 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]
            || [string match clock_top_root* [$net getName]]} continue
        set found [get_nets -quiet [$net getName]]
        if {[llength $found] == 1} { lappend tree_nets $found } else { incr unfound }
    }
    if {[llength $tree_nets]} {
        set_net_routing -layers $::env(CLOCK_ROUTING_LAYERS) $tree_nets
    }
    puts "trunk: [llength $tree_nets] other clock nets held to $::env(CLOCK_ROUTING_LAYERS), $unfound not found by name"
}
