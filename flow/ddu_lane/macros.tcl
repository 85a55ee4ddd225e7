# Lane macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Find the covariance macros (two-port) and the weight macro (single-port)
set covariance {}
set weight {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_* $master]} {
        lappend covariance [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_* $master]} {
        lappend weight [$inst getName]
    }
}
if {[llength $covariance] != 3 || [llength $weight] != 1} {
    error "macros: expected three covariance macros and one weight macro, found $covariance and $weight"
}
set covariance [lsort -dictionary $covariance]

# Leave a gap at mid-x for the clock pin and the top's trunk.
set gap 40.0

# Place two rows along the north and south edges, pins facing the logic band
set places [list \
    [lindex $covariance 0] north west \
    [lindex $covariance 1] north east \
    [lindex $covariance 2] south west \
    [lindex $weight 0] south east]
foreach {name row half} $places {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$half eq "west"} {
        set x [expr {$middle_x - $gap / 2 - $width}]
    } else {
        set x [expr {$middle_x + $gap / 2}]
    }
    # The kit's macros have their pins on the south edge, so the north row stays upright and the south
    # row is mirrored.
    if {$row eq "north"} {
        set y [expr {$core_top - $height}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "macros: $name at ($x, $y) $orientation"
}
