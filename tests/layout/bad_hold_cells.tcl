# Lane database without its hold repair cells

read_db $::env(LANE_DATABASE)
set block [ord::get_db_block]

# Take out each delay cell and each cell named hold*, joining its loads to its input net
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL"} { set output_net [[$inst findITerm Y] getNet] }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL" && $output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
            # Lift a port buffer's hold on its pins, in this copy only
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input_net
            $load setDoNotTouch $held
        }
    }
    incr removed
}
if {$removed == 0} { error "bad hold cells: no repair cell to remove" }
file mkdir [file dirname $::env(BAD_HOLD_DATABASE)]
write_db $::env(BAD_HOLD_DATABASE)
puts "bad hold cells: $removed repair cells removed in $::env(BAD_HOLD_DATABASE)"
