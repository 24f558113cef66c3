# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test controls
# functional use keeps shift off, so each clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# functional use runs both resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# neighbours on the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# compressor
set compressor_inputs [get_ports {req_valid req_data[*] req_written_valid req_written_id[*]}]
set compressor_outputs [get_ports {req_ready cpl_valid cpl_id[*] cpl_status[*]}]
set_input_delay {*}$core_clock -max 440 $compressor_inputs
set_input_delay {*}$core_clock -min 0 $compressor_inputs
set_output_delay {*}$core_clock -max 440 $compressor_outputs
set_output_delay {*}$core_clock -min 0 $compressor_outputs

# hazard lookups
set hazard_inputs [get_ports {hz_rd_valid hz_rd_addr[*] hz_wr_valid hz_wr_addr[*]}]
set hazard_outputs [get_ports {hz_rd_block hz_wr_block}]
set_input_delay {*}$core_clock -max 560 $hazard_inputs
set_input_delay {*}$core_clock -min 0 $hazard_inputs
set_output_delay {*}$core_clock -max 560 $hazard_outputs
set_output_delay {*}$core_clock -min 0 $hazard_outputs

# axi master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 625 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 625 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan ports, 30% of the chain's clock period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 333 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 333 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# resets
# each reset is asserted asynchronously and released by its two-stage synchronizer, so only the wire
# from the pin to the synchronizer is bounded, to one core cycle, and removal is left to the synchronizer
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossing
# only the register handshake crosses: request and acknowledge pass two-stage synchronizers, and the
# held data that each qualifies is taken two receiving cycles after it at the earliest, so data
# bounded to one core cycle has settled by then
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
