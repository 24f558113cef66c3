include = "signoff/rce.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/rce.v"
def = "$layout/rce.def"
gds = "$layout/rce.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# netlist structure the specification asks for
[[allow]]
what = "unread_input"
names = ["hz_rd_addr[0]", "hz_rd_addr[1]", "hz_rd_addr[2]", "hz_rd_addr[3]", "hz_rd_addr[4]", "hz_rd_addr[5]",
         "hz_wr_addr[0]", "hz_wr_addr[1]", "hz_wr_addr[2]", "hz_wr_addr[3]", "hz_wr_addr[4]", "hz_wr_addr[5]",
         "reg_addr[0]", "reg_addr[1]"]
reason = "a lookup names a 64-byte block and a register a 32-bit word, so these low address bits are ignored"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is INCR of at most 16 beats of 32 bytes, so size, burst type and the high length bits are fixed"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the reset synchronizers for a scan flop and stitches the chains, so the RTL ties scan_out low and leaves scan_in unread"

# port budgets the locked limits leave open: 30% of the clock's period for the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in test each reset pin is a synchronous input that the tester drives"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake that carries the configuration to the core and the status back, each through a two-flop rce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_config", "u_regs.xfer_status"]
reason = "the configuration set and the status word are held from before their request or acknowledge rises until the other side has answered"

[power]
workload = "test=workload"
# Each rail is fed at the bumps above it, 43.2 um apart both ways on the M9 straps of the rail,
# with the other rail's bumps shifted by half a pitch. Three points on the strap under each
# 16 um pad stand for the pad.
# feed points at the bumps, written by scripts/power_bumps.py
sources.VDD = [["M9", 6.160, 4.800], ["M9", 6.160, 10.800], ["M9", 6.160, 16.800], ["M9", 6.160, 48.000], ["M9", 6.160, 54.000], ["M9", 6.160, 60.000], ["M9", 6.160, 91.200], ["M9", 6.160, 97.200], ["M9", 6.160, 103.200], ["M9", 6.160, 134.400], ["M9", 6.160, 140.400], ["M9", 6.160, 146.400], ["M9", 6.160, 177.600], ["M9", 6.160, 183.600], ["M9", 6.160, 189.600], ["M9", 6.160, 220.800], ["M9", 6.160, 226.800], ["M9", 6.160, 232.800], ["M9", 6.160, 264.000], ["M9", 6.160, 270.000], ["M9", 49.360, 4.800], ["M9", 49.360, 10.800], ["M9", 49.360, 16.800], ["M9", 49.360, 48.000], ["M9", 49.360, 54.000], ["M9", 49.360, 60.000], ["M9", 49.360, 91.200], ["M9", 49.360, 97.200], ["M9", 49.360, 103.200], ["M9", 49.360, 134.400], ["M9", 49.360, 140.400], ["M9", 49.360, 146.400], ["M9", 49.360, 177.600], ["M9", 49.360, 183.600], ["M9", 49.360, 189.600], ["M9", 49.360, 220.800], ["M9", 49.360, 226.800], ["M9", 49.360, 232.800], ["M9", 49.360, 264.000], ["M9", 49.360, 270.000], ["M9", 92.560, 4.800], ["M9", 92.560, 10.800], ["M9", 92.560, 16.800], ["M9", 92.560, 48.000], ["M9", 92.560, 54.000], ["M9", 92.560, 60.000], ["M9", 92.560, 91.200], ["M9", 92.560, 97.200], ["M9", 92.560, 103.200], ["M9", 92.560, 134.400], ["M9", 92.560, 140.400], ["M9", 92.560, 146.400], ["M9", 92.560, 177.600], ["M9", 92.560, 183.600], ["M9", 92.560, 189.600], ["M9", 92.560, 220.800], ["M9", 92.560, 226.800], ["M9", 92.560, 232.800], ["M9", 92.560, 264.000], ["M9", 92.560, 270.000], ["M9", 135.760, 4.800], ["M9", 135.760, 10.800], ["M9", 135.760, 16.800], ["M9", 135.760, 48.000], ["M9", 135.760, 54.000], ["M9", 135.760, 60.000], ["M9", 135.760, 91.200], ["M9", 135.760, 97.200], ["M9", 135.760, 103.200], ["M9", 135.760, 134.400], ["M9", 135.760, 140.400], ["M9", 135.760, 146.400], ["M9", 135.760, 177.600], ["M9", 135.760, 183.600], ["M9", 135.760, 189.600], ["M9", 135.760, 220.800], ["M9", 135.760, 226.800], ["M9", 135.760, 232.800], ["M9", 135.760, 264.000], ["M9", 135.760, 270.000], ["M9", 178.960, 4.800], ["M9", 178.960, 10.800], ["M9", 178.960, 16.800], ["M9", 178.960, 48.000], ["M9", 178.960, 54.000], ["M9", 178.960, 60.000], ["M9", 178.960, 91.200], ["M9", 178.960, 97.200], ["M9", 178.960, 103.200], ["M9", 178.960, 134.400], ["M9", 178.960, 140.400], ["M9", 178.960, 146.400], ["M9", 222.160, 4.800], ["M9", 222.160, 10.800], ["M9", 222.160, 16.800], ["M9", 222.160, 48.000], ["M9", 222.160, 54.000], ["M9", 222.160, 60.000], ["M9", 222.160, 91.200], ["M9", 222.160, 97.200], ["M9", 222.160, 103.200], ["M9", 222.160, 134.400], ["M9", 222.160, 140.400], ["M9", 222.160, 146.400], ["M9", 265.360, 4.800], ["M9", 265.360, 10.800], ["M9", 265.360, 16.800], ["M9", 265.360, 48.000], ["M9", 265.360, 54.000], ["M9", 265.360, 60.000], ["M9", 265.360, 91.200], ["M9", 265.360, 97.200], ["M9", 265.360, 103.200], ["M9", 265.360, 134.400], ["M9", 265.360, 140.400], ["M9", 265.360, 146.400]]
sources.VSS = [["M9", 30.560, 26.400], ["M9", 30.560, 32.400], ["M9", 30.560, 38.400], ["M9", 30.560, 69.600], ["M9", 30.560, 75.600], ["M9", 30.560, 81.600], ["M9", 30.560, 112.800], ["M9", 30.560, 118.800], ["M9", 30.560, 124.800], ["M9", 30.560, 156.000], ["M9", 30.560, 162.000], ["M9", 30.560, 168.000], ["M9", 30.560, 199.200], ["M9", 30.560, 205.200], ["M9", 30.560, 211.200], ["M9", 30.560, 242.400], ["M9", 30.560, 248.400], ["M9", 30.560, 254.400], ["M9", 73.760, 26.400], ["M9", 73.760, 32.400], ["M9", 73.760, 38.400], ["M9", 73.760, 69.600], ["M9", 73.760, 75.600], ["M9", 73.760, 81.600], ["M9", 73.760, 112.800], ["M9", 73.760, 118.800], ["M9", 73.760, 124.800], ["M9", 73.760, 156.000], ["M9", 73.760, 162.000], ["M9", 73.760, 168.000], ["M9", 73.760, 199.200], ["M9", 73.760, 205.200], ["M9", 73.760, 211.200], ["M9", 73.760, 242.400], ["M9", 73.760, 248.400], ["M9", 73.760, 254.400], ["M9", 116.960, 26.400], ["M9", 116.960, 32.400], ["M9", 116.960, 38.400], ["M9", 116.960, 69.600], ["M9", 116.960, 75.600], ["M9", 116.960, 81.600], ["M9", 116.960, 112.800], ["M9", 116.960, 118.800], ["M9", 116.960, 124.800], ["M9", 116.960, 156.000], ["M9", 116.960, 162.000], ["M9", 116.960, 168.000], ["M9", 116.960, 199.200], ["M9", 116.960, 205.200], ["M9", 116.960, 211.200], ["M9", 116.960, 242.400], ["M9", 116.960, 248.400], ["M9", 116.960, 254.400], ["M9", 160.160, 26.400], ["M9", 160.160, 32.400], ["M9", 160.160, 38.400], ["M9", 160.160, 69.600], ["M9", 160.160, 75.600], ["M9", 160.160, 81.600], ["M9", 160.160, 112.800], ["M9", 160.160, 118.800], ["M9", 160.160, 124.800], ["M9", 160.160, 156.000], ["M9", 160.160, 162.000], ["M9", 160.160, 168.000], ["M9", 160.160, 199.200], ["M9", 160.160, 205.200], ["M9", 160.160, 211.200], ["M9", 160.160, 242.400], ["M9", 160.160, 248.400], ["M9", 160.160, 254.400], ["M9", 203.360, 26.400], ["M9", 203.360, 32.400], ["M9", 203.360, 38.400], ["M9", 203.360, 69.600], ["M9", 203.360, 75.600], ["M9", 203.360, 81.600], ["M9", 203.360, 112.800], ["M9", 203.360, 118.800], ["M9", 203.360, 124.800], ["M9", 246.560, 26.400], ["M9", 246.560, 32.400], ["M9", 246.560, 38.400], ["M9", 246.560, 69.600], ["M9", 246.560, 75.600], ["M9", 246.560, 81.600], ["M9", 246.560, 112.800], ["M9", 246.560, 118.800], ["M9", 246.560, 124.800]]

