# Plateau-RCE

Plateau-RCE is the compressed-line relocation engine of a server memory compression controller. When a recompressed line of a packed 4 KB page grows, the engine reads the rest of the page over a 256-bit AXI4 master, shifts it in a 32-byte funnel shifter, writes it back (spilling into the page's overflow chunk), rewrites the page's size vector, and blocks the processor's accesses to the moving span through two hazard lookup ports. It is one flat ASAP7 block, `rce`, at 800 MHz, with 18 SRAM macros and four moves in flight (MOVES = 4). The same design is also built at 900 MHz for DDR5-7200 channels, as the speed grade `rce_900`, and at 800 MHz with clock gates inferred by synthesis and a clock tree made for them, as the low-power revision `rce_lp`, each in the same outline and with the same pins. The derivative `rce_moves2` is the same design at MOVES = 2, with 14 macros, in a smaller L of its own with the same pins in the same order.

![delivered layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py` (`make layout-picture`), is the delivered design of run 60, the routed layout after the ECO, with its units in colours and the ECO's added and changed cells in black: staging macros in two rows of four in the south band with each slot's pool logic in its channel, vector and tag macros in the north of the west arm, the hazard table against the west edge (where most of the ECO's cells lie), the move contexts of all slots in the west arm, and the compressor's notch at the north-east. The 900 MHz grade's layout is pictured in its record, [runs/grade_900.rst](runs/grade_900.rst), the low-power revision's in [runs/low_power.rst](runs/low_power.rst) and the derivative's in [runs/moves2.rst](runs/moves2.rst).

## Release 1.6

Release 1.6 lets a slot's move write ahead of an older move that is still reading. At MOVES = 4 the workload fell under the throughput goal at a few seeds when the memory mixed the R beats of many IDs at random: the oldest move of every slot could end its read after younger ones, and the W channel then stood idle while R carried a beat each cycle ([runs/write_order.rst](runs/write_order.rst)). Each slot now offers the W channel its oldest move whose span is all in staging, and that move may pass an older move of its slot that is still reading while the channel would otherwise stand idle. Extents still return to the staging ring in reservation order, and a context whose extent waits behind an older one stays bound until it returns (doc/plan.rst, A move and Units; review findings W1 to W5). The pipeline model checks the new order (`make model`, all eight runs as expected).

The testbench was mended with it. A written acknowledge drawn at d cycles now comes exactly d cycles after the edge that samples `cpl_valid`, where before a delay of 1 landed on that edge itself, and every automatic acknowledge is checked where it is sampled. The workload's figure is taken from the 35th to the 245th of its 280 completions, as the documents state. The new run `interleaved` is the workload with R beats mixed at random and fails under 95% of two beats a cycle. The sign-off command runs it at seed 208 in the extra bench of the four MOVES = 4 configurations, where the RTL before the mend gave 48.47 GB/s. The `contexts` run now has a move of every slot writing ahead of an older one whose read then fails, followed by a 127-beat span in every context, and a check that a younger move's writes follow an older move's at once. The sign-off command plants a fault that frees only the beats read while an extent is the oldest (`pass_release`), and `contexts` fails on it.

The mend is in the frozen RTL, because every configuration needs it, and every configuration was laid out again from it, the ECO taken again on the new frozen layout. The core reset's synchronizer is now placed by `rst_n` in every configuration, as it already was in the low-power revision. No ECO script, patch or metal change was written for the mend. The layouts of release 1.5 are rebuilt by `make signoff` at commit 654f65d.

Run 60 is the whole sign-off of release 1.6, in the working tree at commit 41ebfe8 and not from a fresh clone: every configuration's layout was built from that commit, the ECO was taken again on the new frozen database, and the whole sign-offs of three of the five configurations ran one after another, each with the project's checks. `rce` gave `SIGNOFF PASS rce: 29 passed` and `rce_eco` `SIGNOFF PASS rce_eco: 30 passed`, and every project check passed on both: setup at SS +70.1 ps in the frozen design and +69.6 ps after the ECO, hold at FF +8.8 and +8.7 ps, the core reset's fall at `req_ready` 0.656 ns, and the frozen netlist starting at 46.33% of the L. The ECO moved or resized 30 of 79,001 instances. Their bench was that of commit 41ebfe8. The `hazard` run's case at the overflow window's upper bound (commit 8a91616) landed after those two sign-offs, so they ran without it, and CI runs it on the frozen design and the ECO (`make ci`). The 900 MHz grade gave `SIGNOFF PASS rce_900: 30 passed` on the bench of commit 02efc2b, with every project check passed: setup at SS +30.1 ps at 1.111 ns, hold at FF +10.2 ps, and the core reset's fall at `req_ready` 0.698 ns, where release 1.5 had 0.986 ns. The low-power revision and the derivative were laid out from commit 41ebfe8 and pass their floorplan checks, but their whole sign-offs were not run in release 1.6 (Open).

At MOVES = 4 the workload now meets the throughput goal in every R order at every seed from 1 to 1000. On the ECO's RTL the lowest figures are 48.71 GB/s with beats mixed at random, 50.63 GB/s with two IDs alternating and 51.05 GB/s with whole bursts (`make throughput-orders`, run 61), on the frozen RTL 49.30, 50.63 and 51.05 GB/s (run 64), and at 1.111 ns in the 900 MHz grade 55.04 against 54.73 (run 63). The margin with beats mixed at random is thin: one seed of the 1000 gives 48.71 GB/s, and every other seed at least 49.0 GB/s. At MOVES = 2, in the derivative and in the RTL of every other configuration, the workload still misses the goal when R beats of several IDs are interleaved: 41.07 GB/s at the lowest with beats mixed at random and 47.88 GB/s with two IDs alternating (run 61), a figure that holds at every seed and with every written acknowledge fixed at 1 to 4 cycles after its completion (run 62), against 48.64 GB/s, and 49.74 GB/s with read bursts returned whole, the order of the sign-off figure. This miss stays in `signoff/pending`. doc/interface.rst gives the lowest figure of each R order, and doc/integration.rst points a chip whose interconnect interleaves reads to the MOVES = 4 block.

**Release 1.6 is not signed off.** The frozen design, the ECO and the 900 MHz grade pass the sign-off command and the project's checks (run 60), and at MOVES = 4 the workload meets the throughput goal in every R order at seeds 1 to 1000. The low-power revision and the derivative have not been signed off on this RTL, and the derivative misses the throughput goal with interleaved reads (`signoff/pending`). The sign-off command's release bars (`--release`) were not run in release 1.6.

The releases before this one are recorded in [runs/releases.rst](runs/releases.rst).

## RTL freeze

The RTL was first frozen at commit a668eca, and its layout of run 7 was signed off.

The RTL is frozen again at commit 8d80ef4. The reason is a failing test: `make throughput-moves2` measured 34.08 GB/s against 48.6 (review case C4, [runs/moves2_limit.rst](runs/moves2_limit.rst)). The rebuilt slot runs the lookup ahead in four lookup contexts, four move contexts a slot with one hazard entry and one AXI ID each, and a staging pool of 128 beats a slot (review findings A1 to A5). The rebuilt RTL passes every bench run in the team's simulator and in Verilator, reaches 49.74 GB/s at MOVES = 2 and 51.04 GB/s at MOVES = 4 ([runs/moves2_rebuilt.rst](runs/moves2_rebuilt.rst)), and synthesizes at MOVES = 2 to 6 ([runs/synthesis_rebuilt.rst](runs/synthesis_rebuilt.rst)). Later RTL changes need a reason from a report, a review finding or a failing test, and each is recorded in runs/. The first is the ECO, which a stress test of processor writes to a move's tail line called for: it stays a patch (`eco/rtl.patch`, with the bench's in `eco/tb.patch`) that make applies to a copy, so that the frozen RTL and its database are rebuilt unchanged. The 900 MHz grade, the low-power revision and the derivative are built from the same patched copy. The second is the core reset's mask of the ready outputs (release 1.5), called for by a failing test of a request offered as `rst_n` falls. It is in the frozen RTL, because every configuration needs it, and every layout was built again from it. The third is the write order of release 1.6, called for by a failing test: the workload with R beats mixed at random fell under the goal at MOVES = 4 (the `interleaved` run at seed 208). It is in the frozen RTL too, and adds about 205 um2 of cells.

The outline is fixed from the second freeze's synthesized cell area (8,787.5 um2) and the macros (18,816.8 um2) at 46% starting utilization of the L's core: a bounding box of 275.832 x 275.940 um (76,113 um2, the locked goal `die_area_um2` at most 76,200) less a notch of 110.322 x 124.200 um, an L of 62,411 um2. The second freeze's netlist started it at 45.97%, and the netlist of release 1.6 starts it at 46.33% (doc/plan.rst, sizes and margins).

## Targets and results

Runs are recorded in [runs/](runs/index.rst), each with the commit it was made from. Every figure below is from run 60, the whole sign-off of release 1.6 in the working tree at commit 41ebfe8 ([runs/write_order.rst](runs/write_order.rst)), unless another run is named. Power figures are the sign-off command's on the workload, and the macros' share of them is an estimate on the typical-only abstract SRAM model.

| target | required | frozen design, run 60 | after the ECO, run 60 | 900 MHz grade, run 60 | low-power revision, run 60 | MOVES = 2 derivative, run 60 |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed | laid out from commit 41ebfe8 (run 60), whole sign-off not run in release 1.6 | laid out from commit 41ebfe8 (run 60), whole sign-off not run in release 1.6 |
| setup, `clk` 1.25 ns (900 MHz grade 1.111 ns) | SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | +70.1 ps (TT +274.7, FF +343.9) | +69.6 ps (TT +274.5, FF +343.3) | +30.1 ps (TT +178.7, FF +241.4) | not run in release 1.6 | not run in release 1.6 |
| hold | SS and FF, 10 ps uncertainty | SS +33.3 ps, FF +8.8 ps | SS +33.3 ps, FF +8.7 ps | SS +29.7 ps, FF +10.2 ps | not run in release 1.6 | not run in release 1.6 |
| `shift` mode, 100 MHz | met | setup +938.5 ps, hold +8.8 ps | setup +938.5 ps, hold +8.7 ps | setup +821.7 ps, hold +10.2 ps | not run in release 1.6 | not run in release 1.6 |
| port budgets | 440, 560, 625, 2500 ps from the mean clock arrival | met; port skew 16.9 ps at SS | met; port skew 16.6 ps at SS | met; port skew 18.2 ps at SS | not run in release 1.6 | not run in release 1.6 |
| clock tree | clock-pin slew at most 60 ps at TT | clk insertion 227.5 to 306.2 ps and skew 36.1 ps at SS, slew 41.5 ps at TT | clk insertion 228.2 to 306.2 ps and skew 36.1 ps at SS, slew 41.5 ps at TT | clk insertion 226.1 to 305.3 ps and skew 39.7 ps at SS, slew 44.0 ps at TT | not run in release 1.6 | not run in release 1.6 |
| cells | about 50,000 (MOVES = 2: at most 85,000) | 62,368 after synthesis, 71,687 placed (MOVES = 4) | 62,234 after synthesis, 71,692 placed | 61,912 after synthesis (8980.4 um2, no more than the ECO's netlist), 71,555 placed | not run in release 1.6 | not run in release 1.6 |
| SRAM macros | 18 (14 at MOVES = 2) | 18 | 18, not moved | 18, at the 800 MHz places and orientations | not run in release 1.6 | not run in release 1.6 |
| starting utilization of the L | 46% (within 0.5) | 46.33% | the same outline | 46.29% | not run in release 1.6 | not run in release 1.6 |
| outline | fixed at the second freeze, `die_area_um2` at most 76,200 (MOVES = 2: its own, at most 52,500) | 76,113 | 76,113; outline, pins, pin order and ports unchanged (`frozen` check) | 76,113; outline, pins, pin order and ports as in the 800 MHz frozen layout (`frozen` check) | not run in release 1.6 | not run in release 1.6 |
| SLVT share | at most 25% of cells | 3.40% routed | 3.42% routed | 4.75% routed | not run in release 1.6 | not run in release 1.6 |
| routing and DRC | no marker, M1 to M7 for signals | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | not run in release 1.6 | not run in release 1.6 |
| LVS | every pin on its net | passed (the kit has no device-level deck) | passed | passed | not run in release 1.6 | not run in release 1.6 |
| static IR drop | within 3% on VDD and VSS | VDD 1.26%, VSS 1.34% at 110.7 mW | VDD 1.26%, VSS 1.34% at 110.7 mW | VDD 1.41%, VSS 1.51% at 124.2 mW (macros at 56.25 mW) | not run in release 1.6 | not run in release 1.6 |
| scan | every chain shifts | 8 chains, 13,747 flops | 8 chains, 13,747 flops | 8 chains, 13,747 flops | not run in release 1.6 | not run in release 1.6 |
| reset | no control output unknown after reset | 10 control outputs known | 10 control outputs known | 10 control outputs known | not run in release 1.6 | not run in release 1.6 |
| reset to the masked outputs | at most 1.0 ns at SS (`req_ready`, `axi_rready`, `axi_bready`, `reg_ack`) | 0.656 ns at `req_ready`, 0.588 at AXI, 0.567 at `reg_ack` | 0.656 ns at `req_ready`, 0.588 at AXI, 0.567 at `reg_ack` | 0.698 ns at `req_ready`, 0.523 at AXI, 0.721 at `reg_ack` | not run in release 1.6 | not run in release 1.6 |
| coverage | 90% of lines and branches | 99.71% and 99.62% | 99.71% and 99.62% (patched bench) | 99.71% and 99.62% (patched bench at 1.111 ns) | not run in release 1.6 | not run in release 1.6 |
| mutants | 85% of all, 70% of control | 93.3% and 90% | 90.0% and 90% | 93.3% and 90% | not run in release 1.6 | not run in release 1.6 |
| planted faults | each caught | 4 of 4 | 1 of 1 | 3 of 3 | not run in release 1.6 | not run in release 1.6 |
| hold buffers |  | 937 (367 on scan inputs) | 937 (367 on scan inputs) | 1,041 (414 on scan inputs) | not run in release 1.6 | not run in release 1.6 |
| logic power `logic_power_mw` | at most 14.0 mW on the workload at 1.25 ns (low-power revision) | 19.34 mW: sequential 9.81, combinational 5.10, clock network 4.43 | 19.35 mW: sequential 9.81, combinational 5.11, clock network 4.43 | 21.66 mW: sequential 11.03, combinational 5.51, clock network 5.11 at 1.111 ns, no goal | not run in release 1.6 | not run in release 1.6 |
| clock gates |  | 55, placed by the RTL | 55 | 55 | not run in release 1.6 | not run in release 1.6 |
| throughput `bench_axi_gbps` | at least 48.64 GB/s (grade: 54.73 GB/s) | 51.05 GB/s | 51.05 GB/s | 57.44 GB/s at 1.111 ns | not run in release 1.6 | not run in release 1.6 |
| throughput at MOVES = 2, every R order | at least 48.64 GB/s (grade: 54.73 GB/s) | not run on the frozen RTL for release 1.6; its slot is that of the ECO's RTL (next column) | 49.72 GB/s at the lowest with R bursts whole; **missed** with R beats interleaved: 41.07 GB/s at the lowest mixed at random and 47.88 GB/s alternating (`make throughput-orders`, seeds 1 to 1000, run 61) | not run at 1.111 ns for release 1.6 | the ECO's RTL, as after the ECO | 49.74 GB/s with R bursts whole; **missed** with R beats interleaved: 41.07 GB/s at the lowest mixed at random and 47.88 GB/s alternating, which holds at every seed and fixed acknowledge delay (runs 61 and 62; `signoff/pending`) |
| throughput at MOVES = 4, every R order | at least 48.64 GB/s (grade: 54.73 GB/s) | met at seeds 1 to 1000: 49.30 GB/s at the lowest mixed at random, 50.63 alternating, 51.05 with R bursts whole (`make throughput-orders ORDERS_RTL=frozen`, run 64) | met at seeds 1 to 1000: 48.71 GB/s at the lowest mixed at random, 50.63 alternating, 51.05 with R bursts whole (`make throughput-orders`, run 61) | met at seeds 1 to 1000 at 1.111 ns: 55.04 GB/s at the lowest mixed at random, 56.96 alternating, 57.44 with R bursts whole (run 63) | the ECO's RTL, as after the ECO | MOVES = 2, the row above |
| ECO | at most 3% of instances moved or resized |  | 30 of 79,001 (0.04%) moved or resized (`make eco-instances`, run 60) | the ECO is in the grade's RTL | the ECO is in the revision's RTL | the ECO is in the derivative's RTL |
| equivalence | netlist equal to its RTL | routed netlist equal to the frozen RTL | routed ECO netlist equal to the patched RTL | final netlist equal to its synthesized netlist and to the patched RTL (sign-off `equiv`, `rtl`); placed netlist to the patched RTL (`make grade-equiv-placed`) | not run in release 1.6 | not run in release 1.6 |

## Using it

The test command, which CI runs:

    make ci

It first builds the inputs that the configurations share (the patched RTL and bench copies, the ECO's design description, the frozen and the ECO's synthesis), then runs the four configurations' parts side by side, each part in order and each tool at its own pinned thread count, then the derivative's floorplan check, which compares its pin order with the delivered placement, and the project's Python tests last:

- the delivered design: the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants`), then on the ECO configuration's lock, design description and bench, on the patched RTL and bench copies (`make eco-function`), synthesis and the layout stages through detailed placement with the placed-design checks (unconstrained endpoints, constraints that match nothing, macro legality and both supplies), the placed netlist proved equal to the RTL, the early sign-off on the placed DEF and the placement held to the floorplan and scan targets (`scripts/check_floorplan.py`);
- the 900 MHz grade: the lock, design description and bench at 1.111 ns (`make grade-function`), its synthesis and placement, the placed netlist proved equal to the patched RTL, the early sign-off on its placed DEF and the floorplan check with the netlist's area bound;
- the low-power revision: its lock and design description (`make lp-description`; its bench is the ECO's, which the first part runs), the workload's activity dump, the gated synthesis and placement, the placed netlist proved equal to the patched RTL with the gates' hints, the early sign-off on its placed DEF, and the floorplan check with the outline's netlist, the area bound and every clock gate's test enable on `scan_en`;
- the MOVES = 2 derivative: its lock, design description and bench at `+moves=2` on its own RTL copy (`make moves2-function`), its synthesis and placement, the placed netlist proved equal to its RTL copy, the early sign-off on its placed DEF, and the floorplan check with its own outline, its macro counts and its pins in the delivered order along each edge (`make moves2-check-floorplan`).

`.ci/run` from a fresh clone with an empty home folder passed in 14 minutes 49 seconds at commit 8ac056e with the machine otherwise idle, and in 21 minutes 53 seconds at commit 78cfd94 beside the ECO's whole sign-off and the throughput runs of release 1.6. The bench that it runs with coverage and mutants grew with the write-pass and write-follow cases and the interleaved run. Nothing of the configurations' CI parts was left out.

The whole sign-off of the five configurations, from a clean checkout or after `make clean`:

    make signoff

It builds the frozen design's layout to GDS, runs `signoff run signoff/rce.toml` whole and the project's checks of what the command does not measure: the floorplan and utilization of the L, the SLVT share, skew and insertion delay of each clock at each corner and mode (`make clock-report`), the fall of each reset at the outputs that it masks (`make reset-path`), the scan shift through every chain (`make scan-shift`) and the four-state reset check (`make reset-xcheck`). It then makes the ECO on that layout (`make eco`: the patched RTL copy, its guided synthesis, the edit plan with every cone pairing proved, the ECO's layout session, GDS, the instance count against 3% and that count seen to fail on bad inputs, timing before and after, equivalence with the patched RTL), runs `signoff run signoff/rce_eco.toml` whole and the same project checks on the ECO layout. Then it builds the 900 MHz grade (`make grade-gds`: its guided synthesis of the patched RTL at 1.111 ns and the layout stages with the grade's constraints and settings), runs `signoff run signoff/rce_900.toml` whole and the project's checks on the grade's layout, the macro places against the 800 MHz layout among them (`make grade-signoff-whole`). Last it builds the low-power revision (`make lp-gds`: the workload's activity dump, the gated synthesis of the patched RTL and the layout stages with the revision's settings), runs `signoff run signoff/rce_lp.toml` whole and the same checks on its layout (`make lp-signoff-whole`). Last it builds the MOVES = 2 derivative (`make moves2-gds`: its RTL copy, its synthesis and the layout stages with its settings in its own outline), runs `signoff run signoff/rce_moves2.toml` whole and the same checks on its layout, the pin order against the delivered placement among them (`make moves2-signoff-whole`). Each check runs even after another has failed, and the target fails if any configuration fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` for all five. Run 48 took 196 minutes on 8 cores, part of them beside other jobs. In release 1.6 the frozen design's whole sign-off alone took 61 minutes (run 60), most of it in the mutants.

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

One target is missed, and it stands in `signoff/pending` ([runs/write_order.rst](runs/write_order.rst)):

- At MOVES = 2 the workload misses the throughput goal of 48.64 GB/s when R beats of several IDs are interleaved, in the derivative and in the RTL of every other configuration: 41.07 GB/s at the lowest with beats mixed at random and 47.88 GB/s with two IDs alternating over seeds 1 to 1000 (run 61), which holds at every seed and with every written acknowledge fixed at 1 to 4 cycles after its completion (run 62). With whole read bursts it reaches 49.74 GB/s. Its 8 move contexts are busy in about 97% of the cycles, so each span read that interleaving keeps open costs throughput, and the write pass that mends MOVES = 4 does not lift it. A chip that interleaves reads takes the MOVES = 4 block.

Two configurations are not signed off in release 1.6. The low-power revision `rce_lp` and the derivative `rce_moves2` were laid out from commit 41ebfe8 (run 60), and their floorplan checks pass (the revision's netlist at 45.60%, 46.33% on the netlist that fixed the outline, and the derivative at 46.13% of its own L), with setup at SS +47.6 and +29.7 ps and hold at FF +13.2 and +14.0 ps in the router's timer. Their whole sign-offs (`make lp-signoff-whole`, `make moves2-signoff-whole`) were not run, because the three before them took about 60 minutes each, so their sign-off figures, the revision's logic power among them, are still those of release 1.5 on the RTL before the write pass ([runs/releases.rst](runs/releases.rst)).

These limits of the checks and the tests stay:

- The fall of `rst_n` reaches `req_ready`, `axi_rready` and `axi_bready`, and that of `reg_rst_n` reaches `reg_ack`, through the clear pin of the reset synchronizer, an arc that the sign-off command does not time. `make reset-path` times it with the router's timer on sign-off's parasitics at SS and holds it to 1.0 ns, and the testbench checks the outputs at zero delay.
- Mutant survivors of the derivative, whose mutants release 1.6 did not run again: three of its draws in run 48 ([runs/core_reset.rst](runs/core_reset.rst)), the inverted clock pin of one staging macro (`rce_sram_64x256.sv:10`), a write-done flag held at 1 in its bind branch (`rce_slot.sv:243`, now line 252, the same line as the delivered survivor) and the register handshake's status reload (`rce_regs.sv:269`, as delivered, a break of the status crossing that zero-delay simulation cannot show, below). The testbench was opened for the core reset's test alone, so no sharper test was added.
- The gate-level testbenches, which are locked, connect 5-bit AXI IDs by name, so the derivative's scan and reset checks run its routed netlist under a top with those ports (`tests/cases/moves2/rce_gate_top.sv`). Bit 4 of its AR and AW IDs reads as 0 there, and the reset check covers the derivative's own 4 bits.
- Mutant survivors of the frozen design's draw in run 60: four of 30. `rce_slot.sv:252` (a write-done flag held at 1, line 243 before release 1.6) is made redundant by the wait for the vector write's B response under AXI4, which rests on simulation, because a formal comparison did not finish. `rce_regs.sv:269` (the register handshake's status reload without its acknowledge term) makes the core reload the held status word on every `clk` edge until it sees the request fall, while the register side captures that word on the `reg_clk` edge where the acknowledge arrives. On silicon a read can then return a counter torn between two values (0x0000FFFF stepping to 0x00010000 read as 0x0001FFFF or 0) or a STATUS word mixed from two cycles, with a flop that may go metastable. The mutant breaks the held-data crossing that the specification states (Plateau-RCE specification, Clocks, resets and modes), and zero-delay simulation cannot show it. `rce_slot.sv:550` (the slot's `ready_any` held at 1) and `rce_slot.sv:549` (the bound of the write-request scan held open) cannot change a port by the reasoning in doc/plan.rst (Verification), which rests on that reasoning and on bench runs with the first planted. A fifth, the scan's read-phase term held at 1, survived the first draw of the write pass (run 59) and is now caught by the `contexts` run's check that a younger move's writes follow an older move's at once. The ECO's draw in run 60 also left `rce_hazard.sv:121` of the patched copy alive (bit 2 of the write port's block stuck at 0 in its compare with the upper bound of the overflow window taken in its cycle). The `hazard` run now looks up the last block of that window and the block past it in the cycle it is taken, and fails with the mutant planted by hand (commit 8a91616), but the sign-off command's mutants were not run again on the ECO with it.
- The router marks each of the 118 pins on the notch's edges twice against its own blockage of the notch (236 markers, counted apart by the routing stages). The GDS holds no such shape, and the sign-off command's routing and DRC checks find none (runs/second_outline.rst, doc/integration.rst).
- The abstract LEF cannot mark the notch as free for another block: the kit's technology LEF has no OVERLAP layer, so the L is given by `rce.def` and the GDS (doc/integration.rst).
- DRC is judged on the windows that the sign-off command draws, 157 of 784 in each draw. The layouts of release 1.6 were judged in the default draw (seed 1) only, and no draw covers the pins on the notch's edges. The kit has no antenna rules or device-level LVS deck.
- The hold slack at FF is +10.2 ps in the 900 MHz grade and +8.7 ps in the 800 MHz block after the ECO (run 60; +8.3 and +8.4 ps at an R data input to its capture register at the south edge in run 48). Both margins are small, and the block's views carry its own timing only, so the chip's flat timing of either block at FF must be read at the R data inputs, where hold buffers at the top would mend a miss ([runs/grade_900.rst](runs/grade_900.rst)).
- In release 1.5's layouts, which release 1.6 has not signed off again, the low-power revision needs 1,486 hold buffers against the delivered 873 (run 49 against run 48), 502 of them on macro inputs, mostly the staging macros' write data. Its synthesis builds the path from the R write queue and the R capture registers into a staging macro's `wd_in` in two gates where the delivered netlist has three, while the macro holds its inputs 50 ps after a clock that arrives 20 to 25 ps after those registers at FF. Hanging the macros one buffer higher up the tree and a tighter skew limit for the tree both added hold buffers (run 36), so the cause stands ([runs/low_power.rst](runs/low_power.rst)). The buffers' power is in the revision's 13.24 mW.
- In the low-power revision of release 1.5 the registers of `clk` spread 61.8 ps at SS (42.6 ps in the delivered block), and the worst slew on an inner pin of its tree is 75.4 ps at TT, on a trunk net of the tree builder's own (65.0 ps delivered, 68.5 ps in the 900 MHz grade; runs 48 and 49). The clock-pin slew at the registers, which the specification limits, is 48.7 ps.
- Gate-level checks are zero-delay; the reset check runs one scenario; the scan check shifts only.
- The bench's ID nets are 8 bits wide and take the design's width at the port (Verilator warns at those connections). MOVES = 6 is run in Verilator only by `make contexts-moves6` (the contexts run), outside CI and sign-off.
- The simulator's Verilator front end reported a possible race at the bench's core driver, without naming the reader, on the bench of commit 52b5d38 (its message is in tools/README.rst). The driver is now at `tb/rce_tb.sv:1888`, and the note was not looked for again on the mended bench. The results no longer depend on the order of the blocks of one edge: all 12 runs give the same counts in both simulators at 1.25, 1.111 and 1.0 ns, and the same as a copy of the bench whose driver runs last ([runs/bench_clocks.rst](runs/bench_clocks.rst)). With the write-pass case added (commit b6f3f28, on the RTL with the order queue of 8), the twelve runs printed the same lines in both simulators on the frozen RTL and on the ECO's copy at 1.25 ns. The delivered bench and RTL were run in Verilator only by the sign-off command, which passes them but compares no lines.
