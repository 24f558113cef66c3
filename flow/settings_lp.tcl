# 800 MHz low-power revision: only what differs from the 800 MHz block, which keeps its outline, pins, macros and grid

# inputs and outputs
set netlist [setting_from_env NETLIST build/rce_lp/synth/rce.v]
set results_dir [setting_from_env RESULTS_DIR build/rce_lp/layout]

# clock tree
# Every clock gate drives one cluster of its flops, with no buffer between. A cluster holds at most
# 40 flops within 100 um (half the bounding box's perimeter), and is cut in two while its load is
# over the largest gate's. The sizes are the LVT gates with the most load that keeps 60 ps of slew
# at SS, read from the kit's Liberty at 20 ps of input slew.
set gate_cluster_size 40
set gate_cluster_span 100
set gate_leaves 1
set gate_sizes {ICGx2_ASAP7_75t_L 9.7 ICGx3_ASAP7_75t_L 14.3 ICGx4_ASAP7_75t_L 18.9 ICGx5_ASAP7_75t_L 22.9}

# global route
# Power recovery makes cells on paths with slack smaller, down to 40 ps of setup slack at SS on the
# global routes. Sign-off keeps at least 25 ps, 2% of the period, and read the delivered layouts'
# setup slack within a few ps of the routed stage's.
set power_setup_floor 40
