# 900 MHz grade: only what differs from the 800 MHz block, which keeps its outline, pins, macros and grid

# inputs and outputs
set netlist [setting_from_env NETLIST build/rce_900/synth/rce.v]
set func_sdc [setting_from_env FUNC_SDC constraints/rce_900_func.sdc]
set shift_sdc [setting_from_env SHIFT_SDC constraints/rce_900_shift.sdc]
set results_dir [setting_from_env RESULTS_DIR build/rce_900/layout]
