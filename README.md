# Plateau-RCE

Plateau-RCE is the compressed-line relocation engine of a server memory compression controller. When a recompressed line of a packed 4 KB page grows, the engine reads the rest of the page over a 256-bit AXI4 master, shifts it in a 32-byte funnel shifter, writes it back (spilling into the page's overflow chunk), rewrites the page's size vector, and blocks the processor's accesses to the moving span through two hazard lookup ports. It is one flat ASAP7 block, `rce`, at 800 MHz, with 18 SRAM macros and four moves in flight (MOVES = 4).

![placed layout](doc/layout.png)

The picture, drawn by `scripts/layout_picture.py`, is the placed design of run 16 with its units in colours: staging macros in two rows of four in the south band with each slot's pool logic in its channel, vector and tag macros in the north of the west arm, the hazard table against the west edge, the move contexts of all slots in the west arm, and the compressor's notch at the north-east.

The rebuilt design is **signed off**: run 16 gave `SIGNOFF PASS` (29 checks) for the whole `signoff run signoff/rce.toml`, and the project's checks passed beside it (`make signoff SIGNOFF_ARGS=--record` at commit a64923d, [runs/rebuilt_signoff.rst](runs/rebuilt_signoff.rst), `runs/signoff.csv`). The starting utilization stays open (below). The ECO is not signed off, so release 1.0 is not signed off.

## RTL freeze

The RTL was first frozen at commit a668eca, and its layout of run 7 was signed off.

The RTL is frozen again at commit 8d80ef4. The reason is a failing test: `make throughput-moves2` measured 34.08 GB/s against 48.6 (review case C4, [runs/moves2_limit.rst](runs/moves2_limit.rst)). The rebuilt slot runs the lookup ahead in four lookup contexts, four move contexts a slot with one hazard entry and one AXI ID each, and a staging pool of 128 beats a slot (review findings A1 to A5). The rebuilt RTL passes every bench run in the team's simulator and in Verilator, reaches 49.74 GB/s at MOVES = 2 and 51.04 GB/s at MOVES = 4 ([runs/moves2_rebuilt.rst](runs/moves2_rebuilt.rst)), and synthesizes at MOVES = 2 to 6 ([runs/synthesis_rebuilt.rst](runs/synthesis_rebuilt.rst)). Later RTL changes need a reason from a report, a review finding or a failing test, and each is recorded in runs/.

The outline stays as fixed at the first freeze from the synthesized cell area (5,744 um2) and the macros (18,817 um2) at 46% starting utilization of the L's core: a bounding box of 260.442 x 260.550 um (67,858 um2, the locked goal `die_area_um2` at most 67,860) less a notch of 104.166 x 117.180 um, an L of 55,652 um2. The rebuilt netlist (8,788 um2 of cells) starts at 51.67% of it, which stands open in `signoff/pending`.

## Targets and results

Runs are recorded in [runs/](runs/index.rst), each with the commit it was made from. The figures are those of run 16 unless another run is named. The ECO's column is empty because its sign-off has not run on the signed-off database.

| target | required | rebuilt design, run 16 | after the ECO |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | not run |
| setup, `clk` 1.25 ns | SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty | +42.2 ps (TT +260.7, FF +336.0) | not run |
| hold | SS and FF, 10 ps uncertainty | SS +28.5 ps, FF +7.5 ps | not run |
| `shift` mode, 100 MHz | met | setup +960.5 ps, hold +7.5 ps | not run |
| port budgets | 440, 560, 625, 2500 ps from the mean clock arrival | met; port skew 15.8 ps at SS | not run |
| clock tree | clock-pin slew at most 60 ps at TT | clk insertion 212 to 290 ps and skew 36.8 ps at SS, slew 45.8 ps at TT | not run |
| cells | about 50,000 | 60,574 after synthesis, 70,091 placed (MOVES = 4) | |
| SRAM macros | 18 | 18 | |
| starting utilization of the L | 46% | 51.67% in the outline fixed at the first freeze (open) | |
| outline | fixed at the first freeze, `die_area_um2` at most 67,860 | 67,858 | |
| SLVT share | at most 25% of cells | 4.0% routed | |
| routing and DRC | no marker, M1 to M7 for signals | 0 routing violations, 0 DRC violations in the windows drawn (seed 1) | not run |
| LVS | every pin on its net | passed (the kit has no device-level deck) | not run |
| static IR drop | within 3% on VDD and VSS | VDD 1.29%, VSS 2.03% at 110.8 mW | not run |
| scan | every chain shifts | 8 chains, 13,569 flops | not run |
| reset | no control output unknown after reset | 10 control outputs known | not run |
| coverage | 90% of lines and branches | 99.7% and 99.6% | |
| mutants | 85% of all, 70% of control | 93.3% and 95% | |
| planted faults | each caught | 3 of 3 | |
| hold buffers | | 866 (267 on scan inputs), against 2,453 in run 7 | |
| throughput `bench_axi_gbps` | at least 48.6 GB/s | 51.05 GB/s | not run |
| throughput at MOVES = 2 | at least 48.6 GB/s | 49.74 GB/s (`make throughput-moves2`, run 13) | not run |
| ECO | at most 3% of instances moved or resized | | 0.06% on a trial database, not the signed-off one |

## Using it

The test command, which CI runs:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants (`signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout stages through detailed placement with the placed-design checks (unconstrained endpoints, constraints that match nothing, macro legality and both supplies), proves the placed netlist equal to the RTL, runs the early sign-off on the placed DEF, holds the placement to the floorplan and scan targets (`scripts/check_floorplan.py`), and runs the project's Python tests.

The whole sign-off, from a clean checkout or after `make clean`:

    make signoff

It builds the layout to GDS, runs `signoff run signoff/rce.toml` whole (35 minutes on 8 cores in run 16), and then the project's checks of what the command does not measure: the floorplan and utilization of the L, the SLVT share, skew and insertion delay of each clock at each corner and mode (`make clock-report`), the scan shift through every chain (`make scan-shift`) and the four-state reset check (`make reset-xcheck`). It fails if any of them fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/views/`), `make slvt-share`, `make throughput-moves2`, `make scan-shift-broken` and `make reset-xcheck-broken` (each check on a netlist with one planted fault, where it must fail), and `make model` (the protocol models), all outside CI.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with the ASAP7 platform in `$FLOW_HOME`, KLayout's Python module for the pictures, Python 3 with pytest, Tcl, and rumur for the models. The team's synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, margins and the protocol models
- [doc/interface.rst](doc/interface.rst): ports, registers and every ordering outcome
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review table

## Open

Every miss of a target stands in `signoff/pending` with its figure.

- Starting utilization: 51.67% of the L against 46%. The outline is locked from the first freeze, and the slot rebuilt for the throughput at MOVES = 2 added about 53% cell area.
- The ECO (`make eco`, `signoff/rce_eco.toml`, `eco/rtl.patch`) ran end to end on a trial layout of the same RTL, with every cone pairing proved, equivalence and timing passing and 0.06% of cells moved or resized. It has not run on run 16's database, its bench patch and stress test are not in, and its sign-off has not run. Release 1.0 is therefore not signed off, and `make eco-views` is not written yet.
- With R beats interleaved at random across IDs, MOVES = 2 reaches 44.17 GB/s (the stated workload does not interleave; [runs/moves2_rebuilt.rst](runs/moves2_rebuilt.rst)).
- Mutant survivors: a read-burst end compare in the slot, a reset value of a write flag, and the register handshake's status reload (the last changes only what the interface leaves free).
- DRC is judged on the windows that the sign-off command draws, and the kit has no antenna rules or device-level LVS deck.
- Gate-level checks are zero-delay; the reset check runs one scenario; the scan check shifts only.
