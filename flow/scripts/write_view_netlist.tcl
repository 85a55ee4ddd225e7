# Netlist of a level for the hand-off

read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Leave out only the cells without a signal pin (fill). The flow's own netlist also drops the antenna
# diodes, which its extraction and sign-off's both hold, so their parasitics would not annotate it.
set physical {}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
puts "views: leaving out [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEWS_DIR)/$design.v
puts "views: wrote $::env(VIEWS_DIR)/$design.v"
