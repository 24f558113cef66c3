include = "signoff/rce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rce.v"
def = "build/layout/rce.def"
gds = "build/layout/rce.gds"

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

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "each context counts the beats of its own bursts, so the last-beat flag adds nothing"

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
