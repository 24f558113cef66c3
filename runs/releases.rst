Releases
========

Each release before the current one, as its sign-off run left it. The README gives the current release and its targets table.

Release 1.5
-----------

Release 1.5 mends the core reset's ready outputs in all five configurations. ``rst_n`` is asserted asynchronously, but the registers behind ``req_ready``, ``axi_rready`` and ``axi_bready`` take their synchronous reset only at the next ``clk`` edge, so up to that edge they kept their values from before the reset. A request offered in the cycle in which ``rst_n`` fell was taken at that edge and then dropped by the intake's reset, and an R beat or a B response could be taken the same way. The three outputs are now masked by the core reset after their registers, as ``reg_ack`` already was by the register reset (commit 98b78f5). The testbench's reset run offers a grow request as ``rst_n`` falls at four points of the cycle, checks that nothing is taken until the tag clear is done and that the request is taken once after it, and fails on the RTL before the mend (:doc:`core_reset`). The fall reaches the ports through the clear of the reset synchronizer, which the sign-off command does not time, so ``make reset-path`` times that path at SS on sign-off's parasitics and holds it to the specification's 1.0 ns.

The mend is in the RTL of the second freeze, and every configuration was laid out again from it, the ECO taken again on the new frozen layout. Only the low-power revision's placement changed, as below. No ECO script, patch or metal change was written for the mend. The layouts of release 1.4 are rebuilt by ``make signoff`` at commit 6c1c2cc.

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit a814453 (run 48, 196 minutes on 8 cores) rebuilt the five configurations and gave ``SIGNOFF PASS`` for all five: ``rce`` (29 passed), ``rce_eco`` (30), ``rce_900`` (30), ``rce_lp`` (30) and ``rce_moves2`` (29). The project's checks passed on every layout but one: in the low-power revision the core reset's fall reached ``req_ready`` in 1.319 ns against 1.0 ns, because the placer had put its synchronizer 290 um from ``rst_n``. The placement stage now places a listed synchronizer in the row by its reset pin, and the revision's settings list the core reset (commit 22ddfec). Its layout was built again and signed off (run 49, ``make lp-signoff-whole SIGNOFF_ARGS=--record``): ``SIGNOFF PASS rce_lp: 30 passed``, with every project check passed and the fall at 0.687 ns. The other four configurations leave the list empty, and their layouts are run 48's. The closure of every configuration came from the flow's own placement, sizing and repair: setup at SS is +65.9 ps in the frozen design and after the ECO, +57.2 ps at 900 MHz, +58.1 ps in the revision and +53.4 ps in the derivative, and hold at FF +8.1 to +10.0 ps. The revision's logic draws 13.24 mW on the workload, within its goal of 14.0 mW. The ECO moved or resized 9 of 77,151 instances.

The workload misses the throughput goal in some orders of R beats that AXI allows, and release 1.5 lists both misses in ``signoff/pending``. At MOVES = 2, in the derivative and in the RTL of every other configuration, it misses the goal whenever R beats of several IDs are interleaved. Over seeds 1 to 1000 it reaches at the lowest 41.06 GB/s with beats mixed at random and 48.49 GB/s with two IDs alternating, against 48.64 GB/s, and 49.74 GB/s with read bursts returned whole, which is the order of the sign-off figure (``make throughput-orders``, run 51). The alternating figure is the same at every seed and with every written acknowledge fixed at 1, 2, 3 or 4 cycles (run 52). At MOVES = 4 the workload meets the goal with whole bursts and with two IDs alternating at every seed, and misses it with beats mixed at random at 3 of the 1000 seeds on the ECO's RTL (48.26 GB/s at the lowest), at 2 on the frozen RTL (48.45 GB/s, run 54) and at 2 in the 900 MHz grade (54.63 GB/s against 54.73 at 1.111 ns, run 53). doc/interface.rst gives the lowest figure of each R order and how the testbench interleaves the beats, and doc/integration.rst points a chip whose interconnect interleaves reads to the MOVES = 4 block.

Release 1.5 is not signed off on throughput. All five configurations pass the sign-off command and the project's own checks (runs 48 and 49), and the sign-off figure, taken with whole read bursts, meets the goal in each. The throughput goal in every R order is missed at MOVES = 2 with interleaved reads, in every configuration's RTL, and at MOVES = 4 at a few seeds with beats mixed at random (``signoff/pending``). The sign-off command's release bars (``--release``) were run on the frozen design alone, and passed (run 50, ``SIGNOFF PASS rce: 30 passed``, with the lock and the record compared); they were not run on the other four.

Release 1.4
-----------