# the workload with R beats of two IDs alternating at every beat, and mixed at random held to the
# goal, beyond the design's twelve runs
[[extra_bench]]
top = "rce_tb"
files = ["tb/rce_ref_pkg.sv", "tb/rce_ref_check.sv", "tb/rce_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +rorder=alternate", "+test=interleaved +seed=208"]

# faults of this project, each planted in a copy
[[fault]]
patch = "tests/faults/no_drain_wait.patch"
fails = "bench"

[[fault]]
name = "pass_release"
patch = "tests/faults/pass_release.patch"
fails = "bench:run/test=contexts"

[[fault]]
name = "broken_scan_link"
build = "python3 tests/cases/break_netlist.py scan-link --chain 3 --chains build/layout/scan_chains.txt --netlist build/layout/rce_routed.v --out build/layout/rce_routed.v"
command = "make scan-shift"
says = "scan-shift: FAIL"
needs = ["build/layout/rce_routed.v", "build/layout/scan_chains.txt"]

[[fault]]
name = "output_without_reset"
build = "python3 tests/cases/break_netlist.py hold-output --port cpl_valid --netlist build/layout/rce_routed.v --out build/layout/rce_routed.v"
command = "make reset-xcheck"
says = "reset-xcheck: FAIL"
needs = ["build/layout/rce_routed.v"]
