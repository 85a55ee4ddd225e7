# Top geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Lanes stacked from north (lane 0) to south (lane 3) on the west side, with plain channels between
set lane_master [[ord::get_db] findMaster ddu_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_margin 20.0
set lane_channel 40.0
set lane_left [expr {$core_left + $lane_margin}]
set lane_right [expr {$lane_left + $lane_width}]
set lane_middle_x [expr {$lane_left + $lane_width / 2}]
set lane_bottoms {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_bottoms [expr {$core_top - $lane_margin - ($lane + 1) * $lane_height - $lane * $lane_channel}]
}
set column_left [expr {$lane_right + $lane_channel}]
