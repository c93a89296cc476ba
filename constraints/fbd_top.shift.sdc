# Top scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clocks on both clock ports
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold scan on in shift mode, so every flop takes SCD, every gate is open and the pins drive the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derate every cell and net by 5% each way for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set clock_transition_limit 0.4
set_max_transition -clock_path $clock_transition_limit [all_clocks]
set_max_transition 1.5 [current_design]

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every port at 10 ns, on the clock of its own domain
set fabric_in {cfg_hsel cfg_haddr[*] cfg_htrans[*] cfg_hwrite cfg_hsize[*] cfg_hwdata[*] cfg_hready scan_in[20]}
set fabric_out {cfg_hreadyout cfg_hresp cfg_hrdata[*] scan_out[20]}
set core_in {det_data[*] det_valid det_sol belt_pos[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set core_out {det_line_ready eject_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set_input_delay {*}$core -max 10.0 [get_ports $core_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_out]
set_input_delay {*}$fabric -max 10.0 [get_ports $fabric_in]
set_input_delay {*}$fabric -min 0.0 [get_ports $fabric_in]
set_output_delay {*}$fabric -max 10.0 [get_ports $fabric_out]
set_output_delay {*}$fabric -min 0.0 [get_ports $fabric_out]

# Asynchronous resets
# Each reset is asserted at any time and, in this mode, reaches its flops straight from the pin, so only a bound on the wire applies.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Handshake between hclk and clk
# The held address, write data and read data stay still while the far side samples them, because request and
# acknowledge pass through two-stage synchronizers first. Those paths and the synchronizer inputs are bounded
# by one clk period and have no hold check. The released core reset needs no bound here, because scan_mode
# passes rst_n around its synchronizer and the pin's own bound covers the path.
set fabric_held [get_cells {u_cdc.held_address* u_cdc.held_write* u_cdc.held_wdata*}]
set core_held [get_cells {u_cdc.held_rdata*}]
set_max_delay 8.333 -ignore_clock_latency -from $fabric_held -to [get_cells {u_cdc.core_address* u_cdc.core_write* u_cdc.core_wdata*}]
set_false_path -hold -from $fabric_held -to [get_cells {u_cdc.core_address* u_cdc.core_write* u_cdc.core_wdata*}]
set_max_delay 8.333 -ignore_clock_latency -from $core_held -to [get_cells {u_cdc.fabric_rdata*}]
set_false_path -hold -from $core_held -to [get_cells {u_cdc.fabric_rdata*}]
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {u_cdc.request*}] -to [get_cells {u_cdc.u_sync_request.stage1*}]
set_false_path -hold -from [get_cells {u_cdc.request*}] -to [get_cells {u_cdc.u_sync_request.stage1*}]
set_max_delay 8.333 -ignore_clock_latency -from [get_cells {u_cdc.acknowledge*}] -to [get_cells {u_cdc.u_sync_ack.stage1*}]
set_false_path -hold -from [get_cells {u_cdc.acknowledge*}] -to [get_cells {u_cdc.u_sync_ack.stage1*}]
