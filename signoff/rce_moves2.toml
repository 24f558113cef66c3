include = "signoff/rce_moves2.limits.toml"
name = "rce_moves2"
# the design description with the derivative's RTL copy and the patched bench at MOVES = 2, written by make moves2-design
design = "$moves2/design.json"

# moves2: the derivative's build folder; eco: the ECO's, which holds the patched bench copy
[vars]
moves2 = "build/rce_moves2"
eco = "build/eco"

[files]
synth = "$moves2/synth/rce.v"
def = "$moves2/layout/rce.def"
gds = "$moves2/layout/rce.gds"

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

# the workload with R beats of two IDs alternating at every beat, on the patched bench at MOVES = 2
[[extra_bench]]
top = "rce_tb"
files = ["$eco/bench/tb/rce_ref_pkg.sv", "$eco/bench/tb/rce_ref_check.sv", "$eco/bench/tb/rce_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +rorder=alternate +moves=2"]

# The derivative's copy with the ECO's RTL change taken out again: the hazard run, which ends with the processor's
# write and read of a tail line around the release, must fail on it.
[[fault]]
name = "moves2_frozen_hazard"
patch = "tests/faults/moves2_frozen_hazard.patch"
fails = "bench:run/test=hazard,moves=2"

# the project's gate checks on the derivative's routed netlist, each on a copy with one fault
[[fault]]
name = "broken_scan_link"
build = "python3 tests/cases/break_netlist.py scan-link --chain 3 --chains build/rce_moves2/layout/scan_chains.txt --netlist build/rce_moves2/layout/rce_routed.v --out build/rce_moves2/layout/rce_routed.v"
command = "make moves2-scan-shift"
says = "scan-shift: FAIL"
needs = ["build/rce_moves2/layout/rce_routed.v", "build/rce_moves2/layout/scan_chains.txt"]

[[fault]]
name = "output_without_reset"
build = "python3 tests/cases/break_netlist.py hold-output --port cpl_valid --netlist build/rce_moves2/layout/rce_routed.v --out build/rce_moves2/layout/rce_routed.v"
command = "make moves2-reset-xcheck"
says = "reset-xcheck: FAIL"
needs = ["build/rce_moves2/layout/rce_routed.v"]

[power]
workload = "test=workload,moves=2"
# Each rail is fed at the bumps above it, 43.2 um apart both ways on the M9 straps of the rail,
# with the other rail's bumps shifted by half a pitch, from the lattice origin of the derivative's
# settings. Three points on the strap under each 16 um pad stand for the pad.
# feed points at the bumps, written by scripts/power_bumps.py
sources.VDD = [["M9", 38.560, 7.020], ["M9", 38.560, 13.020], ["M9", 38.560, 44.220], ["M9", 38.560, 50.220], ["M9", 38.560, 56.220], ["M9", 38.560, 87.420], ["M9", 38.560, 93.420], ["M9", 38.560, 99.420], ["M9", 38.560, 130.620], ["M9", 38.560, 136.620], ["M9", 38.560, 142.620], ["M9", 38.560, 173.820], ["M9", 38.560, 179.820], ["M9", 38.560, 185.820], ["M9", 38.560, 217.020], ["M9", 38.560, 223.020], ["M9", 81.760, 7.020], ["M9", 81.760, 13.020], ["M9", 81.760, 44.220], ["M9", 81.760, 50.220], ["M9", 81.760, 56.220], ["M9", 81.760, 87.420], ["M9", 81.760, 93.420], ["M9", 81.760, 99.420], ["M9", 81.760, 130.620], ["M9", 81.760, 136.620], ["M9", 81.760, 142.620], ["M9", 81.760, 173.820], ["M9", 81.760, 179.820], ["M9", 81.760, 185.820], ["M9", 81.760, 217.020], ["M9", 81.760, 223.020], ["M9", 124.960, 7.020], ["M9", 124.960, 13.020], ["M9", 124.960, 44.220], ["M9", 124.960, 50.220], ["M9", 124.960, 56.220], ["M9", 124.960, 87.420], ["M9", 124.960, 93.420], ["M9", 124.960, 99.420], ["M9", 124.960, 130.620], ["M9", 124.960, 136.620], ["M9", 124.960, 142.620], ["M9", 124.960, 173.820], ["M9", 124.960, 179.820], ["M9", 124.960, 185.820], ["M9", 124.960, 217.020], ["M9", 124.960, 223.020], ["M9", 168.160, 7.020], ["M9", 168.160, 13.020], ["M9", 168.160, 44.220], ["M9", 168.160, 50.220], ["M9", 168.160, 56.220], ["M9", 168.160, 87.420], ["M9", 168.160, 93.420], ["M9", 168.160, 99.420], ["M9", 211.360, 7.020], ["M9", 211.360, 13.020], ["M9", 211.360, 44.220], ["M9", 211.360, 50.220], ["M9", 211.360, 56.220], ["M9", 211.360, 87.420], ["M9", 211.360, 93.420], ["M9", 211.360, 99.420]]
sources.VSS = [["M9", 19.760, 22.620], ["M9", 19.760, 28.620], ["M9", 19.760, 34.620], ["M9", 19.760, 65.820], ["M9", 19.760, 71.820], ["M9", 19.760, 77.820], ["M9", 19.760, 109.020], ["M9", 19.760, 115.020], ["M9", 19.760, 121.020], ["M9", 19.760, 152.220], ["M9", 19.760, 158.220], ["M9", 19.760, 164.220], ["M9", 19.760, 195.420], ["M9", 19.760, 201.420], ["M9", 19.760, 207.420], ["M9", 62.960, 22.620], ["M9", 62.960, 28.620], ["M9", 62.960, 34.620], ["M9", 62.960, 65.820], ["M9", 62.960, 71.820], ["M9", 62.960, 77.820], ["M9", 62.960, 109.020], ["M9", 62.960, 115.020], ["M9", 62.960, 121.020], ["M9", 62.960, 152.220], ["M9", 62.960, 158.220], ["M9", 62.960, 164.220], ["M9", 62.960, 195.420], ["M9", 62.960, 201.420], ["M9", 62.960, 207.420], ["M9", 106.160, 22.620], ["M9", 106.160, 28.620], ["M9", 106.160, 34.620], ["M9", 106.160, 65.820], ["M9", 106.160, 71.820], ["M9", 106.160, 77.820], ["M9", 106.160, 109.020], ["M9", 106.160, 115.020], ["M9", 106.160, 121.020], ["M9", 106.160, 152.220], ["M9", 106.160, 158.220], ["M9", 106.160, 164.220], ["M9", 106.160, 195.420], ["M9", 106.160, 201.420], ["M9", 106.160, 207.420], ["M9", 149.360, 22.620], ["M9", 149.360, 28.620], ["M9", 149.360, 34.620], ["M9", 149.360, 65.820], ["M9", 149.360, 71.820], ["M9", 149.360, 77.820], ["M9", 149.360, 109.020], ["M9", 149.360, 115.020], ["M9", 149.360, 121.020], ["M9", 192.560, 22.620], ["M9", 192.560, 28.620], ["M9", 192.560, 34.620], ["M9", 192.560, 65.820], ["M9", 192.560, 71.820], ["M9", 192.560, 77.820], ["M9", 192.560, 109.020], ["M9", 192.560, 115.020], ["M9", 192.560, 121.020]]
