The second outline
==================

Release 1.0 started at 51.67% of the L, because the outline was kept from the first freeze while the second freeze (commit 8d80ef4) has 53% more cell area. These runs derive the outline again from the second freeze at 46%, close the frozen design in it, take the ECO again and sign both off. The frozen RTL, the netlist and the ECO's patches are unchanged. The bench changed once, for the first item below, without changing any MOVES = 4 run.

MOVES = 6 in Verilator
----------------------

At MOVES = 6 the bench's ``contexts`` run stopped in its pool and setbusy parts with Verilator's ``Active region did not converge``, while the four-state simulator ran it through. A build with Verilator's debug output named the trigger that was still active:

::

    'act' region trigger index 204 is active: @( (rce_tb.service_completed == rce_tb.service_requested))
    %Error-DIDNOTCONVERGE: tb/rce_tb.sv:3: Active region did not converge after '--converge-limit' of 100 tries

The cause lies in the bench. Its tasks hand each request, fetch and post to one service process and wait for its answer, all in zero time, and every such call takes two active iterations. ``test_pool`` and ``test_set_busy`` set up 4 x MOVES pages and their grows in one time step, which at MOVES = 6 passes the 50th call, while MOVES = 4 stays below it. Verilator's ``--report-unoptflat`` found no combinational loop in the design at MOVES = 6. The service task now yields to the inactive region after every 16 calls in one time step (commit 79969db), which leaves simulated time unchanged.

At MOVES = 6, on a copy of the tree with the top's default and ``+moves=6``, the sign-off command's bench check failed with the old bench (15 of 16 runs, ``contexts``) and passed with the new one (16 of 16, 51.11 GB/s on the workload). At MOVES = 4 every one of the 12 runs ended with the same cycle, completion and beat counts as before, and the four-state simulator ran the contexts run identically before and after at MOVES = 4 and 6. ``make contexts-moves6`` now builds that run in Verilator from a copy of the top at MOVES = 6, outside CI: on a copy of the tree with the old bench it stopped with ``%Error-DIDNOTCONVERGE`` at the start of the pool part, and on the current bench it ends with ``BENCH PASS`` after 49,892 cycles (20 s). No RTL changed, so the MOVES = 4 netlist and its 8,787.5 um2 of cells stand, and the outline below uses them.

Outline
-------

The plan's sizes and margins derive the outline: 27,604.3 um2 of cells and macros at 46% need a core L of 60,009 um2, a square box of 275.80 um, taken up to the site and row grid as 275.832 x 275.940 um with a notch of 110.322 x 124.200 um. The floorplan stage printed:

::

    outline: W 275.832 um, H 275.940 um, notch 110.322 x 124.200 um, L area 62411.1 um2
    core: L area 60046.1 um2, cells 8787.5 um2, macros 18816.8 um2, starting utilization 45.97% (specified 46.0%)

``make check-floorplan`` passes utilization with the pending row removed (``starting 45.97% ... placed 48.55% with taps and repairs``). Macro rows, channels, pin spans and the power grid follow the new edges through their queries, and ``scripts/power_bumps.py`` wrote the feed points of both configurations again on the new grid (40 VDD and 30 VSS bumps, 116 and 90 points).

Run 20: the first layout in the new outline
-------------------------------------------

Run 20, commit f382588: ``make route`` and ``make gds`` from synthesis, then the whole ``signoff run signoff/rce.toml``. Synthesis gave the frozen netlist again (60,574 cells). 29 checks passed and one failed, the record, because ``runs/signoff.csv`` still held release 1.0's outline and slack (``die_area_um2: 76113, recorded as 67858``). Setup at SS rose from +42.2 to +81.1 ps, and hold at FF fell from +7.5 to +2.2 ps:

::

    hold/func/FF  0.002236 ns, axi_rdata[6] to u_axi.r_data[6]$_DFF_P_/D
    goals die_area_um2  76113 (at most 76200)

