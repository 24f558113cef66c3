name,figure,value
rce,bench_axi_gbps,51.05
rce,bench_cycles,10102
rce,cell_area_um2,10690.8
rce,core_area_um2,73748.1
rce,die_area_um2,76113.1
rce,excepted_endpoints,608
rce,exceptions,14
rce,hold_slack_ns,0.008844
rce,max_delays_ns,1.25
rce,period_ns,1.25
rce,power_mw,110.708
rce,setup_slack_ns,0.070076
rce,synth_cells,62368
rce,timed_endpoints,61590
rce,wire_length_um,877943
rce_900,bench_axi_gbps,57.44
rce_900,bench_cycles,10093
rce_900,cell_area_um2,10691.4
rce_900,core_area_um2,73748.1
rce_900,die_area_um2,76113.1
rce_900,excepted_endpoints,608
rce_900,exceptions,14
rce_900,hold_slack_ns,0.010229
rce_900,max_delays_ns,1.111
rce_900,period_ns,1.111
rce_900,power_mw,124.16
rce_900,setup_slack_ns,0.030084
rce_900,synth_cells,61912
rce_900,timed_endpoints,61590
rce_900,wire_length_um,885194
rce_eco,bench_axi_gbps,51.05
rce_eco,bench_cycles,10102
rce_eco,cell_area_um2,10691.8
rce_eco,core_area_um2,73748.1
rce_eco,die_area_um2,76113.1
rce_eco,eco_moved_or_resized_pct,0.0432405
rce_eco,excepted_endpoints,608
rce_eco,exceptions,14
rce_eco,hold_slack_ns,0.008694
rce_eco,max_delays_ns,1.25
rce_eco,period_ns,1.25
rce_eco,power_mw,110.722
rce_eco,setup_slack_ns,0.069569
rce_eco,synth_cells,62234
rce_eco,timed_endpoints,61590
rce_eco,wire_length_um,883856
rce_lp,bench_axi_gbps,51.05
rce_lp,bench_cycles,10102
rce_lp,cell_area_um2,9837.21
rce_lp,core_area_um2,73748.1
rce_lp,die_area_um2,76113.1
rce_lp,excepted_endpoints,608
rce_lp,exceptions,14
rce_lp,hold_slack_ns,0.009595
rce_lp,logic_power_mw,13.2409
rce_lp,max_delays_ns,1.25
rce_lp,period_ns,1.25
rce_lp,power_mw,104.439
rce_lp,setup_slack_ns,0.058142
rce_lp,synth_cells,54269
rce_lp,timed_endpoints,61058
rce_lp,wire_length_um,799474
rce_moves2,bench_axi_gbps,49.74
rce_moves2,bench_cycles,10206
rce_moves2,cell_area_um2,7475.41
rce_moves2,core_area_um2,50438.9
rce_moves2,die_area_um2,52398
rce_moves2,excepted_endpoints,608
rce_moves2,exceptions,14
rce_moves2,hold_slack_ns,0.010008
rce_moves2,max_delays_ns,1.25
rce_moves2,period_ns,1.25
rce_moves2,power_mw,84.3606
rce_moves2,setup_slack_ns,0.053397
rce_moves2,synth_cells,42516
rce_moves2,timed_endpoints,45070
rce_moves2,wire_length_um,547106
