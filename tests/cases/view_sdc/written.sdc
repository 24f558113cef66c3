# generated-by: timer
###############################################################################
current_design rce
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_clock_uncertainty -setup 40.0000 clk
set_input_delay 440.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {req_valid}]
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
