# Lane timing, functional mode

# Clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Hold scan_mode low, because in the functional mode the reset bypass and the clock-gate test enables are off.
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
set_max_transition -clock_path 0.20 [get_clocks core_clk]

# Budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Detector inputs, which reach the lane straight from the top's ports
set detector [get_ports det_*]
set_input_delay {*}$outside -max 3.7 $detector
set_input_delay {*}$outside -min 0.0 $detector

# Inputs launched by top registers
set from_top [get_ports {core_rst_n wt_valid wt_seg* wt_data* wt_mask* cfg_* scan_in*}]
set_input_delay {*}$outside -max 4.0 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# Outputs captured by top registers
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Gate enables
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "direction == input && lib_pin_name == GATE"]
# Report the clock-gate enables as a group of their own, because the gate's clock arrives early and the
# path keeps only the period less the insertion delay behind the gate.
if {[llength $gate_enables]} {
    group_path -name gate_enable -to $gate_enables
}
