# Faulty copy of the top database for the scan check: the lockup latch ahead of a lane's first scan input
# bypassed, so that the top's segment drives the lane pin straight from its last flop

read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
set pin "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        set pin [$inst findITerm "scan_in\[0\]"]
        break
    }
}
if {$pin eq "NULL"} { error "bad scan: no partition with a scan_in\[0\]" }

# Walk back from the pin through buffers and delay cells to the lockup latch
set net [$pin getNet]
set latch "NULL"
for {set step 0} {$step < 64 && $latch eq "NULL"} {incr step} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} break
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_dllrq_* $cell]} {
        set latch $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$latch eq "NULL"} { error "bad scan: no lockup latch ahead of [[$pin getInst] getName]/scan_in\[0\]" }
set input [[$latch findITerm D] getNet]
$pin disconnect
$pin connect $input
puts "bad scan: [[$pin getInst] getName]/scan_in\[0\] now driven from [$input getName], [$latch getName] bypassed"
write_db $::env(BAD_SCAN_DIR)/lockup_bypassed.odb
