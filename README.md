# Plateau-RCE

Plateau-RCE is the compressed-line relocation engine of a server memory compression controller. When a recompressed line of a packed 4 KB page grows, the engine reads the rest of the page over a 256-bit AXI4 master, shifts it in a 32-byte funnel shifter, writes it back (spilling into the page's overflow chunk), rewrites the page's size vector, and blocks the processor's accesses to the moving span through two hazard lookup ports. It is one flat ASAP7 block, `rce`, at 800 MHz, with 18 SRAM macros and four moves in flight (MOVES = 4). The same design is also built at 900 MHz for DDR5-7200 channels, as the speed grade `rce_900`, and at 800 MHz with clock gates inferred by synthesis and a clock tree made for them, as the low-power revision `rce_lp`, each in the same outline and with the same pins. The derivative `rce_moves2` is the same design at MOVES = 2, with 14 macros, in a smaller L of its own with the same pins in the same order.

![delivered layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` (`make layout-picture`), is the delivered design of run 48, the routed layout after the ECO, with its units in colours and the ECO's added and changed cells in black: staging macros in two rows of four in the south band with each slot's pool logic in its channel, vector and tag macros in the north of the west arm, the hazard table against the west edge (where most of the ECO's cells lie), the move contexts of all slots in the west arm, and the compressor's notch at the north-east. The 900 MHz grade's layout is pictured in its record, [runs/grade_900.rst](runs/grade_900.rst), the low-power revision's in [runs/low_power.rst](runs/low_power.rst) and the derivative's in [runs/moves2.rst](runs/moves2.rst).

## Release 1.5

Release 1.5 mends the core reset's ready outputs in all five configurations. `rst_n` is asserted asynchronously, but the registers behind `req_ready`, `axi_rready` and `axi_bready` take their synchronous reset only at the next `clk` edge, so up to that edge they kept their values from before the reset. A request offered in the cycle in which `rst_n` fell was taken at that edge and then dropped by the intake's reset, and an R beat or a B response could be taken the same way. The three outputs are now masked by the core reset after their registers, as `reg_ack` already was by the register reset (commit 98b78f5). The testbench's reset run offers a grow request as `rst_n` falls at four points of the cycle, checks that nothing is taken until the tag clear is done and that the request is taken once after it, and fails on the RTL before the mend ([runs/core_reset.rst](runs/core_reset.rst)). The fall reaches the ports through the clear of the reset synchronizer, which the sign-off command does not time, so `make reset-path` times that path at SS on sign-off's parasitics and holds it to the specification's 1.0 ns.

The mend is in the RTL of the second freeze, and every configuration was laid out again from it, the ECO taken again on the new frozen layout. Only the low-power revision's placement changed, as below. No ECO script, patch or metal change was written for the mend. The layouts of release 1.4 are rebuilt by `make signoff` at commit 6c1c2cc.

One `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit a814453 (run 48, 196 minutes on 8 cores) rebuilt the five configurations and gave `SIGNOFF PASS` for all five: `rce` (29 passed), `rce_eco` (30), `rce_900` (30), `rce_lp` (30) and `rce_moves2` (29). The project's checks passed on every layout but one: in the low-power revision the core reset's fall reached `req_ready` in 1.319 ns against 1.0 ns, because the placer had put its synchronizer 290 um from `rst_n`. The placement stage now places a listed synchronizer in the row by its reset pin, and the revision's settings list the core reset (commit 22ddfec). Its layout was built again and signed off (run 49, `make lp-signoff-whole SIGNOFF_ARGS=--record`): `SIGNOFF PASS rce_lp: 30 passed`, with every project check passed and the fall at 0.687 ns. The other four configurations leave the list empty, and their layouts are run 48's. The closure of every configuration came from the flow's own placement, sizing and repair: setup at SS is +65.9 ps in the frozen design and after the ECO, +57.2 ps at 900 MHz, +58.1 ps in the revision and +53.4 ps in the derivative, and hold at FF +8.1 to +10.0 ps. The revision's logic draws 13.24 mW on the workload, within its goal of 14.0 mW. The ECO moved or resized 9 of 77,151 instances.

The workload misses the throughput goal in some orders of R beats that AXI allows, and release 1.5 lists both misses in `signoff/pending`. At MOVES = 2, in the derivative and in the RTL of every other configuration, it misses the goal whenever R beats of several IDs are interleaved. Over seeds 1 to 1000 it reaches at the lowest 41.06 GB/s with beats mixed at random and 48.49 GB/s with two IDs alternating, against 48.64 GB/s, and 49.74 GB/s with read bursts returned whole, which is the order of the sign-off figure (`make throughput-orders`, run 51). The alternating figure is the same at every seed and with every written acknowledge fixed at 1, 2, 3 or 4 cycles (run 52). At MOVES = 4 the workload meets the goal with whole bursts and with two IDs alternating at every seed, and misses it with beats mixed at random at 3 of the 1000 seeds on the ECO's RTL (48.26 GB/s at the lowest), at 2 on the frozen RTL (48.45 GB/s, run 54) and at 2 in the 900 MHz grade (54.63 GB/s against 54.73 at 1.111 ns, run 53). doc/interface.rst gives the lowest figure of each R order and how the testbench interleaves the beats, and doc/integration.rst points a chip whose interconnect interleaves reads to the MOVES = 4 block.

**Release 1.5 is not signed off on throughput.** All five configurations pass the sign-off command and the project's own checks (runs 48 and 49), and the sign-off figure, taken with whole read bursts, meets the goal in each. The throughput goal in every R order is missed at MOVES = 2 with interleaved reads, in every configuration's RTL, and at MOVES = 4 at a few seeds with beats mixed at random (`signoff/pending`). The sign-off command's release bars (`--release`) were run on the frozen design alone, and passed (run 50, `SIGNOFF PASS rce: 30 passed`, with the lock and the record compared); they were not run on the other four.

The releases before this one are recorded in [runs/releases.rst](runs/releases.rst).

## RTL freeze

The RTL was first frozen at commit a668eca, and its layout of run 7 was signed off.

The RTL is frozen again at commit 8d80ef4. The reason is a failing test: `make throughput-moves2` measured 34.08 GB/s against 48.6 (review case C4, [runs/moves2_limit.rst](runs/moves2_limit.rst)). The rebuilt slot runs the lookup ahead in four lookup contexts, four move contexts a slot with one hazard entry and one AXI ID each, and a staging pool of 128 beats a slot (review findings A1 to A5). The rebuilt RTL passes every bench run in the team's simulator and in Verilator, reaches 49.74 GB/s at MOVES = 2 and 51.04 GB/s at MOVES = 4 ([runs/moves2_rebuilt.rst](runs/moves2_rebuilt.rst)), and synthesizes at MOVES = 2 to 6 ([runs/synthesis_rebuilt.rst](runs/synthesis_rebuilt.rst)). Later RTL changes need a reason from a report, a review finding or a failing test, and each is recorded in runs/. The first is the ECO, which a stress test of processor writes to a move's tail line called for: it stays a patch (`eco/rtl.patch`, with the bench's in `eco/tb.patch`) that make applies to a copy, so that the frozen RTL and its database are rebuilt unchanged. The 900 MHz grade, the low-power revision and the derivative are built from the same patched copy. The second is the core reset's mask of the ready outputs (release 1.5), called for by a failing test of a request offered as `rst_n` falls. It is in the frozen RTL, because every configuration needs it, and every layout was built again from it.

The outline is fixed from the second freeze's synthesized cell area (8,787.5 um2) and the macros (18,816.8 um2) at 46% starting utilization of the L's core: a bounding box of 275.832 x 275.940 um (76,113 um2, the locked goal `die_area_um2` at most 76,200) less a notch of 110.322 x 124.200 um, an L of 62,411 um2, which the netlist starts at 45.97% (doc/plan.rst, sizes and margins).

## Targets and results

Runs are recorded in [runs/](runs/index.rst), each with the commit it was made from. Every figure below is from run 48, one `make signoff SIGNOFF_ARGS=--record` of the five configurations from a fresh clone of commit a814453 ([runs/core_reset.rst](runs/core_reset.rst)), unless another run is named. Power figures are the sign-off command's on the workload, and the macros' share of them is an estimate on the typical-only abstract SRAM model.

| target | required | frozen design, run 48 | after the ECO, run 48 | 900 MHz grade, run 48 | low-power revision, run 49 | MOVES = 2 derivative, run 48 |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 29 checks passed |
| setup, `clk` 1.25 ns (900 MHz grade 1.111 ns) | SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | +65.9 ps (TT +270.7, FF +338.2) | +65.9 ps (TT +268.3, FF +338.5) | +57.2 ps (TT +188.7, FF +242.1) | +58.1 ps (TT +262.8, FF +335.2) | +53.4 ps (TT +284.4, FF +348.1) |
| hold | SS and FF, 10 ps uncertainty | SS +23.9 ps, FF +8.1 ps | SS +22.5 ps, FF +8.4 ps | SS +17.0 ps, FF +8.3 ps | SS +29.7 ps, FF +9.6 ps | SS +26.8 ps, FF +10.0 ps |
| `shift` mode, 100 MHz | met | setup +977.4 ps, hold +8.1 ps | setup +977.4 ps, hold +8.4 ps | setup +758.8 ps, hold +8.3 ps | setup +947.9 ps, hold +9.6 ps | setup +908.6 ps, hold +10.0 ps |
| port budgets | 440, 560, 625, 2500 ps from the mean clock arrival | met; port skew 20.1 ps at SS | met; port skew 20.2 ps at SS | met; port skew 21.6 ps at SS | met; port skew 30.3 ps at SS | met; port skew 16.2 ps at SS |
| clock tree | clock-pin slew at most 60 ps at TT | clk insertion 226.2 to 308.4 ps and skew 42.6 ps at SS, slew 42.7 ps at TT | clk insertion 226.2 to 308.4 ps and skew 42.6 ps at SS, slew 42.7 ps at TT | clk insertion 230.5 to 308.9 ps and skew 38.8 ps at SS, slew 42.1 ps at TT | clk insertion 223.4 to 321.7 ps and skew 61.8 ps at SS, slew 48.7 ps at TT | clk insertion 188.4 to 258.0 ps and skew 34.0 ps at SS, slew 35.1 ps at TT |
| cells | about 50,000 (MOVES = 2: at most 85,000) | 60,616 after synthesis, 69,837 placed (MOVES = 4) | 60,745 after synthesis, 69,870 placed | 60,672 after synthesis (8,802.8 um2 of cells, no more than the ECO's netlist), 69,601 placed | 54,269 after synthesis, 62,465 placed | 42,516 after synthesis (ceiling 85,000), 49,172 placed (MOVES = 2) |
| SRAM macros | 18 (14 at MOVES = 2) | 18 | 18, not moved | 18, at the 800 MHz places and orientations | 18, at the 800 MHz places and orientations | 14 at MOVES = 2 (8 vector, 2 tag, 4 staging) |
| starting utilization of the L | 46% | 45.99% | the same outline | 46.00% | 45.99% on the netlist that fixed the outline; the revision's own netlist 45.26% | 45.96% of its own L |
| outline | fixed at the second freeze, `die_area_um2` at most 76,200 (MOVES = 2: its own, at most 52,500) | 76,113 | 76,113; outline, pins, pin order and ports unchanged (`frozen` check) | 76,113; outline, pins, pin order and ports as in the 800 MHz frozen layout (`frozen` check) | 76,113; outline, pins, pin order and ports as in the 800 MHz frozen layout (`frozen` check) | 52,398 against at most 52,500, its own L; pins in the delivered order along each edge (`make moves2-check-floorplan`) |
| SLVT share | at most 25% of cells | 4.02% routed | 4.01% routed | 4.71% routed | 0.71% routed | 2.68% routed |
| routing and DRC | no marker, M1 to M7 for signals | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) |
| LVS | every pin on its net | passed (the kit has no device-level deck) | passed | passed | passed | passed |
| static IR drop | within 3% on VDD and VSS | VDD 1.26%, VSS 1.34% at 110.5 mW | VDD 1.26%, VSS 1.34% at 110.5 mW | VDD 1.41%, VSS 1.51% at 124.0 mW (macros at 56.25 mW) | VDD 1.26%, VSS 1.34% at 104.4 mW | VDD 1.22%, VSS 1.61% at 84.4 mW (macros at 38 mW) |
| scan | every chain shifts | 8 chains, 13,569 flops | 8 chains, 13,569 flops | 8 chains, 13,569 flops | 8 chains, 13,569 flops, every gate's test enable on `scan_en` | 8 chains, 10,154 flops |
| reset | no control output unknown after reset | 10 control outputs known | 10 control outputs known | 10 control outputs known | 10 control outputs known | 10 control outputs known |
| reset to the masked outputs | at most 1.0 ns at SS (`req_ready`, `axi_rready`, `axi_bready`, `reg_ack`) | 0.845 ns at `req_ready`, 0.663 at AXI, 0.726 at `reg_ack` | 0.844 ns at `req_ready`, 0.662 at AXI, 0.726 at `reg_ack` | 0.986 ns at `req_ready`, 0.854 at AXI, 0.594 at `reg_ack` | 0.687 ns at `req_ready`, 0.533 at AXI, 0.863 at `reg_ack` | 0.654 ns at `req_ready`, 0.575 at AXI, 0.609 at `reg_ack` |
| coverage | 90% of lines and branches | 99.70% and 99.61% | 99.70% and 99.61% (patched bench) | 99.70% and 99.61% (patched bench at 1.111 ns) | 99.70% and 99.61% (patched bench) | 99.85% and 99.80% (patched bench at MOVES = 2) |
| mutants | 85% of all, 70% of control | 96.7% and 95% | 96.7% and 95% | 96.7% and 95% | 96.7% and 95% | 93.3% and 95% |
| planted faults | each caught | 3 of 3 | 1 of 1 | 3 of 3 | 4 of 4 | 3 of 3 |
| hold buffers |  | 873 (332 on scan inputs) | 873 (332 on scan inputs) | 1,012 (428 on scan inputs) | 1,486 (457 on scan inputs) | 749 (197 on scan inputs) |
| logic power `logic_power_mw` | at most 14.0 mW on the workload at 1.25 ns (low-power revision) | 19.17 mW: sequential 9.65, combinational 5.09, clock network 4.43 | 19.18 mW: sequential 9.65, combinational 5.09, clock network 4.43 | 21.48 mW: sequential 10.85, combinational 5.58, clock network 5.06 at 1.111 ns, no goal | 13.24 mW: sequential 5.54, combinational 4.85, clock network 2.85 | 14.24 mW: sequential 7.31, combinational 3.55, clock network 3.38, no goal |
| clock gates |  | 55, placed by the RTL | 55 | 55 | 156 LVT gates, one for each enable, sized by load | 39, placed by the RTL |
| throughput `bench_axi_gbps` | at least 48.64 GB/s (grade: 54.73 GB/s) | 51.05 GB/s | 51.05 GB/s | 57.43 GB/s at 1.111 ns | 51.05 GB/s | 49.74 GB/s with R bursts whole |
| throughput at MOVES = 2, every R order | at least 48.64 GB/s (grade: 54.73 GB/s) | 49.74 GB/s with R bursts whole (`make throughput-moves2`, run 13); **missed** with R beats interleaved: 41.02 GB/s at the lowest mixed at random and 48.49 GB/s alternating (`make throughput-orders ORDERS_RTL=frozen`, seeds 1 to 1000, run 54) | 49.74 GB/s with R bursts whole (`make eco-throughput-moves2`, run 17); **missed** with R beats interleaved: 41.06 GB/s at the lowest mixed at random and 48.49 GB/s alternating (`make throughput-orders`, seeds 1 to 1000, run 51) | 55.96 GB/s at 1.111 ns with R bursts whole (`make grade-throughput-moves2`); **missed** with R beats interleaved: 46.71 GB/s at the lowest mixed at random and 54.56 GB/s alternating (seeds 1 to 1000, run 53) | the ECO's RTL, as after the ECO | 49.74 GB/s with R bursts whole; **missed** with R beats interleaved: 41.06 GB/s at the lowest mixed at random and 48.49 GB/s alternating at every seed (seeds 1 to 1000, run 51; `signoff/pending`) |
| throughput at MOVES = 4, every R order | at least 48.64 GB/s (grade: 54.73 GB/s) | **missed** with R beats mixed at random at 2 of seeds 1 to 1000, 48.45 GB/s at the lowest; 51.04 GB/s with R bursts whole and 50.63 GB/s alternating at the lowest (`make throughput-orders ORDERS_RTL=frozen`, run 54; `signoff/pending`) | **missed** with R beats mixed at random at 3 of seeds 1 to 1000, 48.26 GB/s at the lowest; 51.04 GB/s with R bursts whole and 50.63 GB/s alternating at the lowest (`make throughput-orders`, run 51; `signoff/pending`) | **missed** with R beats mixed at random at 2 of seeds 1 to 1000, 54.63 GB/s at the lowest; 57.42 GB/s with R bursts whole and 56.97 GB/s alternating at the lowest (run 53; `signoff/pending`) | the ECO's RTL, as after the ECO | MOVES = 2, the row above |
| ECO | at most 3% of instances moved or resized |  | 9 of 77,151 (0.01%): 9 resized, none moved; 17 spares used, 166 added, 133 removed (`make eco-instances`) | the ECO is in the grade's RTL | the ECO is in the revision's RTL | the ECO is in the derivative's RTL |
| equivalence | netlist equal to its RTL | routed netlist equal to the frozen RTL | routed ECO netlist equal to the patched RTL | final netlist equal to its synthesized netlist and to the patched RTL (sign-off `equiv`, `rtl`); placed netlist to the patched RTL (`make grade-equiv-placed`) | final netlist equal to its synthesized netlist and to the patched RTL (sign-off `equiv`, `rtl`); placed netlist to the patched RTL with the gates' hints (`make lp-equiv-placed`) | final netlist equal to its synthesized netlist and to its RTL copy (sign-off `equiv`, `rtl`); placed netlist to its RTL copy (`make moves2-equiv-placed`) |

## Using it

The test command, which CI runs:

    make ci

It first builds the inputs that the configurations share (the patched RTL and bench copies, the ECO's design description, the frozen and the ECO's synthesis), then runs the four configurations' parts side by side, each part in order and each tool at its own pinned thread count, then the derivative's floorplan check, which compares its pin order with the delivered placement, and the project's Python tests last:

- the delivered design: the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants`), then on the ECO configuration's lock, design description and bench, on the patched RTL and bench copies (`make eco-function`), synthesis and the layout stages through detailed placement with the placed-design checks (unconstrained endpoints, constraints that match nothing, macro legality and both supplies), the placed netlist proved equal to the RTL, the early sign-off on the placed DEF and the placement held to the floorplan and scan targets (`scripts/check_floorplan.py`);
- the 900 MHz grade: the lock, design description and bench at 1.111 ns (`make grade-function`), its synthesis and placement, the placed netlist proved equal to the patched RTL, the early sign-off on its placed DEF and the floorplan check with the netlist's area bound;
- the low-power revision: its lock and design description (`make lp-description`; its bench is the ECO's, which the first part runs), the workload's activity dump, the gated synthesis and placement, the placed netlist proved equal to the patched RTL with the gates' hints, the early sign-off on its placed DEF, and the floorplan check with the outline's netlist, the area bound and every clock gate's test enable on `scan_en`;
- the MOVES = 2 derivative: its lock, design description and bench at `+moves=2` on its own RTL copy (`make moves2-function`), its synthesis and placement, the placed netlist proved equal to its RTL copy, the early sign-off on its placed DEF, and the floorplan check with its own outline, its macro counts and its pins in the delivered order along each edge (`make moves2-check-floorplan`).

`.ci/run` from a fresh clone with an empty home folder passed in 14 minutes 43 seconds at commit 1bfe7bc, beside the whole sign-off of the low-power revision (run 49). Alone on the machine it took 9 minutes 20 seconds at commit 96c5ffe, before the derivative's part was added. Nothing of the configurations' CI parts was left out.

The whole sign-off of the five configurations, from a clean checkout or after `make clean`:

    make signoff

It builds the frozen design's layout to GDS, runs `signoff run signoff/rce.toml` whole and the project's checks of what the command does not measure: the floorplan and utilization of the L, the SLVT share, skew and insertion delay of each clock at each corner and mode (`make clock-report`), the fall of each reset at the outputs that it masks (`make reset-path`), the scan shift through every chain (`make scan-shift`) and the four-state reset check (`make reset-xcheck`). It then makes the ECO on that layout (`make eco`: the patched RTL copy, its guided synthesis, the edit plan with every cone pairing proved, the ECO's layout session, GDS, the instance count against 3% and that count seen to fail on bad inputs, timing before and after, equivalence with the patched RTL), runs `signoff run signoff/rce_eco.toml` whole and the same project checks on the ECO layout. Then it builds the 900 MHz grade (`make grade-gds`: its guided synthesis of the patched RTL at 1.111 ns and the layout stages with the grade's constraints and settings), runs `signoff run signoff/rce_900.toml` whole and the project's checks on the grade's layout, the macro places against the 800 MHz layout among them (`make grade-signoff-whole`). Last it builds the low-power revision (`make lp-gds`: the workload's activity dump, the gated synthesis of the patched RTL and the layout stages with the revision's settings), runs `signoff run signoff/rce_lp.toml` whole and the same checks on its layout (`make lp-signoff-whole`). Last it builds the MOVES = 2 derivative (`make moves2-gds`: its RTL copy, its synthesis and the layout stages with its settings in its own outline), runs `signoff run signoff/rce_moves2.toml` whole and the same checks on its layout, the pin order against the delivered placement among them (`make moves2-signoff-whole`). Each check runs even after another has failed, and the target fails if any configuration fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` for all five. Run 48 took 196 minutes on 8 cores, part of them beside other jobs.

The hand-off views of the delivered design, the layout after the ECO:

    make views

It writes into `build/views/`: `rce.gds` (the layout with the kit's cells merged; the SRAM macros are empty cells, as the kit ships them), `rce.def` (the routed design, whose die area is the L), `rce.lef` (the abstract: SIZE is the bounding box, pins with their layers, obstructions over the block and over the whole notch), `rce_ss.lib` and `rce_ff.lib` (timing models, each written in a session with its corner alone and without driving cells on the ports), `rce.v` (the routed netlist with the scan chains), `rce.spef` (parasitics) and `rce_func_ss.sdc`, `rce_func_ff.sdc`, `rce_shift_ss.sdc` and `rce_shift_ff.sdc` (the constraints of each mode and corner, resolved to plain SDC, each read back on the netlist and parasitics and held to the routed design's worst slack). The views are built, not committed; doc/integration.rst says how to use them. `make grade-views`, `make lp-views` and `make moves2-views` build the same files for the 900 MHz grade in `build/rce_900/views/`, for the low-power revision in `build/rce_lp/views/` and for the MOVES = 2 derivative, with its own abstract, in `build/rce_moves2/views/`.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make eco` and its steps (`eco-rtl`, `eco-bench`, `eco-synth`, `eco-plan`, `eco-layout`, `eco-gds`, `eco-instances`, `eco-timing`, and the equivalence step listed in tools/README.rst), `make eco-signoff ECO_ONLY=...` (a group of the ECO's sign-off), `make eco-record` (the generated table `runs/eco_instances.rst`), `make layout-picture`, `make slvt-share`, `make throughput-moves2` and `make eco-throughput-moves2`, `make contexts-moves6` (the bench's contexts run at MOVES = 6 in Verilator, which fails on any Verilator error, such as a time step that does not converge, and on a missing or failing verdict), `make scan-shift-broken` and `make reset-xcheck-broken` (each check on a netlist with one planted fault, where it must fail), and `make model` (the protocol models), for the grade `make grade-synth`, `grade-place`, `grade-route`, `grade-gds`, `grade-signoff GRADE_ONLY=...`, `grade-macros`, `grade-throughput-moves2` and `grade-layout-picture`, for the low-power revision `make lp-activity`, `lp-synth`, `lp-place`, `lp-route`, `lp-gds`, `lp-signoff LP_ONLY=...`, `lp-macros` and `lp-layout-picture`, and for the derivative `make moves2-synth`, `moves2-place`, `moves2-route`, `moves2-gds`, `moves2-signoff M2_ONLY=...`, `moves2-bumps` (its feed points), `moves2-layout-picture` and `throughput-orders` (the workload at MOVES = 2, 3 and 4 in each R order), all outside CI, `python3 scripts/data_wire.py` (routed wire of the 256-bit paths a bit), and `python3 scripts/power_units.py` (power by unit from a sign-off run's instance table).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with the ASAP7 platform in `$FLOW_HOME`, KLayout's Python module for the GDS merge and the pictures, Python 3 with pytest, Tcl, the z3 SMT solver for the ECO's cone proofs, and rumur for the models. The team's synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, margins and the protocol models
- [doc/interface.rst](doc/interface.rst): ports, registers and every ordering outcome
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/index.rst](runs/index.rst): the runs table and records, with [runs/releases.rst](runs/releases.rst), the releases before this one

## Open

Two targets are missed, and they stand in `signoff/pending` ([runs/throughput_seeds.rst](runs/throughput_seeds.rst)):

- At MOVES = 2 the workload misses the throughput goal of 48.64 GB/s when R beats of several IDs are interleaved, in the derivative and in the RTL of every other configuration: 41.06 GB/s at the lowest with beats mixed at random and 48.49 GB/s with two IDs alternating over seeds 1 to 1000 (run 51), 41.02 and 48.49 GB/s on the frozen RTL (run 54). The alternating figure holds at every seed and with every written acknowledge fixed at 1 to 4 cycles (run 52). With whole read bursts it reaches 49.74 GB/s. Its 8 move contexts are too few when interleaving keeps each span read open, and no RTL change was made for it. A chip that interleaves reads takes the MOVES = 4 block.
- At MOVES = 4 the workload falls under the goal at a few seeds with R beats mixed at random: 3 of 1000 on the ECO's RTL (48.26 GB/s at the lowest, run 51), 2 on the frozen RTL (48.45 GB/s, run 54), and 2 in the 900 MHz grade (54.63 GB/s against 54.73, run 53). With whole bursts and with two IDs alternating every seed meets it. The cause was not traced, and no RTL change was made for it.

These limits of the checks and the tests stay:

- The fall of `rst_n` reaches `req_ready`, `axi_rready` and `axi_bready`, and that of `reg_rst_n` reaches `reg_ack`, through the clear pin of the reset synchronizer, an arc that the sign-off command does not time. `make reset-path` times it with the router's timer on sign-off's parasitics at SS and holds it to 1.0 ns, and the testbench checks the outputs at zero delay.
- Mutant survivors of the derivative: three of its draws in run 48 ([runs/core_reset.rst](runs/core_reset.rst)), the inverted clock pin of one staging macro (`rce_sram_64x256.sv:10`), a write-done flag held at 1 in its bind branch (`rce_slot.sv:243`, the same line as the delivered survivor) and the register handshake's status reload (`rce_regs.sv:269`, as delivered, a break of the status crossing that zero-delay simulation cannot show, below). The testbench was opened for the core reset's test alone, so no sharper test was added.
- The gate-level testbenches, which are locked, connect 5-bit AXI IDs by name, so the derivative's scan and reset checks run its routed netlist under a top with those ports (`tests/cases/moves2/rce_gate_top.sv`). Bit 4 of its AR and AW IDs reads as 0 there, and the reset check covers the derivative's own 4 bits.
- Mutant survivors: two of the draw, the same in all four configurations of MOVES = 4 in run 48 (and in runs 38 and 30). `rce_slot.sv:243` (a write-done flag held at 1) is made redundant by the wait for the vector write's B response under AXI4, which rests on simulation, because a formal comparison did not finish. `rce_regs.sv:269` (the register handshake's status reload without its acknowledge term) makes the core reload the held status word on every `clk` edge until it sees the request fall, while the register side captures that word on the `reg_clk` edge where the acknowledge arrives. On silicon a read can then return a counter torn between two values (0x0000FFFF stepping to 0x00010000 read as 0x0001FFFF or 0) or a STATUS word mixed from two cycles, with a flop that may go metastable. The mutant breaks the held-data crossing that the specification states (Plateau-RCE specification, Clocks, resets and modes), and zero-delay simulation cannot show it. `rce_slot.sv:234`, a survivor of run 23, and `rce_intake.sv:254`, a survivor of the bench's new draws, are now caught ([runs/bench_clocks.rst](runs/bench_clocks.rst)).
- The router marks each of the 118 pins on the notch's edges twice against its own blockage of the notch (236 markers, counted apart by the routing stages). The GDS holds no such shape, and the sign-off command's routing and DRC checks find none (runs/second_outline.rst, doc/integration.rst).
- The abstract LEF cannot mark the notch as free for another block: the kit's technology LEF has no OVERLAP layer, so the L is given by `rce.def` and the GDS (doc/integration.rst).
- DRC is judged on the windows that the sign-off command draws, 157 of 784 in each draw. The layouts of release 1.5 were judged in the default draw (seed 1) only, and no draw covers the pins on the notch's edges. The kit has no antenna rules or device-level LVS deck.
- The 900 MHz grade's hold slack at FF is +8.3 ps (an R data input to its capture register at the south edge), against +8.4 ps for the 800 MHz block after the ECO (run 48). Both margins are small, and the block's views carry its own timing only, so the chip's flat timing of either block at FF must be read at the R data inputs, where hold buffers at the top would mend a miss ([runs/grade_900.rst](runs/grade_900.rst)).
- The low-power revision needs 1,486 hold buffers against the delivered 873 (run 49 against run 48), 502 of them on macro inputs, mostly the staging macros' write data. Its synthesis builds the path from the R write queue and the R capture registers into a staging macro's `wd_in` in two gates where the delivered netlist has three, while the macro holds its inputs 50 ps after a clock that arrives 20 to 25 ps after those registers at FF. Hanging the macros one buffer higher up the tree and a tighter skew limit for the tree both added hold buffers (run 36), so the cause stands ([runs/low_power.rst](runs/low_power.rst)). The buffers' power is in the revision's 13.24 mW.
- In the low-power revision the registers of `clk` spread 61.8 ps at SS (42.6 ps in the delivered block), and the worst slew on an inner pin of its tree is 75.4 ps at TT, on a trunk net of the tree builder's own (65.0 ps delivered, 68.5 ps in the 900 MHz grade; runs 48 and 49). The clock-pin slew at the registers, which the specification limits, is 48.7 ps.
- Gate-level checks are zero-delay; the reset check runs one scenario; the scan check shifts only.
- The bench's ID nets are 8 bits wide and take the design's width at the port (Verilator warns at those connections). MOVES = 6 is run in Verilator only by `make contexts-moves6` (the contexts run), outside CI and sign-off.
- The simulator's Verilator front end still reports a possible race at the bench's core driver (its message is in tools/README.rst), `tb/rce_tb.sv:1869`, without naming the reader. The results no longer depend on the order of the blocks of one edge: all 12 runs give the same counts in both simulators at 1.25, 1.111 and 1.0 ns, and the same as a copy of the bench whose driver runs last ([runs/bench_clocks.rst](runs/bench_clocks.rst)). The bench is locked for the 900 MHz grade and the low-power revision, so the note stays with it.
