# Floorplan and scan check of the placed lane

# Targets
# The specification's Floorplan section derives the outline at release 1.1 from a lane of 787,778 um2
# of placed cells and macros, which is 61.9% of its core (2116.80 by 601.02 um).
set utilization_target 61.9
set utilization_tolerance 3.0
# Keep this much of the TopMetal1 corridor at mid-x clear of straps, room for the trunk and its spacing.
set corridor_width 20.0
# The core_clk pin may sit this far from mid-x.
set clock_pin_tolerance 3.0
# Chain lengths may differ by this share of the longest chain.
set chain_spread_limit_pct 2.0
set chain_count 3
set expected_min_layer Metal2
set expected_max_layer Metal5
set supply_layer TopMetal1
# Flops kept off the chains, as pairs of name and reason. The lane has none.
set unchained_flops {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
puts "check: $database"
read_db $database

set failures {}
proc fail {check message} {
    lappend ::failures "$check: $message"
    puts "check: FAIL $check: $message"
}
proc pass {check message} {
    puts "check: pass $check: $message"
}

# Read constraints and list each object query that matches nothing. Queries with -quiet may come back
# empty, because the constraints guard them.
proc read_checked_sdc {file} {
    set ::empty_queries {}
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        foreach space {:: ::sta::} {
            if {[info commands $space$command] eq ""} continue
            rename $space$command ${space}${command}_unchecked
            proc $space$command {args} [format {
                set result [uplevel 1 [list %s] $args]
                if {[llength $result] == 0 && "-quiet" ni $args} {
                    lappend ::empty_queries [concat %s $args]
                }
                return $result
            } ${space}${command}_unchecked $command]
        }
    }
    set status [catch {read_sdc $file} message]
    foreach command $commands {
        foreach space {:: ::sta::} {
            if {[info commands ${space}${command}_unchecked] eq ""} continue
            rename $space$command {}
            rename ${space}${command}_unchecked $space$command
        }
    }
    if {$status} {
        fail constraints "$file could not be read: $message"
    }
    foreach query $::empty_queries {
        fail constraints "$file: matches nothing: $query"
    }
    if {!$status && [llength $::empty_queries] == 0} {
        pass constraints "every object query of $file matches"
    }
}

# Read the functional constraints
puts "check: constraints $::env(SDC_FILE)"
read_checked_sdc $::env(SDC_FILE)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Check for unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    fail timing "constraint gaps:\n$report"
} else {
    pass timing "no unconstrained endpoint, unclocked register or port without a delay"
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
set figures [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), range %.1f%% to %.1f%%" \
    $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
    fail utilization $figures
} else {
    pass utilization $figures
}

# Check the cells fit the placement density of the config
# Global placement spreads the cells over the core less the macros, so the density is counted there
# and not over the whole core.
set density_pct [expr {100.0 * $::env(PLACE_DENSITY)}]
set cell_density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figures [format "%.1f%% of the core outside the macros, placement density %.1f%%" $cell_density $density_pct]
if {$cell_density > $density_pct} {
    fail density $figures
} else {
    pass density $figures
}

# Check macro legality: placed, inside the core, on the grid, apart
set grid [[$db getTech] getManufacturingGrid]
set macro_failures [llength $failures]
if {[llength $macros] != 4} {
    fail macros "[llength $macros] macros where the lane has 4"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail macros "$name is not placed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            fail macros "$name is off the manufacturing grid of [um $grid] um"
            break
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macros "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $failures] == $macro_failures} {
    pass macros "[llength $macros] macros placed inside the core, on the [um $grid] um grid, none overlapping"
}

# Find standard cells in the keep-out of a macro
proc keepout_intruders {} {
    set intruders {}
    foreach inst $::cells {
        set box [$inst getBBox]
        foreach keepout $::keepouts {
            lassign $keepout macro x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend intruders [list [$inst getName] [[$inst getMaster] getName] $macro]
            }
        }
    }
    return $intruders
}

