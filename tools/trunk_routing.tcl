# Trunk routing layers

# Hold the trunk's long nets to TopMetal1 and TopMetal2, which cross the lanes' corridors and run along
# the channels. The pair nets at the lane pins stay on the lower layers.
set trunk_nets {}
foreach name {clock_trunk_root clock_trunk_repeater clock_trunk_north clock_trunk_south clock_trunk_east} {
    lappend trunk_nets [get_nets $name]
}
set_net_routing -layers TopMetal1-TopMetal2 $trunk_nets
puts "trunk: [llength $trunk_nets] nets held to TopMetal1 and TopMetal2"