The larger outline moved the macros with the edges. The staging rows stand below the notch's south edge, which rose from 143.37 to 151.74 um, so the band between the lower row and the south edge grew from 28.1 to 36.7 um, and the vector rows follow the notch's west edge from 156.28 to 165.51 um. The router's timer at SS (with the flow's extraction, on the routed databases of run 18 and run 20) gives, for the worst path of each class:

==================================================  ============  ============
path class, setup slack at SS (ps)                  run 18        run 20
==================================================  ============  ============
staging macros to the shifter's registers           +368.0        +471.5
W data registers to ``axi_wdata`` (south edge)      +211.2        +169.3
``axi_rdata`` to the R capture registers            +334.9        +352.3
vector macros to the way-select registers           +546.5        +602.9
tag macros to the overflow frame registers          +255.6        +241.4
``req_data`` (notch pins) to the intake registers   +551.1        +543.6
worst path into the offset generator                +41.4         +79.5
worst path of the design                            +27.4         +67.7
==================================================  ============  ============

The 256-bit path still runs from the staging macros straight down to the south edge and never turns the inner corner. The wider band gives the shifter room (+104 ps), while the W data registers now stand farther from the pins, which the wider edge also spreads, and the last stage to the edge lost 42 ps. In the west arm the vector macros gained 56 ps to the way select, and the request pins and tag macros lost 8 and 14 ps, as the arm is 9 um wider. The offset generator, between the vector rows and the inner corner, gained 38 ps. In sign-off the worst setup path moved from the AW pointer in the AXI unit (run 18, +42.2 ps) to a slot's promised count feeding intake's clear (run 20, +81.1 ps).

The global routes over-use the adjusted capacity on 123 gcell edges by 126 tracks after repair (run 18: 79 edges, 79 tracks), all with free tracks left, so the overflow is 0. They lie in the 5 um gap between the two staging rows, at x 140 to 160 um, where the shifter's wires cross from the slot channel. Detailed routing ended with only the notch markers below, and the wire grew from 867,621 to 882,878 um (1.8%).

Run 21: the ECO on the new layout
---------------------------------

Run 21, commit f382588: ``make eco`` in a clone, on the frozen layout built there again from the same commit (the flow's timing equal to run 20's at every stage). It tried the ECO's scripts in the new outline before the hold margins changed. The plan compared 30,586 endpoints, of which 47 changed, and all 13,255 proofs held. It used 41 spares, placed 122 new gates and removed 163, and counted 22 instances moved or resized (0.03% of 77,850) against 3%. The router ended with the same 236 notch markers, and the routed ECO netlist was proved equivalent to the patched RTL. The worst slack through an ECO instance was +91.8 ps of setup at SS and +55.8 ps of hold at FF. Its sign-off command was not run, and run 23 repeats every step from a clean checkout.

Run 22: hold margins
--------------------

Hold at FF had dropped to +2.2 ps at the R capture registers, which the flow's timer had put at +9.0 ps. ``scripts/hold_margin.py`` on run 20 compared each stage's hold slack with sign-off's endpoint by endpoint:

::

    stage global_route: ... margin: 99% of near ends 12.02 + 1 ps, rounded up: 14 ps
    stage detail_route: ... worst end u_axi.r_data[246]$_DFF_P_/D ... margin: worst 10.61 + 1 ps, rounded up: 12 ps
    hold margin: cts 10 ps, global_route 14 ps, detail_route 12 ps

The R capture registers stand at the south edge, and their clock arrives about 30 ps after the mean arrival from which the input budgets count, so the port-to-register hold depends on the extraction of both the data and the clock wires. The global route's margin was raised from 8 to 14 ps and the routed stage's from 8 to 12 ps, and the tree's 13 ps stayed (commit 023249d). Rerouted from the tree, the router's worst hold at FF became +12.3 ps, with 1,021 hold buffers (955 in run 20), and the sign-off command's slack, clocks and electrical checks gave hold at FF +6.7 ps (``axi_rdata[252]`` to ``u_axi.r_data[252]``) and at SS +32.2 ps, with setup at SS +83.5 ps. All three checks passed, and the routed DEF is the one that run 23 built again from a clean checkout.

