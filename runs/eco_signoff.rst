The ECO on the signed-off database, and release sign-off
========================================================

Two runs took the ECO (``eco/rtl.patch``, ``eco/tb.patch``: each hazard window one line longer and the entry held to the move's completion, after the vector write's B response) through the layout of the frozen design.

Run 17, commit 4396341: ``make eco`` on run 16's database (the routed layout and synthesis of commit a64923d, kept aside), with ``ECO_FROZEN_LAYOUT`` and ``ECO_FROZEN_SYNTH`` pointing at them. The frozen synthesis, run again by the ECO's first step, gave run 16's netlist byte for byte, so the patched copy was synthesized with the same choices. The project's checks of the ECO layout (floorplan, SLVT share, scan shift through all 8 chains, reset check) and ``make views`` passed on it. Its sign-off command was not run; run 18 repeats every step from a clean checkout.

Run 18, commit cb783dc: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, with an empty build folder, in 99 minutes on 8 cores. It synthesized the frozen RTL, laid it out to GDS, ran the whole ``signoff run signoff/rce.toml`` and the project's checks, then made the ECO on that layout and ran the whole ``signoff run signoff/rce_eco.toml`` and the project's checks of the ECO layout. The frozen layout's routed DEF was equal to run 16's, and the ECO's instance table equal to run 17's.

::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    frozen outline 0 changes / pins 0 changes / pin_order 0 changes / ports 0 changes
    goals eco_moved_or_resized_pct 0.024261 (at most 3)
    faults eco_frozen_hazard caught by bench:run/test=hazard: BENCH FAIL, after: ERROR 1151.250 ns,
      clk edge 921: lookup at edge 920 answered 0 within HZ_DRAIN of the first span AR at 922
    eco-instances: PASS 17 moved or resized, 0.02% of 76758 against 3% (2302)
    eco-instances-broken: PASS the count failed on each bad input
    Verdict: EQUIVALENT (exit 0)   [the routed ECO netlist against the patched RTL]

Record was not applicable in both because the run wrote the figures to ``runs/signoff.csv`` (the frozen design's rows changed only in power, 110.765 to 110.767 mW; the ECO's rows are new).

Run 19, the release runs on run 18's build, at commit cb783dc with the ``runs/signoff.csv`` that run 18 wrote: ``signoff run signoff/rce.toml --release -j 8`` gave ``SIGNOFF PASS rce: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels; record passed, 17 figures within 2%) in 41 minutes, and ``signoff run signoff/rce_eco.toml --release -j 8`` gave ``SIGNOFF PASS rce_eco: 31 passed`` (not applicable: antenna, rebuilt, levels; record passed, 18 figures) in 33 minutes. Both reports mark the run as a release. The project's own open item, the starting utilization of the L, is not judged by the command and keeps release 1.0 from being signed off.

What the ECO changed
--------------------

The ECO's plan compared 30,586 endpoints of the frozen and the patched netlists: 47 changed, exactly the cones of the patch (the window ends in ``rce_offsets`` and the release in ``rce_hazard``). Of the unchanged, 13,125 were proved equal by the SMT solver and 17,414 matched by structure; all 13,219 proofs held. No register was added or removed.

=====================================================  =====
instances                                              count
=====================================================  =====
spare cells used                                       31
of them given another cell, counted as resized         17
new gates, placed by their loads                       132
new buffers from the repair of the change's timing     27
frozen cells rewired in place                          49
frozen cells removed (dead logic)                      162
frozen cells moved                                     0
=====================================================  =====

The 27 repair buffers (17 ``rebuffer``, 10 ``load_slew``) come from the repair of the change's own nets, with every unchanged cell held. The 17 resized cells are all spares, whose master changed when the plan gave them the gate it needed (an INVx2 spare became an INVxp67, INVx1, INVxp33 or an INVx2 of the LVT flavour, a NAND2x2 a NAND2xp5). The count of moved or resized instances is 17 of 76,758 placed (0.02%) against the specification's 3% (2,302); the sign-off command's own figure is 0.024%. 529 nets were touched, the wires of 168 of them destroyed and routed again incrementally. The router's DRC count was 236 markers before and after the ECO, the same notch-edge port markers as the frozen layout, which the sign-off command's DRC does not count; its DRC and routing checks passed with 0 violations. The picture of release 1.0 marked the added and changed cells: most lie in the hazard table against the west edge, the rest among the offsets north of the staging macros. Every instance, with its cell, origin, location and slack before and after, was listed in the generated table ``runs/eco_instances.rst`` at commit cb783dc. That table now holds the ECO of the second outline (the record of the second outline).

Timing before and after
-----------------------

Whole design, from the sign-off command of run 18 (5% OCV, 40 ps setup and 10 ps hold uncertainty, ps):

==================  ===============  ===============
figure              frozen           after the ECO
==================  ===============  ===============
setup SS            +42.2            +42.2
setup TT            +260.7           +261.3
setup FF            +336.0           +335.3
hold SS             +28.5            +26.5
hold TT             +18.0            +18.7
hold FF             +7.5             +6.8
shift setup SS      +960.5           +960.5
clk skew SS         36.8             36.8
port skew SS        17.9             17.8
clock-pin slew TT   45.8             45.8
IR drop VDD / VSS   1.29% / 2.03%    1.29% / 2.03%
power (mW)          110.8            110.8
wire length (um)    867,622          872,750
placed cells        70,073           70,070
==================  ===============  ===============

The worst setup path is the same register pair in both (``u_axi.aw_ptr_q[1]`` to ``u_axi.aw_span_q``). The worst hold paths at SS and FF are input ports (``req_written_id[2]`` to ``u_intake.written_id_q[2]``, ``scan_in[4]`` to ``u_intake.ack_page_q[39]``), whose budgets count from the mean clock arrival, and neither passes through an ECO instance; they moved by 2.0 and 0.7 ps with the rerouted nets around them and the mean arrival (250.9 to 251.0 ps).

Through the ECO's instances, from the router's timer (one corner a session, on parasitics that it extracts): the design's worst setup was +27.4 ps at SS before and after, and hold +28.1 to +28.2 ps at SS and +8.3 ps at FF before and after. The worst slack through any ECO instance after the ECO is +79.9 ps setup and +117.5 ps hold at SS, +627.6 ps setup and +47.0 ps hold at FF.

Function of the ECO configuration in run 18: the patched bench in Verilator (16 of 16 items, ``bench_axi_gbps`` 51.05 GB/s), coverage 99.7% of lines and 99.6% of branches, mutants 93.3% (28 of 30) and 95% of control, the bench on the ECO's synthesized and routed netlists (gatesim), the planted frozen rule caught. ``make eco-throughput-moves2`` on the patched copies at commit 4396341 gave 49.74 GB/s at MOVES = 2, as without the patch.

Project checks of the ECO layout in run 18: floorplan PASS (starting utilization open as for the frozen design), SLVT 2,823 of 70,088 cells (4.03%), clock report PASS (clk 212.5 to 290.1 ps, skew 36.8 ps at SS), scan shift through 8 chains of 13,569 flops (the ECO keeps every flop and chain), reset check PASS with 10 control outputs known.

Not run: the DRC deck on other window draws than the default (146 of 729 windows, seed 1), for either layout.
