# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DRAW_DEF)

# Draw the whole die at about 1200 pixels across, or DRAW_WIDTH
set width [expr {[info exists ::env(DRAW_WIDTH)] ? $::env(DRAW_WIDTH) : 1200}]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / double($width)}]
gui::show "save_image -resolution $resolution $::env(DRAW_IMAGE)" false
puts "picture: wrote $::env(DRAW_IMAGE)"
