# Partition functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan off in functional mode, so every flop takes D and the root gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Line markers from the top's marker registers at the middle of the die
set markers [get_ports {pix_sol pix_learn pix_valid}]
set_input_delay {*}$outside -max 3.5 $markers
set_input_delay {*}$outside -min 0.0 $markers

# Pixels from the lane input register south of the partition
set_input_delay {*}$outside -max 2.5 [get_ports {pix_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_data[*]}]

# Configuration from the top registers
set_input_delay {*}$outside -max 4.0 [get_ports {ctl_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_*}]

# Memory window requests and answers
set requests [get_ports {mem_req mem_write mem_addr[*] mem_wdata[*]}]
set_input_delay {*}$outside -max 4.0 $requests
set_input_delay {*}$outside -min 0.0 $requests
set answers [get_ports {mem_ack mem_rdata[*]}]
set_output_delay {*}$outside -max 4.0 $answers
set_output_delay {*}$outside -min 0.0 $answers

# Runs to the merge queue under the partition
set runs [get_ports {run_*}]
set_output_delay {*}$outside -max 5.0 $runs
set_output_delay {*}$outside -min 0.0 $runs

# Reset, released in step with clk by the top
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 4.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
