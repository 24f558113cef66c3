name,figure,value
rce,bench_axi_gbps,49.73
rce,bench_cycles,10469
rce,cell_area_um2,7099.16
rce,core_area_um2,65626.1
rce,die_area_um2,67858.2
rce,excepted_endpoints,608
rce,exceptions,14
rce,hold_slack_ns,0.009835
rce,max_delays_ns,1.25
rce,period_ns,1.25
rce,power_mw,105.504
rce,setup_slack_ns,0.156699
rce,synth_cells,38664
rce,timed_endpoints,44454
rce,wire_length_um,675549
