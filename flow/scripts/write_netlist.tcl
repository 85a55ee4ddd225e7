# Netlist of a placed level

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
set out_dir $::env(NETLIST_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out_dir

# Write the netlist as placed, without supply pins
write_verilog $out_dir/$design.v
puts "netlist: wrote $out_dir/$design.v"

# Write a copy without the scan outputs. The RTL ties them low, and only the stitched chains drive
# them, so the equivalence check compares the level without these ports.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "netlist: no scan_out port in $design"
}
write_verilog $out_dir/${design}_without_scan_out.v
puts "netlist: wrote $out_dir/${design}_without_scan_out.v, $removed scan outputs removed"
