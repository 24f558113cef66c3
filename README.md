# Plateau-RCE

Plateau-RCE is the compressed-line relocation engine of a server memory compression controller. When a recompressed line of a packed 4 KB page grows, the engine reads the rest of the page over a 256-bit AXI4 master, shifts it in a 32-byte funnel shifter, writes it back (spilling into the page's overflow chunk), rewrites the page's size vector, and blocks the processor's accesses to the moving span through two hazard lookup ports. It is one flat ASAP7 block, `rce`, at 800 MHz, with 18 SRAM macros and four moves in flight (MOVES = 4).

![placed layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py`, is the placed design of run 7: staging macros in two rows of four in the south band, vector and tag macros in the west arm, and the compressor's notch at the north-east. [doc/routed.png](doc/routed.png) shows its routing on M2 to M7, drawn from the GDS by `scripts/gds_picture.py`.

The design was signed off at the first RTL freeze (run 7, `SIGNOFF PASS`), but that design reached only 34.08 GB/s at MOVES = 2, where the requirements ask for the same throughput as at MOVES = 4. The slot was rebuilt for it and the RTL frozen again. The rebuilt design is being taken through closure in the same outline, and the figures below are still those of the first freeze until its own sign-off is recorded.

## RTL freeze

The RTL was first frozen at commit a668eca, and its layout of run 7 was signed off.

The RTL is frozen again at commit 8d80ef4. The reason is a failing test: `make throughput-moves2` measured 34.08 GB/s against 48.6 (review case C4, [runs/moves2_limit.rst](runs/moves2_limit.rst)). The rebuilt slot runs the lookup ahead in four lookup contexts, four move contexts a slot with one hazard entry and one AXI ID each, and a staging pool of 128 beats a slot (review findings A1 to A5). The rebuilt RTL passes every bench run in the team's simulator and in Verilator, reaches 49.74 GB/s at MOVES = 2 and 51.04 GB/s at MOVES = 4 ([runs/moves2_rebuilt.rst](runs/moves2_rebuilt.rst)), and synthesizes at MOVES = 2 to 6 ([runs/synthesis_rebuilt.rst](runs/synthesis_rebuilt.rst)). Later RTL changes need a reason from a report, a review finding or a failing test, and each is recorded in runs/.

The outline stays as fixed at the first freeze from the synthesized cell area (5,744 um2) and the macros (18,817 um2) at 46% starting utilization of the L's core: a bounding box of 260.442 x 260.550 um (67,858 um2, the locked goal `die_area_um2` at most 67,860) less a notch of 104.166 x 117.180 um, an L of 55,652 um2. The rebuilt netlist (8,788 um2 of cells) starts at 51.67% of it, which stands open in `signoff/pending`.

## Targets and results

Runs are recorded in [runs/](runs/index.rst), each with the commit it was made from. The figures are those of run 7 unless another run is named.

| target | required | measured | source |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | run 10, `make signoff` (run 7: 28, before faults and record) |
| setup, `clk` 1.25 ns | SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | +156.7 ps (TT +311.9, FF +369.4) | sign-off slack check |
| hold | SS and FF, 10 ps uncertainty | SS +30.7 ps, FF +9.8 ps | sign-off slack check |
| `shift` mode, 100 MHz | met | setup +949.4 ps, hold +9.8 ps | sign-off slack check |
| port budgets | 440, 560, 625, 2500 ps from the mean clock arrival | met within the setup and hold figures; port skew 14.2 ps | sign-off slack and clocks checks |
| clock tree | signoff's clocks check, clock-pin slew at most 60 ps at TT | latency 253 ps, skew 30.5 ps, register clock-pin slew 40.3 ps at TT | sign-off clocks check, `make clock-report` |
| cells | about 50,000 | 38,664 after synthesis, 47,880 placed (MOVES = 4) | runs 2 and 7 |
| SRAM macros | 18 | 18 | run 2 |
| starting utilization of the L | 46% | 45.98% | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 2.1% after synthesis, 3.0% routed | run 2, `make slvt-share` |
| routing and DRC | no marker, M1 to M7 for signals | 0 router markers, 0 DRC violations in four draws of 146 windows each | sign-off routing and drc checks, runs 7 and 9 |
| LVS | every pin on its net | passed (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off lvs check |
| static IR drop | within 3% on VDD and VSS at the workload's power | VDD 1.28%, VSS 2.03% at 105.5 mW | sign-off ir and power checks |
| scan | every chain shifts | 8 chains, 9,488 flops, all lengths and parities right | `make scan-shift` |
| reset | no control output unknown after reset | 10 control outputs known from release on | `make reset-xcheck` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| mutants | 85% of all, 70% of control | 96.7% and 95% (2 survivors, see below) | sign-off mutants check |
| planted faults | each caught | 3 of 3: no HZ_DRAIN wait (bench), a broken scan link (`make scan-shift`), an output without reset (`make reset-xcheck`) | sign-off faults check, run 10 |
| throughput `bench_axi_gbps` | at least 48.6 GB/s | 49.73 GB/s | sign-off bench check, `test=workload` |
| throughput at MOVES = 2 | holds | 34.08 GB/s | `make throughput-moves2` |
| ECO | at most 3% of instances | not started | |

## Using it

The test command, which CI runs:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout stages through detailed placement with the placed-design checks (unconstrained endpoints, constraints that match nothing, macro legality and both supplies), proves the placed netlist equal to the RTL, runs the early sign-off on the placed DEF, holds the placement to the floorplan and scan targets (`scripts/check_floorplan.py`), and runs the project's Python tests.

The whole sign-off, from a clean checkout or after `make clean`:

    make signoff

It builds the layout to GDS, runs `signoff run signoff/rce.toml` whole (about 22 minutes on 8 cores and 10 GB), and then the project's checks of what the command does not measure: the floorplan and utilization of the L, the SLVT share, skew and insertion delay of each clock at each corner and mode (`make clock-report`), the scan shift through every chain (`make scan-shift`) and the four-state reset check (`make reset-xcheck`). It fails if any of them fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/`), `make slvt-share`, `make throughput-moves2`, `make scan-shift-broken` and `make reset-xcheck-broken` (each check on a netlist with one planted fault, where it must fail), and `make model` (the protocol models), all outside CI.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with the ASAP7 platform in `$FLOW_HOME`, KLayout's Python module for the pictures, Python 3 with pytest, Tcl, and rumur for the models. The team's synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, margins and the protocol models
- [doc/interface.rst](doc/interface.rst): ports, registers and every ordering outcome
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review table

## Open

Every miss stands in `signoff/pending` with its figure.

- MOVES = 2 does not reach the required throughput (34.08 GB/s against 48.6, review case C4). A move holds its context for at least 146 cycles, and 95% of the read channel with four moves in flight needs 137 or fewer, so the plan's two moves a slot and 4 x MOVES hazard entries cannot meet it ([runs/moves2_limit.rst](runs/moves2_limit.rst), `make phases-moves2`).
- Two mutants survive. One changes the round-robin order of the vector lookup, the other reloads the status word of the register handshake until the request falls. Both change only what the interface leaves free (see the verification section of the specification).
- Hold at FF has 9.8 ps of margin, bought with 2,453 hold buffers, most of them on scan links.
- DRC was judged on four draws of 146 windows that the sign-off command made (seeds 1 to 4), not on the whole die, and the kit has no antenna rules or device-level LVS deck.
- The protocol model shows that the frozen release rule loses a processor write to the tail line of a move. This is the defect that the planned ECO removes, so `make model` fails for the frozen design. The ECO is not started.
