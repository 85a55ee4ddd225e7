# Top timing, functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Hold scan_mode low, because in the functional mode the root muxes select the functional clocks and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, because in the functional mode every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limits
# Limit clock paths to 0.20 ns and data paths to 0.75 ns at every corner, so that the clock pins stay
# under 150 ps at the typical corner (timing budgets, Slew limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.20 [get_clocks {core_clk apb_clk out_clk}]

# Budgets against the mean register clock of each domain
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set link_outside [at_mean_arrival out_clk]

# Detector inputs
set detector [get_ports det*]
set_input_delay {*}$core_outside -max 3.0 $detector
set_input_delay {*}$core_outside -min 0.0 $detector

# Test ports, timed on core_clk while the chains carry functional data
set_input_delay {*}$core_outside -max 3.75 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Host link
set_input_delay {*}$link_outside -max 5.0 [get_ports out_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$link_outside -max 5.0 [get_ports {out_valid out_data*}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {out_valid out_data*}]

# Reset ports
# core_rst_n is asynchronous and reaches only the first stages of its synchronizer here, so bound it to
# the core period and leave out the hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on core_rst_n, for the same reason.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous and reaches only its synchronizers, so bound it to the APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on apb_rst_n, for the same reason.
set_false_path -hold -from [get_ports apb_rst_n]
# out_rst_n is asynchronous and reaches only its synchronizers, so bound it to the host-link period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports out_rst_n]
# No hold check on out_rst_n, for the same reason.
set_false_path -hold -from [get_ports out_rst_n]

# Crossings between core_clk and apb_clk
# The configuration and status handshakes hold their data while the request and acknowledge pass two-stage
# synchronizers, so only the spread between bits matters: bound it to the faster period, with no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check from apb_clk to core_clk, for the same reason.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same handshakes in the other direction.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check from core_clk to apb_clk, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Crossings between core_clk and out_clk
# The output FIFO passes Gray pointers through two-stage synchronizers and its words are read only after
# the pointer has passed, so bound the pointers and words to the faster period, with no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
# No hold check from core_clk to out_clk, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
# The read pointer and the reset in the other direction.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
# No hold check from out_clk to core_clk, for the same reason.
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]

# Scan inputs into the APB and host-link domains
# The chains are stitched by location in the layout, so find the registers where they start.
proc scan_first_registers {} {
    set found {}
    set pending [get_nets -quiet scan_in*]
    for {set step 0} {$step < 16 && [llength $pending]} {incr step} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $pending -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
                lappend found [get_full_name $cell]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set pending $next
    }
    return $found
}
set link_registers [lmap cell [all_registers -clock [get_clocks {apb_clk out_clk}]] {get_full_name $cell}]
set scan_link_starts [lmap name [scan_first_registers] {expr {$name in $link_registers ? $name : [continue]}}]
if {[llength $scan_link_starts]} {
    # In this mode a scan input reaches those domains only at the scan data pin of a chain's first flop,
    # which scan_en = 0 deselects. Its input delay counts from the core registers' mean clock, so the
    # bound of the crossings above would leave it under half a period: bound it to two core periods.
    set_max_delay 15.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {apb_clk out_clk}]
}

# Gate enables
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "direction == input && lib_pin_name == GATE"]
# Report the clock-gate enables as a group of their own, because the gate's clock arrives early and the
# path keeps only the period less the insertion delay behind the gate.
if {[llength $gate_enables]} {
    group_path -name gate_enable -to $gate_enables
}