Router markers
--------------

Every layout since run 14 ends with 236 router markers, and the first layout in the new outline too. The router's report names the second object of each, and in every case it is an unnamed obstruction that touches a pin on the notch's edges, at the notch's west side (x = 165.510 um, M4) or its south side (y = 151.740 um, M5):

::

    violation type: Lef58SpacingEndOfLine
            srcs: net:req_valid obstruction:
            bbox = (165.5100, 154.2320) - (165.5100, 154.3360) on Layer M4
    violation type: Short
            srcs: net:req_valid obstruction:
            bbox = (165.5090, 154.2720) - (165.5110, 154.2960) on Layer M4
    violation type: Short
            srcs: net:cpl_valid obstruction:
            bbox = (177.1680, 151.7390) - (177.1920, 151.7410) on Layer M5

The DEF's only blockages are the 18 placement blockages over the macros' halos, and ``req_valid``'s pin is a 0.084 um rectangle that ends on the die edge (``+ LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 165468 154284 )``). The obstruction is the router's own blockage of the notch, which lies outside the die's L: each of the 118 pins on the notch's sides gets one end-of-line marker at the edge and one short where the blockage starts 1 nm inside the L. Neither the database nor the GDS holds that shape, and the sign-off command's routing and DRC checks found 0 violations. Run 5's zero was the sign-off command's routing count, not the router's, and no record gives the router's count for run 7. The routing, finish and ECO stages now count the markers by cause and stop at any other (commit f54bde5), and doc/integration.rst gives the spacing that the compressor's metal keeps from those pins.

Run 23: sign-off of both configurations
---------------------------------------

Run 23, commit 023249d: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, in 86 minutes on 8 cores. The frozen layout's routed DEF was equal to run 22's. The clone stood in a folder beside which the locked limits could not be found, so the frozen configuration's lock check had nothing to compare, while the ECO's run, started later, compared it and passed.

::

    SIGNOFF PASS rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    frozen outline 0 changes / pins 0 changes / pin_order 0 changes / ports 0 changes
    goals die_area_um2 76113 (at most 76200)
    goals eco_moved_or_resized_pct 0.028332 (at most 3)
    faults eco_frozen_hazard caught by bench:run/test=hazard
    FLOORPLAN PASS (utilization: starting 45.97%)
    eco-instances: PASS 19 moved or resized, 0.02% of 77916 against 3% (2337)
    eco-instances-broken: PASS the count failed on each bad input
    Verdict: EQUIVALENT (exit 0)   [the routed ECO netlist against the patched RTL]

The project's checks passed on both layouts: floorplan (utilization with no pending row), SLVT share (3.71% in both), the clock report, the scan shift through all 8 chains of 13,569 flops and the four-state reset check with 10 control outputs known.

The ECO's plan compared 30,586 endpoints, of which 47 changed, the cones of the patch, and all 13,255 proofs held. It used 38 spares (41 gates built from spares, of which 3 spares were removed again as dead), added 156 instances (122 gates placed by their loads, 1 kept from the remap, and 33 buffers from the repair of the change's own nets with every unchanged cell held), removed 166 and rewired 79 frozen cells in place. Of the 19 instances moved or resized, all are spares: 18 were given another cell and 2 moved when they were legalized, one of them also resized. The router's count was 236 markers before and after the ECO, all of them the notch markers. The generated table ``runs/eco_instances.rst`` lists every instance with its slack before and after. Through the ECO's instances the router's timer gives +83.3 ps of setup at SS and +54.4 ps of hold at FF after the ECO, and for the whole design +69.3 ps of setup at SS before and after and +9.0 ps of hold at FF before and after.

Run 24: release sign-off
------------------------

Run 24, the release runs on run 23's build, from a checkout at commit 57d4d70 (run 23's ``runs/signoff.csv`` committed) that can see the locked limits: ``signoff run signoff/rce.toml --release -j 8`` and then ``signoff run signoff/rce_eco.toml --release -j 8``. Both reports mark the run as a release.

