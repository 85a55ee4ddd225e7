# Hold repair cells per level

set lane_database $::env(LANE_DATABASE)
set top_database $::env(TOP_DATABASE)
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "hold cells: FAIL $message"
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

# The flow repairs hold once the clock tree stands, so a database from stage 4 (clock tree) on must hold
# repair cells, and one from an earlier stage holds none. The stage is the number that begins the flow's
# file name.
proc repair_expected {database} {
    if {[scan [file tail $database] %d stage] != 1} {
        fail "cannot tell the flow stage of $database from its name"
        exit 1
    }
    return [expr {$stage >= 4}]
}

# Count the repair cells of the loaded level: the kit's delay cells, and any cell that the repair named
# hold*, against all standard cells but fill, decap and tap cells
proc count_level {label database} {
    set block [ord::get_db_block]
    set cells 0
    set delay_cells 0
    set named 0
    set masters [dict create]
    set other_delay [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock] || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]
            || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set is_delay [string match sg13g2_dlygate* $cell]
        set is_named [string match hold* [$inst getName]]
        if {!$is_delay && !$is_named} continue
        dict incr masters $cell
        if {$is_delay} { incr delay_cells }
        if {$is_named} { incr named }
        if {$is_delay && !$is_named} {
            regsub {[0-9_]+$} [$inst getName] {*} pattern
            dict incr other_delay $pattern
        }
    }
    set repair [expr {[dict size $masters] ? [tcl::mathop::+ {*}[dict values $masters]] : 0}]
    set share [expr {$cells ? 100.0 * $repair / $cells : 0.0}]
    puts [format "hold cells: %s has %d repair cells in %d cells, %.2f%% (%d delay cells, %d named hold*)" \
        $label $repair $cells $share $delay_cells $named]
    dict for {cell count} $masters {
        puts [format "hold cells: %s   %-22s %5d" $label $cell $count]
    }
    dict for {pattern count} $other_delay {
        puts [format "hold cells: %s   delay cells named %s: %d, counted as repair" $label $pattern $count]
    }
    if {$cells == 0} {
        fail "$label: no standard cells in $database"
    } elseif {[repair_expected $database] && $repair == 0} {
        fail "$label: no hold repair cells in [file tail $database], a stage after the clock tree"
    } elseif {![repair_expected $database]} {
        puts "hold cells: $label: [file tail $database] comes before the clock tree, where hold is not repaired"
    }
    return [list $repair $cells]
}

# Count the lane
puts "hold cells: lane $lane_database"
read_level $lane_database
set lane_name [[ord::get_db_block] getName]
lassign [count_level $lane_name $lane_database] lane_repair lane_cells

# Drop the lane's design and count the top's own cells
odb::dbChip_destroy [[ord::get_db] getChip]
puts "hold cells: top $top_database"
read_level $top_database
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_name} { lappend lanes [$inst getName] }
}
if {[llength $lanes] == 0} {
    fail "no instance of $lane_name in [$block getName]"
}
lassign [count_level [$block getName] $top_database] top_repair top_cells

# Show each lane instance, all of which are the one hardened lane
foreach name [lsort $lanes] {
    puts [format "hold cells: %-10s %5d of %d cells, %.2f%%" $name $lane_repair $lane_cells \
        [expr {$lane_cells ? 100.0 * $lane_repair / $lane_cells : 0.0}]]
}
puts [format "hold cells: %-10s %5d of %d cells" [$block getName] $top_repair $top_cells]
puts [format "hold cells: all levels %d" [expr {[llength $lanes] * $lane_repair + $top_repair}]]
if {[llength $failures]} {
    exit 1
}
puts "hold cells: pass"
