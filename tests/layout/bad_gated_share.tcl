# Faulty copies of a lane database for the gated share check

set out_dir $::env(BAD_GATED_DIR)
set regional_gate $::env(BAD_GATED_REGIONAL_GATE)
file mkdir $out_dir
read_db $::env(LANE_DATABASE)
set block [ord::get_db_block]

proc is_clock_gate {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]}]
}

# Collect the clock pins that a net reaches through buffers and inverters, gates not passed
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[clock_loads [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Join one flop's clock around the regional gate, to the net at the gate's clock pin
set gate [$block findInst $regional_gate]
if {$gate eq "NULL"} { error "bad gated share: no regional gate $regional_gate" }
set gate_clock_net [[$gate findITerm CLK] getNet]
set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [clock_loads [[$gate findITerm GCLK] getNet]]]
if {[llength $loads] == 0} { error "bad gated share: no flop sits right behind $regional_gate" }
set victim [lindex $loads 0]
$victim disconnect
$victim connect $gate_clock_net
write_db $out_dir/one_flop_ungated.odb
puts "bad gated share: [[$victim getInst] getName] clocked from [$gate_clock_net getName] around $regional_gate\
    in $out_dir/one_flop_ungated.odb"

# Bypass every clock gate of the lane, moving the loads of each gate's output onto its clock input
set gates 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set input_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm GCLK] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    incr gates
}
write_db $out_dir/gates_bypassed.odb
puts "bad gated share: $gates clock gates bypassed in $out_dir/gates_bypassed.odb"
