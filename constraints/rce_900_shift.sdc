# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test controls
# shift mode: every chain shifts, and scan_en holds every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]
# shift mode: both resets bypass their synchronizers and act as plain synchronous inputs
set_case_analysis 1 [get_ports test_mode]

# neighbours on the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival
# the tester gets 30% of the shift period (3000 ps) at every input and output
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# register port, reg_rst_n and the last chain
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# every other port, on the core clock
set core_inputs [get_ports -filter "direction == input" {rst_n req_* hz_* axi_*}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [get_ports -filter "direction == output" {req_* cpl_* hz_* axi_*}]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clock crossing
# chains stay inside one domain, so only the functional handshake crosses; it keeps the functional
# bound of one core cycle, because the tester gives the two shift clocks no fixed phase
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