Release 1.4 adds the derivative at MOVES = 2, ``rce_moves2``: the design after the ECO (the second freeze's RTL with ``eco/rtl.patch``) with MOVES = 2 set in a copy of the patched top, laid out at 800 MHz in an L of its own. It has 14 macros (8 vector, 2 tag, 4 staging), two slots of four move contexts (up to 8 moves in flight, 8 pages that the hazard ports can block, 12 AXI IDs outstanding) and 4-bit AXI IDs. Its constraints, modes, port budgets and limits are those of the 800 MHz block, with a cells ceiling of 85,000 and the outline goal ``die_area_um2`` at most 52,500. The testbench and its ECO patch are the locked ones, run with ``+moves=2``. The derivative has a settings file read over the 800 MHz one (``flow/settings_moves2.tcl``: outline, macro counts and rows, bump origin), its make include (``tools/moves2.mk``) and its sign-off configuration ``signoff/rce_moves2.toml`` with the locked limits. No stage script was copied: the macro stage now counts the staging rows from the netlist and reads the vector rows from the settings, and it writes the delivered layouts' macro DEF byte for byte. Its record is :doc:`moves2`, with its layout pictured.

The derivative's synthesis gives 42,669 cells (6,257.5 um2 of standard cells, against 8,785.4 um2 delivered), and 46% of the L's core over them and the 14 macros fixes a box of 228.852 x 228.960 um (52,398 um2) less a notch of 91.530 x 103.140 um, an L of 42,958 um2 that the netlist starts at 45.98% (doc/plan.rst, derivative at MOVES = 2). The four staging macros stand in one row on the delivered shifter band of 36.72 um, the upper vector row holds two pairs and leaves the north-west corner to the register file, and the tag pair leads the lower row next to the request pins. The bumps keep the delivered lattice with an origin chosen for the new L (24 VDD and 21 VSS bumps). The first layout closed with the flow's own placement, sizing and repair, and nothing in its picture, congestion map, worst paths or 256-bit wire called for a second floorplan (run 41).

At MOVES = 2 the throughput goal holds only when the memory returns each read burst whole. ``make throughput-orders`` measured the workload on the patched RTL in each R order (run 42, commit a8bcccf):

.. list-table::
   :header-rows: 1

   * - MOVES
     - R bursts whole
     - R beats mixed at random
     - two IDs alternating at every beat
   * - 2
     - 49.74 GB/s
     - 45.12 GB/s
     - 48.49 GB/s
   * - 3
     - 50.51 GB/s
     - 48.62 GB/s
     - 50.54 GB/s
   * - 4
     - 51.05 GB/s
     - 49.90 GB/s
     - 50.63 GB/s

doc/interface.rst states the condition, and doc/integration.rst points a chip whose interconnect interleaves reads to the MOVES = 4 block. No RTL change was made for it.

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit d02e50b (run 44, 159 minutes on 8 cores, beside CI's own run for 12 of them) rebuilt the five configurations and gave ``SIGNOFF PASS rce_moves2: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels, record; the lock compared), beside ``SIGNOFF PASS`` for ``rce`` (29 passed), ``rce_eco`` (30), ``rce_900`` (30) and ``rce_lp`` (30), the 800 MHz ones under the throughput goal of 48.64 GB/s. Its routed DEFs of the four released configurations are byte for byte run 38's, and the derivative's is run 43's. The project's checks passed on all five layouts: for the derivative the floorplan with its pins in the delivered order along each edge, the SLVT share, the clock report, the scan shift through every chain and the reset check. The derivative closed with setup at SS +79.0 ps and hold at FF +11.3 ps, the R data inputs at FF with +16.0 ps (+5.5 ps delivered), and 695 hold buffers against the delivered 1,021. Its logic draws 14.05 mW on the workload (sequential 7.29, combinational 3.51, clock network 3.25) and the macros 70.16 mW (an estimate), and the static drop is 1.22% on VDD and 1.60% on VSS. One engine takes 31% less area, 42,958 um2 of L against 62,411, and twelve engines 0.233 mm2 less.

The release runs on run 44's build (run 45, commit 0ead894, whose later commits change only documents and records) gave ``SIGNOFF PASS rce_moves2: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels; 21 minutes), ``SIGNOFF PASS rce_lp: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes), ``SIGNOFF PASS rce: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels; 27 minutes), ``SIGNOFF PASS rce_eco: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes) and ``SIGNOFF PASS rce_900: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes), each marked as a release, with the lock and the record compared. The sign-off command's release bars are met for all five.

**Release 1.4 passed** the sign-off command and the project's own checks in all five configurations (run 44), but it is not signed off on the derivative's throughput. Its documents made the goal hold only with read bursts returned whole, a condition on the memory that the requirements do not give, and with R beats interleaved the derivative misses 48.64 GB/s. Release 1.5 lists that miss in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 adds the low-power revision, ``rce_lp``: the design after the ECO (the second freeze's RTL with ``eco/rtl.patch``, MOVES = 4, all 18 macros) at 800 MHz, synthesized with clock gates that the workload's activity chooses and laid out again with a clock tree and sizing made for them. Its goal is the logic's power on the workload at 1.25 ns, ``logic_power_mw`` = ``power_mw - macro_power_mw``, at most 14.0 mW, 27.5% below the delivered 19.31 mW. It keeps the 800 MHz block's constraints, outline, pins and pin order, macro places, power grid and bumps, so that it drops into the same place on the die. The RTL is unchanged, and the testbench and its ECO patch are the locked ones. The revision has a settings file read over the 800 MHz one (``flow/settings_lp.tcl``), a layout step that merges the gates of each enable into one at the centre of its flops and sizes it by its load (``flow/clock_gates.tcl``), and its sign-off configuration ``signoff/rce_lp.toml`` with the locked limits and a ``[frozen]`` table on the 800 MHz frozen layout. Its record is :doc:`low_power`, with its layout pictured.

The levers were taken in order, each attempt a layout run with the fixes that the last one's report supported (run 34 in three drafts) (:doc:`low_power`, runs 32 to 36, every power figure the sign-off command's):

.. list-table::
   :header-rows: 1

   * - run
     - attempt
     - clock gates
     - logic power
     - sequential
     - combinational
     - clock network
   * - 32
     - the delivered layouts
     - 55
     - 19.31 mW
     - 9.63
     - 5.28
     - 4.39
   * - 33
     - clock gating in synthesis, chosen by the workload's activity, stock tree
     - 486
     - 14.07 mW
     - 5.57
     - 4.85
     - 3.66
   * - 34
     - a gate at every cluster of flops, the tree above the gates alone
     - 481
     - 15.30 mW
     - 5.59
     - 4.90
     - 4.82
   * - 35
     - one gate a bank at the centre of its flops, the tree below it, LVT gates sized by load
     - 156
     - 12.90 mW
     - 5.56
     - 4.71
     - 2.63
   * - 36
     - and sizing for power at global routing, priced by the workload, 40 ps of setup kept
     - 156
     - 12.87 mW
     - 5.55
     - 4.70
     - 2.62

The gate at every cluster lost because the part of the tree that runs every cycle then has to reach every cluster, and each gate's clock pin runs every cycle too; with one gate a bank, all of the tree below a gate stops with it. Run 37, the first whole sign-off, failed on 61.4 ps of clock-pin slew at TT behind one gate that had been sized on the placement's estimate of its load, and on the missing record row. The gates are now sized for 50 ps at SS on that estimate (commit 2c21cfa).

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 58e30f9 (run 38, 135 minutes on 8 cores) rebuilt the four configurations and gave ``SIGNOFF PASS rce_lp: 30 passed`` (not applicable: antenna, rebuilt, levels, record; the lock and the ``frozen`` check compared), beside ``SIGNOFF PASS`` for ``rce`` (29 passed), ``rce_eco`` (30) and ``rce_900`` (30), whose routed DEFs it rebuilt byte for byte as runs 23 and 28 had them. The project's checks passed on all four layouts: for the revision the floorplan with the outline's netlist and the area bound, the macro places, the SLVT share, the clock report, the scan shift through every chain and the reset check. The revision's logic draws 12.95 mW on the workload at 1.25 ns (sequential 5.54 mW, combinational 4.74 mW, clock network 2.67 mW), 33% below the delivered 19.31 mW, with setup at SS +56.3 ps and hold at FF +8.8 ps. It needs 1,869 hold buffers against the delivered 1,021, and the cause, short paths into the staging macros' write data, is open (the README's open items).

The release runs on run 38's build (run 39, commit 1140f0b, whose later commits change only documents and records) gave ``SIGNOFF PASS rce_lp: 31 passed`` (not applicable: antenna, rebuilt, levels; 29 minutes), ``SIGNOFF PASS rce: 30 passed`` (27 minutes) and ``SIGNOFF PASS rce_eco: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes), each marked as a release, with the lock and the record compared. The 900 MHz grade's release run on the same build (run 40, commit 8bbca7c, after only documents and records changed) gave ``SIGNOFF PASS rce_900: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes).

**Release 1.3 is signed off** by run 38: all four configurations pass the sign-off command and the project's own checks, and no target stands open (there is no ``signoff/pending``). The sign-off command's release bars are met for all four. The open items of that time were limits of the checks and tests, not missed targets.

Release 1.2
-----------

Release 1.2 adds the 900 MHz grade, ``rce_900``: the design after the ECO (the second freeze's RTL with ``eco/rtl.patch``, MOVES = 4, all 18 macros) synthesized and laid out again with ``clk`` at 1.111 ns. It keeps the 800 MHz block's outline, pins and pin order, macro places, power grid and bumps, so that it drops into the same place on the die. The RTL is unchanged, and the testbench and its ECO patch are the locked ones of commit 924f958. The grade has its own constraints (``constraints/rce_900_func.sdc``, ``constraints/rce_900_shift.sdc``), a settings file read over the 800 MHz one (``flow/settings_900.tcl``), and its sign-off configuration ``signoff/rce_900.toml`` with the locked limits and a ``[frozen]`` table on the 800 MHz frozen layout. Its record is :doc:`grade_900`.

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit b13715a (run 30, 118 minutes on 8 cores) rebuilt the three configurations and gave ``SIGNOFF PASS rce_900: 30 passed`` (not applicable: antenna, rebuilt, levels, record; the lock and the ``frozen`` check compared), beside ``SIGNOFF PASS`` for ``rce`` and ``rce_eco`` as in release 1.1. The project's checks passed on the grade's layout: the floorplan with the netlist's area bound, the macro places, the SLVT share, the clock report, the scan shift and the reset check. The grade closed on its first layout (run 28) with the flow's own placement, sizing and repair: setup at SS +47.8 ps, hold at FF +5.0 ps. No SLVT beyond what repair chose (5.29% of cells), useful skew or placement region was needed.

The release runs on run 30's build (run 31, commit b94740d, whose later commits change only documents and records) gave ``SIGNOFF PASS rce_900: 31 passed`` (not applicable: antenna, rebuilt, levels; 34 minutes), ``SIGNOFF PASS rce: 30 passed`` (31 minutes) and ``SIGNOFF PASS rce_eco: 31 passed`` (30 minutes), each marked as a release, with the lock and the record compared.

**Release 1.2 is signed off.** All three configurations pass the sign-off command, with and without its release bars, the project's own checks pass on the three layouts, and no target stands open (there is no ``signoff/pending``). The open items of that time were limits of the checks and tests, not missed targets.

Release 1.1
-----------

Release 1.1 is the design after the ECO in the outline of the second freeze. Its RTL, constraints, flow and layouts are those of commit 023249d, first signed off in runs 23 and 24 (:doc:`second_outline`). The testbench then changed: the register clock has a period of its own, no result depends any longer on the order in which a simulator runs the blocks of one clock edge, and the mutant survivors have sharper tests (:doc:`bench_clocks`). The workload's activity gives the power and the bench feeds the function checks, so the release was signed off again. One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 52b5d38 (run 26, 90 minutes on 8 cores) gave:

- the frozen design: ``SIGNOFF PASS rce: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels, record; the lock compared), and the project's checks passed;
- the ECO: ``SIGNOFF PASS rce_eco: 30 passed`` (not applicable: antenna, rebuilt, levels, record; the lock and the ``frozen`` check compared), and the project's checks passed on its layout, the instance count among them.

The release runs on run 26's build (run 27, commit 9aab91e, whose later commits change only documents and records) gave ``SIGNOFF PASS rce: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels; 27 minutes) and ``SIGNOFF PASS rce_eco: 31 passed`` (not applicable: antenna, rebuilt, levels; 28 minutes), both marked as releases, with the lock and the record compared, so the sign-off command's release bars are met for both configurations.

**Release 1.1 is signed off.** Both configurations pass the sign-off command, with and without its release bars, the project's own checks pass on both layouts, and no target stands open (``signoff/pending`` is gone). The open items of that time were limits of the checks and tests, not missed targets. Release 1.2 added a settings file read over the flow's settings and make variables for the grade's constraints, which leave the 800 MHz layouts as they were: run 30 (release 1.2's ``make signoff``) rebuilt the routed DEFs of both 800 MHz configurations byte for byte as run 23 had them, and signed both off again with the same figures.

Release 1.0 (commit cb783dc, runs 18 and 19) was the same RTL and ECO in the first freeze's outline, 260.442 x 260.550 um less a 104.166 x 117.180 um notch. It passed the sign-off command in both configurations but started at 51.67% of the L against 46%, so it was not signed off. Its record is :doc:`eco_signoff`.
