# Plateau-RCE

Plateau-RCE is the compressed-line relocation engine of a server memory compression controller. When a recompressed line of a packed 4 KB page grows, the engine reads the rest of the page over a 256-bit AXI4 master, shifts it in a 32-byte funnel shifter, writes it back (spilling into the page's overflow chunk), rewrites the page's size vector, and blocks the processor's accesses to the moving span through two hazard lookup ports. It is one flat ASAP7 block, `rce`, at 800 MHz, with 18 SRAM macros and four moves in flight (MOVES = 4).

![placed layout](doc/layout.png)

The picture is the placed design of run 3 (staging macros in the south band, vector and tag macros in the west arm, compressor notch at the north-east).

The design is **not signed off**. It is synthesized, placed, routed and merged to GDS, and the testbench passes, but no whole sign-off run has been made, so power, IR, gate-level simulation, coverage, DRC and LVS are not yet judged (see below).

## Targets and results

Runs are recorded in [runs/](runs/index.rst), each with the commit it was made from.

| target | required | measured | source |
|---|---|---|---|
| setup, `clk` 1.25 ns | SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | +95.9 ps (TT +263.1, FF +333.8) | run 5, sign-off slack check |
| hold | SS and FF, 10 ps uncertainty | SS +17.7 ps, FF +3.7 ps | run 5 |
| `shift` mode, 100 MHz | met | setup +957.1 ps, hold +3.7 ps | run 5 |
| port budgets | 440, 560, 625, 2500 ps from the mean clock arrival | met within the setup and hold figures; port skew 19.1 ps | run 5 |
| clock tree | signoff's clocks check | latency 239 ps, skew 37.5 ps, pin slew 40.9 ps at TT | run 5 |
| cells | about 50,000 | 38,664 after synthesis, 46,647 placed (MOVES = 4) | runs 2 and 4 |
| SRAM macros | 18 | 18 | run 2 |
| starting utilization of the L | 46% | 45.98% | run 3, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 2.1% after synthesis, 3.3% routed | run 2, `make slvt-share` |
| routing | no marker, M1 to M7 for signals | 0 markers (2 at one pin in run 4) | run 5 |
| static IR drop | within 3% on VDD and VSS | not judged; own vectorless estimate 1.61% and 1.67% | run 4 |
| throughput `bench_axi_gbps` | at least 48.6 GB/s | 49.73 GB/s | sign-off bench check, `test=workload` |
| throughput at MOVES = 2 | holds | 34.08 GB/s | `make throughput-moves2` |
| ECO | at most 3% of instances | not started | |

## Using it

The test command, which CI runs:

    make ci

It runs the sign-off command on the lock, the design description and the testbench (`signoff run signoff/rce.toml --only lock,design,bench,mutants`), synthesis and the layout stages through detailed placement with the placed-design checks (unconstrained endpoints, constraints that match nothing, macro legality and both supplies), proves the placed netlist equal to the RTL, runs the early sign-off on the placed DEF, holds the placement to the floorplan and scan targets (`scripts/check_floorplan.py`), and runs the project's Python tests.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/`), `make clock-report`, `make slvt-share`, `make throughput-moves2`, and `make model` (the protocol models), all outside CI.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with the ASAP7 platform in `$FLOW_HOME`, KLayout's Python module for the picture, Python 3 with pytest, Tcl, and rumur for the models. The team's synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, margins and the protocol models
- [doc/interface.rst](doc/interface.rst): ports, registers and every ordering outcome
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review table

## Open

Every miss stands in `signoff/pending` with its figure.

- The testbench's 11 runs pass in Verilator and in the team's simulator. Mutants run in CI (6 survivors within the bars); coverage, gate-level simulation, power and IR wait for the whole sign-off run.
- MOVES = 2 does not reach the required throughput (review case C4).
- No whole sign-off run, DRC, LVS, RTL freeze or ECO yet.
- The protocol model shows that the frozen release rule loses a processor write to the tail line of a move; this is the defect that the planned ECO removes, so `make model` fails for the frozen design.
