# Partition scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan on in shift mode, so every flop takes SCD and the root gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derate every cell and net by 5% each way for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set clock_transition_limit 0.4
set_max_transition -clock_path $clock_transition_limit [all_clocks]
set_max_transition 1.5 [current_design]

# Drivers and loads of the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# Every port at 10 ns
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
