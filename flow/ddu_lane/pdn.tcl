# Lane power grid

# Supply nets, the macros' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Place the TopMetal1 straps so that mid-x falls halfway between a VDD strap and the VSS strap east of
# it. That gap is the corridor where the top's clock trunk crosses the lane.
set top_width 3.2
set top_pitch 75.6
set top_offset [expr {fmod($middle_x - $core_left - $top_pitch / 4 + 100 * $top_pitch, $top_pitch)}]

# Cell grid, with the TopMetal1 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Keep the Metal5 straps halfway between rails, where they block no via from a rail to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 45.36 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: horizontal Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
puts "grid: first TopMetal1 strap centred at x = [format %.2f [expr {$core_left + $top_offset}]], corridor at x = $middle_x"
