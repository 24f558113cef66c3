create_clock -name clk -period 1250 [get_ports clk]
set_max_transition 50 -clock_path [get_clocks clk]