::

    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels         (38 minutes)
    SIGNOFF PASS rce_eco: 31 passed; not applicable: antenna, rebuilt, levels             (37 minutes)
    PASS  lock         2 of 2 items passed        (rce)
    PASS  record       17 of 17 items passed      (rce, figures within 2% of run 23's)

The frozen configuration's lock, which run 23 could not compare, passed here. With the project's checks of run 23 on both layouts and no pending row, release 1.1 is signed off.

Before and after
----------------

The sign-off command's figures of each run, with the hold buffers counted by ``scripts/hold_buffers.py`` on the routed netlist and skew and insertion from ``make clock-report``. Runs 16 and 18 are release 1.0 in the first freeze's outline, and run 18's frozen layout is run 16's.

==============================  =======================  =======================  =======================  =======================
figure                          run 16 (release 1.0)     run 18, ECO              run 23, frozen           run 23, ECO
==============================  =======================  =======================  =======================  =======================
starting utilization of the L   51.67%                   51.67%                   45.97%                   45.97%
bounding box, L (um2)           67,858, 55,652           67,858, 55,652           76,113, 62,411           76,113, 62,411
placed cells                    70,091                   70,070                   70,602                   70,592
wire length (um)                867,622                  872,750                  882,900                  888,573
overflow after global route     0                        \-                       0                        \-
setup WNS SS / TT / FF (ps)     +42.2 / +260.7 / +336.0  +42.2 / +261.3 / +335.3  +83.5 / +267.9 / +351.3  +83.6 / +267.2 / +349.7
setup TNS at every corner       0                        0                        0                        0
hold SS / FF (ps)               +28.5 / +7.5             +26.5 / +6.8             +32.2 / +6.7             +31.0 / +5.5
hold buffers                    866                      \-                       1,021                    \-
clk skew, insertion at SS (ps)  36.8, 212 to 290         36.8, 212.5 to 290.1     38.0, 220.6 to 298.6     38.0, 221.6 to 298.6
SLVT share                      4.01%                    4.03%                    3.71%                    3.71%
power (mW)                      110.8                    110.8                    110.7                    110.7
IR drop VDD / VSS               1.29% / 2.03%            1.29% / 2.03%            1.26% / 1.34%            1.26% / 1.34%
==============================  =======================  =======================  =======================  =======================

The larger outline bought setup at SS (+41 ps) with 1.8% more wire, and the static drop on VSS fell from 2.03% to 1.34%: the notch's west edge moved east past the VSS bump column at x = 160.16 um, which now runs the whole height of the west arm beside the tag macros, where release 1.0's worst VSS drop lay (14.2 mV at ``u_svc.g_tag[1]``). Hold at FF stays at the R capture registers' input paths, and after the ECO it is 1.2 ps lower on the same path: the ECO's flops join the clock tree and move the mean arrival from which the input budgets count, so the same paths read a little worse, as in release 1.0 (+7.5 to +6.8 ps).

DRC on more windows
-------------------

The sign-off command's DRC runs the kit's deck on 157 of the die's 784 windows. On the delivered layout, run 23's ECO build, the DRC check ran alone three more times, with ``--seed 2``, ``3`` and ``4`` (about 54 minutes each, side by side with 2 cores each), as run 9 did for release 1.0's first layout:

::

    PASS  drc          3 of 3 items passed, 3242 s     (seed 2)
    PASS  drc          3 of 3 items passed, 3242 s     (seed 3)
    PASS  drc          3 of 3 items passed, 3178 s     (seed 4)
            note: the deck ran on 157 of the die's 784 windows; --seed draws others

The window that each draw cut was read from its GDS (the bounding box of the V1 to V3 shapes, since a window keeps whole every wire that crosses it). No window of the four draws, seed 1 of the whole run included, lies over the 118 pins on the notch's edges. The nearest stand west of the inner corner, at x 147 to 158 um and y 137 to 168 um, and one on the notch's south edge at x 196 to 207 um, east of the completion pins. The pins' own shapes are therefore judged by the routing check's rules and not by the deck.
