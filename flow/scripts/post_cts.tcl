# Timing repair behind the clock tree

# Build the upper levels of a staged tree, each on the trees below it
if {[info exists ::env(CLOCK_TREE_LEVELS)]} {
    foreach names $::env(CLOCK_TREE_LEVELS) {
        puts "post-cts: trees on [llength $names] clock nets above the last level"
        clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets $names
    }
    estimate_parasitics -placement
    detailed_placement
}

# Put the regional gate first behind the clock pin
# The tree builder hangs the gate on a leaf of the ungated branch. Its clock pin is joined to the
# root net of the tree instead (the port's net, or REGIONAL_CLOCK_NET), as the clock plan has it, and the
# tree is evened out again by the router's own hook, so that the enable register and the other ungated
# registers stay balanced with the gated ones.
if {![info exists ::env(CLOCK_BALANCE_TCL)]} {
    error "post-cts: CLOCK_BALANCE_TCL names no hook to even out the tree after the gate moves"
}
set block [ord::get_db_block]
set gate [$block findInst $::env(REGIONAL_CLOCK_GATE)]
set gate_clock [$gate findITerm CLK]
set net [$gate_clock getNet]
set root_name [expr {[info exists ::env(REGIONAL_CLOCK_NET)] ? $::env(REGIONAL_CLOCK_NET) : ""}]
while {[llength [$net getBTerms]] == 0 && [$net getName] ne $root_name} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "post-cts: no buffer path from [$gate getName] back to the clock port"
    }
    set net [[$driver findITerm A] getNet]
}
$gate_clock disconnect
$gate_clock connect $net
puts "post-cts: [$gate getName] clocked from the port net [$net getName]"
estimate_parasitics -placement

# Put the pin's root cells beside the pin for the constraints' driver, where the level asks for it
if {[info exists ::env(CLOCK_PIN_ROOT_TCL)]} {
    source $::env(CLOCK_PIN_ROOT_TCL)
}

# Give the gated branch back the delay that the gate's move took from it, where the level asks for it
if {[info exists ::env(REGIONAL_GATE_DELAY_TCL)]} {
    source $::env(REGIONAL_GATE_DELAY_TCL)
}

# Even the tree out after the edits above
source $::env(CLOCK_BALANCE_TCL)

# The builder holds its slew aim at the register pins only: size up the tree cells whose nets it left
# over its own aim (nets that end at clock gates), even the tree out again, and size up once more what
# the balancing sized down
if {[info exists ::env(CLOCK_SLEW_REPAIR_TCL)]} {
    source $::env(CLOCK_SLEW_REPAIR_TCL)
    source $::env(CLOCK_BALANCE_TCL)
    source $::env(CLOCK_SLEW_REPAIR_TCL)
}

# Balance the trunk's branches, where the level has a trunk
if {[info exists ::env(CLOCK_TRUNK_BALANCE_TCL)]} {
    source $::env(CLOCK_TRUNK_BALANCE_TCL)
}

# Read the constraints again, so that the port budgets count from the built tree's mean arrival.
# The flow has dropped SDC_FILE by this step, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post-cts: constraints read again from $::env(CONSTRAINTS_FILE)"

# Free the sizes that only the tree was barred from, for the repair of the data paths
if {[info exists ::env(CLOCK_DONT_USE)] && $::env(CLOCK_DONT_USE) ne ""} {
    unset_dont_use $::env(CLOCK_DONT_USE)
}

# Where the level asks for it, hold the clock gates' enables to GATE_ENABLE_SETUP_MARGIN (ns) of the period
# and GATE_ENABLE_HOLD_MARGIN of hold more than the constraints for this repair alone, so that the repair
# gives them that much more in hand than the other paths: the gate's clock arrives ahead of its registers',
# and the flow's margin alone left them the block's thinnest group (release 1.3, flat: +0.436 ns setup,
# +0.161 ns hold). The bounds are taken off again after the repair, with the group that they replaced.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_1"] -filter "lib_pin_name == GATE"]
set gate_margins [expr {[info exists ::env(GATE_ENABLE_SETUP_MARGIN)] && [llength $gate_pins]}]
if {$gate_margins} {
    set gate_period [get_property [get_clocks $::env(GATE_ENABLE_CLOCK)] period]
    set_max_delay [expr {$gate_period - $::env(GATE_ENABLE_SETUP_MARGIN)}] -to $gate_pins
    set_min_delay $::env(GATE_ENABLE_HOLD_MARGIN) -to $gate_pins
    puts "post-cts: [llength $gate_pins] gate enables repaired to $::env(GATE_ENABLE_SETUP_MARGIN) ns of setup and $::env(GATE_ENABLE_HOLD_MARGIN) ns of hold beyond the constraints"
}

# Repair setup with the level's margin in hand, and hold
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose

if {$gate_margins} {
    unset_path_exceptions -to $gate_pins
    group_path -name gate_enable -to $gate_pins
    report_checks -path_group gate_enable -path_delay max -format end -group_path_count 3 -digits 3
    report_checks -path_group gate_enable -path_delay min -format end -group_path_count 3 -digits 3
}

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