# Keep-outs from the halo of the config
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Check macro rows: north row upright, south row mirrored, gap at mid-x
foreach row {north south} {
    set members {}
    foreach inst $macros {
        set box [$inst getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {($row eq "north") == ($centre_y > $middle_y)} {
            lappend members [list $inst [$box xMin]]
        }
    }
    set expected [expr {$row eq "north" ? "R0" : "MX"}]
    set row_failures [llength $failures]
    foreach member $members {
        set inst [lindex $member 0]
        if {[$inst getOrient] ne $expected} {
            fail orientation "[$inst getName] in the $row row is [$inst getOrient], not $expected"
        }
    }
    if {[llength $members] != 2} {
        fail orientation "the $row row holds [llength $members] macros, not 2"
        continue
    }
    set members [lsort -integer -index 1 $members]
    set west_edge [um [[[lindex $members 0 0] getBBox] xMax]]
    set east_edge [um [[[lindex $members 1 0] getBBox] xMin]]
    set gap_centre [expr {($west_edge + $east_edge) / 2.0}]
    if {$west_edge >= $middle_x || $east_edge <= $middle_x || abs($gap_centre - $middle_x) > 0.5} {
        fail orientation [format "the $row row's gap (%.2f to %.2f um) is not centred on mid-x %.2f um" \
            $west_edge $east_edge $middle_x]
    } elseif {[llength $failures] == $row_failures} {
        pass orientation [format "$row row $expected, gap %.2f um wide at x = %.2f um" \
            [expr {$east_edge - $west_edge}] $gap_centre]
    }
}

# Check pin sides and layers
set layer_names {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
}
set lowest [lsearch $layer_names $expected_min_layer]
set highest [lsearch $layer_names $expected_max_layer]
set side_count [dict create west 0 east 0 north 0]
set pin_failures [llength $failures]
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail pins "$name has no pin shape"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail pins "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[string match det_* $name]} {
        set side west
    } elseif {$name eq "core_clk"} {
        set side north
    } else {
        set side east
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            fail pins "$name is not placed"
        }
        foreach box [$bpin getBoxes] {
            set on_side [dict create \
                west [expr {[$box xMin] == [$die xMin]}] \
                east [expr {[$box xMax] == [$die xMax]}] \
                north [expr {[$box yMax] == [$die yMax]}]]
            if {![dict get $on_side $side]} {
                fail pins [format "%s is at (%.2f, %.2f) um, not on the %s edge" $name \
                    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $side]
            }
            set level [lsearch $layer_names [[$box getTechLayer] getName]]
            if {$level < $lowest || $level > $highest} {
                fail pins "$name is on [[$box getTechLayer] getName], outside $expected_min_layer to $expected_max_layer"
            }
            if {$name eq "core_clk"} {
                set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $middle_x}]
                if {abs($offset) > $clock_pin_tolerance} {
                    fail pins [format "core_clk is %.2f um from mid-x" $offset]
                }
            }
        }
    }
    dict incr side_count $side
}
if {$supply_pins == 0} {
    fail pins "no supply pin shapes"
}
if {[llength $failures] == $pin_failures} {
    pass pins "[dict get $side_count west] det_* pins west, core_clk north at mid-x,\
        [dict get $side_count east] others east, $supply_pins supply pin shapes on $supply_layer"
}

# Check the port buffers
# Each signal port but the clock reaches one buffer and nothing else (its diode aside), whose centre lies
# within the specification's bound of the pin's centre, Manhattan distance.
set port_cell_bound 25.0
set port_failures [llength $failures]
set port_count 0
set port_farthest 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    if {$net eq "NULL"} {
        fail ports "$name is unconnected"
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} { lappend cells $inst }
    }
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
        fail ports "$name reaches [llength $cells] cells, not one buffer"
        continue
    }
    set inst [lindex $cells 0]
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) \
        + abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)}]]
    if {$distance > $port_cell_bound} {
        fail ports [format "%s has its buffer %s %.1f um from its pin, over %.1f um" $name [$inst getName] \
            $distance $port_cell_bound]
    }
    set port_farthest [expr {max($port_farthest, $distance)}]
    incr port_count
}
if {$port_count == 0} {
    fail ports "no signal ports found"
} elseif {[llength $failures] == $port_failures} {
    pass ports [format "%d signal ports each reach one buffer, the farthest %.1f um from its pin, bound %.1f um" \
        $port_count $port_farthest $port_cell_bound]
}

