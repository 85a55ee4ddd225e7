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
set lane_left [expr {$core_left + $lane_margin}]
set lane_middle_x [expr {$lane_left + $lane_width / 2}]

# Keep the lanes on the 0.42 um track grid of their pins, to which placement would round them up. The
# channels between lanes are therefore 95 tracks (39.90 um), the most that stays within 40 um.
set track_pitch 0.42
set lane_channel [expr {floor(40.0 / $track_pitch) * $track_pitch}]
set lane_top [expr {floor(($core_top - $lane_margin) / $track_pitch + 1e-6) * $track_pitch}]
set lane_bottoms {}
for {set lane 0} {$lane < 4} {incr lane} {
    set bottom [expr {$lane_top - ($lane + 1) * $lane_height - $lane * $lane_channel}]
    lappend lane_bottoms [expr {round($bottom / $track_pitch) * $track_pitch}]
}
