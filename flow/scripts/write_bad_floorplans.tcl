# Faulty copies of a placed lane

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set out_dir $::env(BAD_FLOORPLAN_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flip one north-row macro in place, pins away from the logic band
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set macro $inst
        break
    }
}
if {$macro eq ""} { error "bad floorplans: no upright macro to flip" }
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient MX
set flipped [$macro getBBox]
$macro setLocation [expr {[lindex [$macro getLocation] 0] + $x - [$flipped xMin]}] \
    [expr {[lindex [$macro getLocation] 1] + $y - [$flipped yMin]}]
$macro setPlacementStatus FIRM
write_db $out_dir/macro_flipped.odb
puts "bad floorplans: [$macro getName] flipped to MX in $out_dir/macro_flipped.odb"

# Put it back
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [expr {[lindex [$macro getLocation] 0] + $x - [[$macro getBBox] xMin]}] \
    [expr {[lindex [$macro getLocation] 1] + $y - [[$macro getBBox] yMin]}]
$macro setPlacementStatus FIRM

# Move the buffer of one output 100 um into the core, away from its pin
set port_net [[$block findBTerm wt_ready] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq ""} { error "bad floorplans: wt_ready has no buffer to move" }
set port_location [$port_buffer getLocation]
$port_buffer setPlacementStatus PLACED
$port_buffer setLocation [expr {[lindex $port_location 0] - 100 * $dbu}] [lindex $port_location 1]
write_db $out_dir/port_buffer_moved.odb
puts "bad floorplans: [$port_buffer getName] moved 100 um from wt_ready in $out_dir/port_buffer_moved.odb"
$port_buffer setLocation {*}$port_location
$port_buffer setPlacementStatus FIRM

# Move one detector pin to the east edge, halfway up
set die [$block getDieArea]
set east_x [expr {[$die xMax] / double($dbu)}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name det_valid -layer Metal3 -location [list $east_x $middle_y] -force_to_die_boundary
write_db $out_dir/detector_pin_east.odb
puts "bad floorplans: det_valid moved to the east edge in $out_dir/detector_pin_east.odb"

# Bypass the first lockup latch, joining the next flop's scan input to the latch's data net
set latch ""
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq ""} { error "bad floorplans: no lockup latch to bypass" }
set data_net [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $data_net
    }
}
write_db $out_dir/lockup_bypassed.odb
puts "bad floorplans: [$latch getName] bypassed in $out_dir/lockup_bypassed.odb"
