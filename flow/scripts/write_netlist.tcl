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
        # Lift the port buffer's hold on the pin's net, in this copy only
        if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "netlist: no scan_out port in $design"
}

# Bypass the chains' lockup latches in that copy too. A latch only passes a flop's output to the next
# flop's scan input, which scan_en = 0 masks, and it has no counterpart in the RTL.
set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
        lappend latches $inst
    }
}
foreach inst $latches {
    set data_net [[$inst findITerm D] getNet]
    set out_net [[$inst findITerm Q] getNet]
    set tie_net [[$inst findITerm RESET_B] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $data_net
        }
    }
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    odb::dbNet_destroy $tie_net
}
puts "netlist: [llength $latches] lockup latches bypassed in the copy"
write_verilog $out_dir/${design}_without_scan_out.v
puts "netlist: wrote $out_dir/${design}_without_scan_out.v, $removed scan outputs removed"
