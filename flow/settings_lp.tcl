# 800 MHz low-power revision: only what differs from the 800 MHz block, which keeps its outline, pins, macros and grid

# inputs and outputs
set netlist [setting_from_env NETLIST build/rce_lp/synth/rce.v]
set results_dir [setting_from_env RESULTS_DIR build/rce_lp/layout]

# reset synchronizers
# Left to the placer, the core reset's synchronizer sat 290 um from rst_n, and the reset's fall
# reached req_ready 1.32 ns after the pin, over the specification's 1.0 ns (run 48).
set reset_sync_at_pin {u_core_reset rst_n}

# clock tree
# Gates that share an enable are merged into one at the centre of its flops, so that the tree above
# reaches one gate a bank and all of the tree below stops with it. Once the tree stands, each gate
# is sized by its load and keeps that size: the LVT gates of drive 2 and up, each with the most load
# that keeps 50 ps of slew at SS at 20 ps of input slew, read from the kit's Liberty. The 10 ps below
# the tree's own aim of 60 ps cover the wire that routing adds to the placement's estimate: a gate
# sized for 60 ps on that estimate reached 61.4 ps at TT once routed (run 36).
set gate_sizes {ICGx2_ASAP7_75t_L 8.0 ICGx3_ASAP7_75t_L 11.7 ICGx4_ASAP7_75t_L 15.4 ICGx5_ASAP7_75t_L 18.5
  ICGx6p67DC_ASAP7_75t_L 26.6 ICGx8DC_ASAP7_75t_L 31.8}

# global route
# Power recovery prices the workload's activity at the ports and makes cells on paths with slack
# smaller, keeping 40 ps of setup slack at SS on the global routes. Sign-off keeps at least 25 ps,
# 2% of the period, and read setup 9 to 14 ps better than the extracted stage on the delivered
# layout and on the grade.
set power_activity [setting_from_env POWER_ACTIVITY build/rce_lp/activity/workload.vcd]
set power_scope rce_tb/dut
set power_setup_floor 40
