create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_multicycle_path -setup 2 -to [get_ports {req_ready}]
