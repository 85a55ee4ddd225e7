# Top power grid

# Supply nets, the lanes' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] geometry.tcl]

# Place the TopMetal1 straps as in the lanes, a VDD strap west and a VSS strap east of the lanes' mid-x,
# so that the straps in the channels line up with the lanes' own and the trunk's corridor stays free.
set top_width 3.2
set top_pitch 75.6
set top_offset [expr {fmod($lane_middle_x - $core_left - $top_pitch / 4 + 100 * $top_pitch, $top_pitch)}]

# Ring and cell grid. TopMetal2 lines wider than 5 um must keep 5 um to a neighbour that runs beside them
# for over 50 um, a rule that the technology LEF lacks. So the ring's 10 um lines stand 5 um apart, and
# the straps are 4.8 um wide: the grid adds straps of that width at the least spacing in the channels
# between lanes, where no regular strap falls.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 45.36 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: join their TopMetal1 supply straps from the top's TopMetal2 straps
define_pdn_grid -name lanes -macro -cells {ddu_lane} -halo 2.0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
