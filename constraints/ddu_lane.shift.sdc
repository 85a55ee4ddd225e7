# Lane timing, scan shift

# Clock
# The lane clock pin carries the shift clock in this mode, so the clock on it takes that name.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Hold scan_mode high, because in shift the reset bypass and the clock-gate test enables are on.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, because in shift every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limits
# Limit clock paths to 0.20 ns and data paths to 0.75 ns at every corner, so that the clock pins stay
# under 150 ps at the typical corner (timing budgets, Slew limits).
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.20 [get_clocks scan_clk]

# Budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Inputs
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Outputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
