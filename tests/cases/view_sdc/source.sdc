# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]

# on-chip variation
set_timing_derate -late 1.05
# the macros have a typical view only
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test controls
# shift stays off in functional use
set_case_analysis 0 [get_ports scan_en]

# resets
# the synchronizer releases the reset
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
