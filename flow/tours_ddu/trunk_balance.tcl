# Trunk balance

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts clock_arrival.tcl]

# Read the lanes' own insertion, the mean midway arrival of their sinks at the slow corner with the lane's
# clock pin driven by the trunk's pair buffer, from their final clock report. The lanes' pins are driven
# early by that much.
set report [open $::env(LANE_CLOCK_REPORT)]
set text [read $report]
close $report
if {![regexp {slow all sinks with the clock pin driven by \S+: [^\n]*around a mean of ([0-9.]+)} $text -> lane_insertion]} {
    error "balance: no slow mean arrival with the trunk's driver in $::env(LANE_CLOCK_REPORT)"
}

# Mean arrival at the lanes' pins and at the top's own registers, at the slow corner
proc lane_pin_mean {} {
    set total 0.0
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set total [expr {$total + [midway_arrival [get_pins $lane/core_clk] slow]}]
    }
    return [expr {$total / 4}]
}
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend top_arrivals [midway_arrival $pin slow]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set pin_mean [lane_pin_mean]
set gap [expr {$pin_mean + $lane_insertion - $top_mean}]
puts [format "balance: lane pins %.3f ns, lanes' own insertion %.3f ns, so lane registers at %.3f ns" \
    $pin_mean $lane_insertion [expr {$pin_mean + $lane_insertion}]]
puts [format "balance: %d top registers at a mean of %.3f ns" [llength $top_arrivals] $top_mean]

# Put one more buffer ahead of a trunk cell, beside it
proc delay_ahead {name master index} {
    set block [ord::get_db_block]
    set target [$block findInst ${name}_buffer]
    set target_input [$target findITerm A]
    set inst [odb::dbInst_create $block $master ${name}_delay_${index}_buffer]
    set output [odb::dbNet_create $block ${name}_delay_$index]
    $output setSigType CLOCK
    set input [$target_input getNet]
    $target_input disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $target_input connect $output
    lassign [$target getLocation] x y
    $inst setLocation [expr {$x - ($index + 1) * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
}

# Delay the earlier side by buffers until the gap is closed within half a stage. A top that is early
# waits ahead of its root buffer, and lanes that are early wait ahead of both pair buffers alike.
set chain_master [[ord::get_db] findMaster sg13g2_buf_4]
if {$gap >= 0} {
    set targets {clock_top_root}
    set probe clock_top_root_buffer/A
    set side "the top's tree"
} else {
    set targets {clock_trunk_lanes01 clock_trunk_lanes23}
    set probe u_lane0/core_clk
    set side "the lane pins"
}
set need [expr {abs($gap)}]
set start [midway_arrival [get_pins $probe] slow]
set added 0
set step 0.0
while {1} {
    set shift [expr {[midway_arrival [get_pins $probe] slow] - $start}]
    if {$need - $shift <= $step / 2} break
    if {$added >= 40} { error "balance: 40 buffers did not close the gap, [format %.3f [expr {$need - $shift}]] ns left" }
    foreach name $targets { delay_ahead $name $chain_master $added }
    estimate_parasitics -placement
    incr added
    set step [expr {([midway_arrival [get_pins $probe] slow] - $start) / $added}]
}
puts [format "balance: %d buffers ahead of %s delay %s by %.3f ns at the slow corner" $added $targets $side $shift]
set pin_mean [lane_pin_mean]
set gap [expr {$pin_mean + $lane_insertion - $top_mean - ($gap >= 0 ? $shift : 0.0)}]
puts [format "balance: lane pins now at %.3f ns, top registers %.3f ns from the lane registers at the slow corner" \
    $pin_mean [expr {-$gap}]]