# Check the routing layers of the config
if {$::env(MIN_ROUTING_LAYER) ne $expected_min_layer || $::env(MAX_ROUTING_LAYER) ne $expected_max_layer} {
    fail layers "the config routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
    pass layers "signal routing on $expected_min_layer to $expected_max_layer"
}

# Check the TopMetal1 corridor at mid-x
set corridor_left [expr {round(($middle_x - $corridor_width / 2) * $dbu)}]
set corridor_right [expr {round(($middle_x + $corridor_width / 2) * $dbu)}]
set straps 0
set blocked 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            incr straps
            if {[$box xMin] < $corridor_right && [$box xMax] > $corridor_left} {
                fail corridor [format "%s strap at x = %.2f to %.2f um crosses the corridor" \
                    [$net getName] [um [$box xMin]] [um [$box xMax]]]
                incr blocked
            }
        }
    }
}
if {$straps == 0} {
    fail corridor "no $supply_layer straps found"
} elseif {$blocked == 0} {
    pass corridor [format "%.1f um at x = %.2f um clear of %d %s straps" $corridor_width $middle_x $straps $supply_layer]
}

# Trace the scan chains
source [file join [file dirname [info script]] scan_trace.tcl]
set scan_failures [llength $failures]
set scan_inputs 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { incr scan_inputs }
}
if {$scan_inputs != $chain_count} {
    fail scan "$scan_inputs scan inputs where the lane has $chain_count chains"
}
set ::scan_chain_ports {}
for {set index 0} {$index < $chain_count} {incr index} { lappend ::scan_chain_ports $index }
set ::scan_partitions {}
scan_trace $block
set chained $::scan_chained
set lengths $::scan_lengths
set crossings $::scan_crossings

# Check that every flop is on a chain
set registers [all_registers -edge_triggered -cells]
set flop_count 0
set missing 0
foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
    incr flop_count
    if {[dict exists $chained $name] || [dict exists $unchained_flops $name]} continue
    if {$missing < 10} {
        fail scan "$name ([[$inst getMaster] getName]) is on no chain"
    }
    incr missing
}
if {$missing > 10} {
    fail scan "[expr {$missing - 10}] more flops on no chain"
}

# Check chain balance
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    if {$spread > $chain_spread_limit_pct} {
        fail scan [format "chain lengths %s differ by %.1f%%, over %.1f%%" $lengths $spread $chain_spread_limit_pct]
    }
}
if {[llength $failures] == $scan_failures} {
    pass scan [format "%d chains of %s flops, %d of %d flops chained, %d kept off, %d branch changes each with a lockup latch" \
        $chain_count $lengths [dict size $chained] $flop_count [dict size $unchained_flops] $crossings]
}

# Read the shift constraints on top, for their object queries alone
set shift_sdc [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
puts "check: constraints $shift_sdc"
read_checked_sdc $shift_sdc

set gp_intruders [keepout_intruders]

# Legalize in this session only, then check the supply nets
puts "check: detailed placement, not written back"
if {[catch {detailed_placement} message]} {
    fail placement "detailed placement failed: $message"
} else {
    pass placement "cells legalized"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail grid "$net: $message"
    } else {
        pass grid "$net connects every shape and cell"
    }
}

# Check the keep-outs on the legal placement. Global placement leaves cells overlapping, so its count
# is only shown.
puts "check: [llength $gp_intruders] cells in macro keep-outs at global placement"
set intruders [keepout_intruders]
foreach intruder [lrange $intruders 0 9] {
    lassign $intruder name cell macro
    fail keepout "$name ($cell) lies in the keep-out of $macro"
}
if {[llength $intruders] > 10} {
    fail keepout "[expr {[llength $intruders] - 10}] more cells in macro keep-outs"
} elseif {[llength $intruders] == 0} {
    pass keepout "no standard cell within [um $halo_x] x [um $halo_y] um of a macro"
}

# Result
if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    foreach failure $failures {
        puts "check:   $failure"
    }
    exit 1
}
puts "check: all checks pass"
