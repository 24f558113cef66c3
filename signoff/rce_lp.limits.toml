# relocation engine, 800 MHz low-power revision, ASAP7, flat
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ir: macro power for the drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0
fakeram7_256x34 = 1.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# port budgets in func, counted from the mean clock arrival
[[timing.port]]
name = ["req_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["hz_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# neighbours on the die
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained relocation traffic, R and W beats together: 95% of 51.2 GB/s
[[goal]]
figure = "bench_axi_gbps"
min = 48.64

# the 800 MHz outline of the second freeze, kept so that the revision drops into the same place
[[goal]]
figure = "die_area_um2"
max = 76200

# logic power on the workload at 1.25 ns, the macros' estimates left out: 27.5% below the
# 19.31 mW of the delivered layout
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.0
