# Utilization over all levels

# The specification's utilization, which counts the placed cells of the four lanes and the top and the
# 16 macros over the top's core
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 56.0}]
set tolerance 1.5
set lane_database $::env(LANE_DATABASE)
set top_database $::env(TOP_DATABASE)

# Sum the standard cells and macros of the loaded block, fill and decap cells aside
proc block_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cells $cell_area $macro_area]
}

# Read the lane
puts "utilization: lane $lane_database"
read_db $lane_database
set lane_block [ord::get_db_block]
set lane_name [$lane_block getName]
lassign [block_areas $lane_block] lane_cells lane_cell_area lane_macro_area
puts [format "utilization: %s has %d cells of %.0f um2 and %.0f um2 of macros" $lane_name $lane_cells \
    $lane_cell_area $lane_macro_area]

# Drop the lane's design, since a session holds one, and read the top
odb::dbChip_destroy [[ord::get_db] getChip]
puts "utilization: top $top_database"
read_db $top_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the top's own cells, and find the lane instances
set lanes {}
set top_cells 0
set top_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_name} {
        lappend lanes $inst
    } elseif {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        incr top_cells
        set top_cell_area [expr {$top_cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
if {[llength $lanes] == 0} {
    puts "utilization: FAIL no instance of $lane_name in [$block getName]"
    exit 1
}
puts [format "utilization: %s has %d cells of %.0f um2 and %d lanes" [$block getName] $top_cells $top_cell_area \
    [llength $lanes]]

# Measure the channels between vertically neighbouring lanes and the margins to the core
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 40.0}]
set channel_failed 0
set core [$block getCoreArea]
set lanes [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $lanes]
set previous ""
foreach inst $lanes {
    set box [$inst getBBox]
    if {$previous eq ""} {
        puts [format "utilization: margin north of %s %.2f um, west %.2f um" [$inst getName] \
            [expr {([$core yMax] - [$box yMax]) / double($dbu)}] [expr {([$box xMin] - [$core xMin]) / double($dbu)}]]
    } else {
        set channel [expr {([[$previous getBBox] yMin] - [$box yMax]) / double($dbu)}]
        if {$channel > $channel_limit + 1e-6} {
            puts [format "utilization: FAIL channel between %s and %s %.2f um, over %.2f um" [$previous getName] \
                [$inst getName] $channel $channel_limit]
            set channel_failed 1
        } else {
            puts [format "utilization: channel between %s and %s %.2f um, limit %.2f um" [$previous getName] \
                [$inst getName] $channel $channel_limit]
        }
    }
    set previous $inst
}
puts [format "utilization: margin south of %s %.2f um" [$previous getName] \
    [expr {([[$previous getBBox] yMin] - [$core yMin]) / double($dbu)}]]

# Compare the figure with the target
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set lane_area [expr {$lane_cell_area + $lane_macro_area}]
set total [expr {[llength $lanes] * $lane_area + $top_cell_area}]
set utilization [expr {100.0 * $total / $core_area}]
set figure [format "%.2f%% ((%d x %.0f + %.0f) um2 over a core of %.0f um2), target %.1f%% +- %.1f" \
    $utilization [llength $lanes] $lane_area $top_cell_area $core_area $target $tolerance]
if {$channel_failed} {
    puts "utilization: FAIL a channel between lanes is wider than $channel_limit um"
    exit 1
}
if {abs($utilization - $target) > $tolerance} {
    puts "utilization: FAIL $figure"
    exit 1
}
puts "utilization: pass $figure"
