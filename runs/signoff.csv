name,figure,value
rce,bench_axi_gbps,51.05
rce,bench_cycles,10102
rce,cell_area_um2,10467.1
rce,core_area_um2,65626.1
rce,die_area_um2,67858.2
rce,excepted_endpoints,608
rce,exceptions,14
rce,hold_slack_ns,0.00745
rce,max_delays_ns,1.25
rce,period_ns,1.25
rce,power_mw,110.765
rce,setup_slack_ns,0.042205
rce,synth_cells,60574
rce,timed_endpoints,60878
rce,wire_length_um,867622
