The low-power revision
======================

The revision ``rce_lp`` is the delivered function, the second freeze's RTL with the ECO's patch, synthesized with clock gates and laid out again at 800 MHz in the 800 MHz block's outline, pins, macro places and grid. Its goal is the logic's power on the workload at 1.25 ns, ``logic_power_mw`` = ``power_mw - macro_power_mw``, at most 14.0 mW. The testbench and the ECO's bench patch are the locked ones, and no test was changed. These are runs 32 to 37 of the runs table. Every power figure below is the sign-off command's power check on a routed layout (``signoff run signoff/rce_lp.toml --only power``, or the whole run), and the macros' share of it is an estimate on the typical-only abstract SRAM model.

.. image:: low_power.png
   :alt: routed layout of the low-power revision

The picture (``make lp-layout-picture``) shows the routed layout of runs 36 and 37 with its units in colours. The units fall where they fall in the 800 MHz layout.

Run 32: where the power goes
----------------------------

The power check alone on the delivered layouts, frozen and after the ECO, at commit 0c3a71d:

===================  ==========  ==========
group                ``rce``     ``rce_eco``
===================  ==========  ==========
power                110.67 mW   110.68 mW
macros (estimate)    91.36 mW    91.36 mW
sequential           9.63 mW     9.63 mW
combinational        5.28 mW     5.29 mW
clock network        4.39 mW     4.39 mW
logic                19.31 mW    19.31 mW
===================  ==========  ==========

The clock network is the tree's 1,054 buffers (4.30 mW) and the 55 gates that the RTL places (0.09 mW). Of the tree's power, 3.82 mW is in the 481 buffers above any gate, which run every cycle, and 0.48 mW in the 573 below the gates. 9,907 of the 13,573 register bits load only under an enable: 5,058 sit behind the RTL's 55 gates, and 4,849 hold their value through a multiplexer in front of a flop that is clocked every cycle. ``scripts/power_units.py`` shares the instance table out by unit (cells without a unit in their name count with the named cells they drive):

==================  ==========  ==========  ==============  ==========
unit                sequential  clock tree  combinational   total
==================  ==========  ==========  ==============  ==========
``u_intake``        1.14 mW                 0.03 mW         1.17 mW
``u_hazard``        1.34 mW                 0.25 mW         1.59 mW
slots               3.23 mW                 1.27 mW         4.55 mW
``u_shifter``       0.77 mW                 0.86 mW         1.63 mW
``u_axi``           1.64 mW                 0.96 mW         2.62 mW
``u_svc``           0.43 mW                 0.79 mW         1.23 mW
other units         1.06 mW                 0.08 mW         1.15 mW
tree and ports      0.03 mW     4.30 mW     1.06 mW         5.38 mW
==================  ==========  ==========  ==============  ==========

Each unit's total also holds its gates (0.09 mW in all), and the macros are left out.

Run 33: clock gating in synthesis
---------------------------------

The first attempt changed synthesis alone. ``make lp-synth`` dumps the workload's ports from the patched RTL and bench at 1.25 ns (``make lp-activity``, 106 MB) and synthesizes the patched RTL with the kit's gate, with the gates chosen by that activity and a weight on power beside area. It put 431 gates in front of the 4,849 bits that had multiplexers, beside the RTL's 55, and 0 enables kept their multiplexer for lateness. Synthesis split each wide enable over gates of 8 to 15 flops, the drive of the gate it was given, so the 431 gates serve 101 enables. The netlist has 53,460 cells and 8,335.6 um2 of cells against the delivered 8,785.4 um2, and starts at 45.22% of the L, which the floorplan check reports beside the 45.97% of the netlist that fixed the outline.

Trial synthesis runs, compared by synthesis's own power estimate on the workload (no clock tree), gave 47.90 mW with the activity and a weight of 1 on power, 48.20 mW with every enable of 4 bits or more gated and no activity, and 47.72 mW with a weight of 10, whose ideal-clock slack was 396 ps short. The first was kept.

The layout ran the 800 MHz stages unchanged, but for the scan step, which joins each inferred gate's test enable (tied low by synthesis) to ``scan_en`` (431 gates). The router's timer gave setup at SS +67.5 ps and hold at FF +12.2 ps after detailed routing. The power check read logic at 14.07 mW: sequential 5.57 mW, combinational 4.85 mW and clock network 3.66 mW. The sequential power fell by 4.07 mW, but the tree's 352 buffers above the gates still took 2.87 mW, and the repairs had resized many gates to SLVT gates with a 5.7 fF clock pin (``ICGx8DC``), against 2.1 fF for the plain gates. Hold buffers rose from 1,021 to 1,727, 626 of the new ones on the staging macros' write data, which had none (below).

Run 34: a gate at every cluster of flops
----------------------------------------

The plan's tree put each gate at the centre of its flops, cloned where they spread, with no buffer between a gate and its flops and the tree built above the gates alone (``-clk_nets`` on the clock ports' nets). The first drafts clustered the flops of each gate within 24 and 60 um and gave 1,480 and 814 gates. The clones' enables had not been buffered, so the tree stage started 1,030 ps short at a clone's enable, and the repair then sized 17,572 cells, most gates to ``ICGx8DC`` SLVT. These layouts drew 20.56 mW and 17.17 mW of logic, with 10.12 and 6.74 mW in the clock network.

The third draft (commit a171411) merged each enable's gates into banks by the source of their enables, through buffers and inverter pairs, cut each bank into clusters of at most 40 flops within 100 um and cut again any leaf over the largest gate's load, buffered the enables before the tree, and sized each gate by its load from ``ICGx2`` to ``ICGx5`` LVT, kept through the repairs. It gave 481 gates and 282 tree buffers, setup at SS +87.9 ps after routing, and 15.30 mW of logic, with 4.82 mW in the clock network: 3.57 mW in the 300 buffers above the gates and 1.24 mW in the gates themselves. A gate's clock pin (2.1 fF) and internal power run every cycle, and the tree that runs every cycle must now reach every cluster, where the stock tree reached one gate and buffered its flops below it, so the gated part of the tree had shrunk.

Run 35: one gate a bank, the tree below it
------------------------------------------

The fix follows from run 34: the tree that runs every cycle should reach as few gates as it can, and as much of the tree as can should lie below a gate. The layout now merges the gates of each bank into one at the centre of the bank's flops (486 gates into 156) and lets the tree builder buffer the flops below each gate. Once the tree stands, each gate is sized by its load from the LVT gates of drive 2 to 5 and keeps that size (97, 28, 16 and 15 gates). The tree has 254 buffers above the gates, taking 2.05 mW, and 1,034 below them, taking 0.45 mW, and the gates take 0.12 mW. Logic came to 12.90 mW, clock network 2.63 mW. Setup at SS was +44.1 ps after routing, between a slot's reservation registers and its ``promised_q``, which is no enable path.

Run 36: sizing for power
------------------------

At global routing the router now prices the workload's power and makes cells on paths with slack smaller while 40 ps of setup slack is kept at SS (commit 60806f1). It gave up 10.8 ps of the 58.3 ps that the global routes had, and the logic fell to 12.87 mW (combinational 4.70 mW, clock network 2.62 mW). The gain is small: synthesis had already sized the netlist with a weight on power, and the repairs at the tree size cells for slack and area together. ``make lp-gds`` at commit 60806f1, from synthesis on, gave the same routed DEF, byte for byte, and run 37 signed it off.

=============================  ========  ========  ========  ========  ========  ========
run                            32        33        34        34        35        36
=============================  ========  ========  ========  ========  ========  ========
clock gates                    55        486       814       481       156       156
logic, mW                      19.31     14.07     17.17     15.30     12.90     12.87
sequential, mW                 9.63      5.57      5.58      5.59      5.56      5.55
combinational, mW              5.28      4.85      4.85      4.90      4.71      4.70
clock network, mW              4.39      3.66      6.74      4.82      2.63      2.62
setup at SS, routed, ps        +69.6     +67.5     +76.7     +88.3     +44.1     +44.5
hold at FF, routed, ps         +12.3     +12.2     +12.2     +12.2     +12.1     +12.2
hold buffers                   1,021     1,727     2,064     1,956     1,831     1,826
=============================  ========  ========  ========  ========  ========  ========

The timing rows are the router's own after detailed routing. The second run 34 column is the third draft.

Run 37: the first whole sign-off
--------------------------------

``make lp-signoff-whole`` on run 36's layout at commit 60806f1 (43 minutes beside CI) passed 29 checks and failed two:

::

    FAIL  clocks       14 of 16 items passed, 1145 s
            fail slew/func/TT: 61.393 ps (at most 60), u_intake.ack_id_q[50]$_DFFE_PP_/CLK; 7 of 13600 pins over
            fail slew/shift/TT: 61.393 ps (at most 60), u_intake.ack_id_q[50]$_DFFE_PP_/CLK; 7 of 13600 pins over
    SIGNOFF FAIL rce_lp (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels

The ``record`` check failed because ``runs/signoff.csv`` had no row for the new configuration, which only a run with ``--record`` writes. The seven pins over the slew limit are flops of one gate, ``clockgate$_299``, which the tree builder left driving its 36 flops directly. The gate had been sized for 60 ps at SS on the placement's estimate of its load, where it was over the largest gate's 22.9 fF and got ``ICGx5``, and routing added wire to that load. The gates are now sized for 50 ps at SS on the estimate, with the LVT ``ICGx6p67DC`` and ``ICGx8DC`` for the largest loads, and the script names any load over the largest gate's (commit 2c21cfa: one gate at 32.2 fF against 31.8). On that layout the router's timer with extracted parasitics reads at most 44.6 ps at TT on the registers' clock pins, where it read 65.0 ps on run 36's layout.

Every other check passed on run 37, among them the power goal (12.87 mW of logic), setup at SS +56.3 ps, hold at FF +10.2 ps, static IR drop 1.34%, the equivalence of the final netlist with the synthesized one and the RTL, the crossings, and the planted faults, the one with an inferred gate's test enable tied low among them. In ``func`` the port registers of ``clk`` lie within 35.7 ps of their mean arrival at SS (a hazard lookup's address register, early), against 17.9 ps in the delivered layout and the limit of 62.5 ps, 5% of the period.

Run 38: the sign-off of the four configurations
-----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 58e30f9, from a fresh clone with empty build and home folders (135 minutes on 8 cores), rebuilt all four configurations and gave:

::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks passed on all four layouts. The routed DEFs of ``rce`` and ``rce_eco`` are byte for byte those of run 23, and that of ``rce_900`` is run 28's, so the scan step's and the tree stage's new code leaves the other configurations as they were. The revision's DEF equals the one that commit 2c21cfa built in the working build. Its figures:

::

    goals logic_power_mw 12.949 (at most 14), bench_axi_gbps 51.05 (at least 48.6), die_area_um2 76113 (at most 76200)
    slack setup/func/SS 0.056303 ns, g_slot[0].u_slot.order_reserve_q[1]$_SDFFE_PP0P_/QN to g_slot[0].u_slot.promised_q[7]$_SDFF_PP0_/D
    slack hold/func/FF 0.008833 ns, u_svc.fill_data_q[0]$_DFF_P_/QN to u_svc.g_vector[4].u_sram.u_macro/wd_in[0]
    clocks slew/func/TT 42.112 ps (at most 60), spare_hazard_1_sdfhx1_1/CLK; 0 of 13600 pins over
    clocks port_skew/func/SS/clk 0.036327 ns (at most 0.0625), u_hazard.look_frame[1][25]$_SDFF_PP0_/CLK at 0.2495, mean 0.2859
    ir drop/VDD 1.2579 %, drop/VSS 1.3391 % (at most 3)
    power 104.1 mW on the run test=workload, mode func, corner TT; 100 % of 269740 pins annotated
    faults gate_test_enable_low: the command exited with 2 and printed 'scan-shift: FAIL'

=========================  ================  ================
power on the workload      delivered (32)    revision (38)
=========================  ================  ================
sequential                 9.63 mW           5.54 mW
combinational              5.28 mW           4.74 mW
clock network              4.39 mW           2.67 mW
logic                      19.31 mW          12.95 mW
macros (estimate)          91.36 mW          91.19 mW
all                        110.67 mW         104.14 mW
=========================  ================  ================

The clock network is now 156 gates (0.12 mW), 254 tree buffers above them (2.09 mW) and 1,034 below (0.46 mW). The gates are all LVT: 91 of drive 2, 24 of drive 3, 16 of drive 4, 9 of drive 5, 6 ``ICGx6p67DC`` and 10 ``ICGx8DC``. By unit, without the macros:

==================  ==========  ==============  ==========  ==========
unit                sequential  combinational   total (32)  total (38)
==================  ==========  ==============  ==========  ==========
``u_intake``        0.49 mW     0.02 mW         1.17 mW     0.52 mW
``u_hazard``        0.12 mW     0.23 mW         1.59 mW     0.35 mW
slots               1.46 mW     1.70 mW         4.55 mW     3.23 mW
``u_shifter``       0.78 mW     0.76 mW         1.63 mW     1.54 mW
``u_axi``           1.40 mW     0.87 mW         2.62 mW     2.29 mW
``u_svc``           0.36 mW     0.09 mW         1.23 mW     0.45 mW
other units         0.92 mW     0.06 mW         1.15 mW     0.99 mW
tree and ports      0.03 mW     1.00 mW         5.38 mW     3.58 mW
==================  ==========  ==============  ==========  ==========

Each unit's total holds its gates too. The hazard table, the intake and the cache lost most, since their entries and contexts load a few times a move. The shifter and the AXI unit load on every beat and kept most of theirs. The slots' combinational power rose by 0.43 mW, mostly the hold buffers on the staging macros' write data (below).

The clock report (``make lp-clock-report``) gives ``clk`` insertion from 221.8 to 343.7 ps at SS (mean 308.9 ps), 83.7 ps between the earliest and the latest register against 38.0 ps in the delivered layout, and 42.1 ps of slew at the registers' clock pins at TT. The worst slew on an inner pin of the tree is 83.5 ps at TT, at the input of a leaf buffer on a trunk net that the tree builder drives (81.5 ps in the 900 MHz grade, 58.9 ps in the delivered layout), which no limit of the constraints covers. Cell counts: 53,460 cells after synthesis (8,335.6 um2, starting at 45.22% of the L) and 63,124 placed. ``make lp-slvt-share`` counts 423 SLVT cells of 63,142 in the routed netlist (0.67%).

Run 39: the release runs
------------------------

``signoff run --release`` on run 38's build, at commit 1140f0b (which adds only run 38's rows to ``runs/signoff.csv``), each marked as a release with the lock and the record compared:

::

    SIGNOFF PASS rce_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rce_eco: 31 passed; not applicable: antenna, rebuilt, levels

The revision's took 29 minutes, the frozen design's 27 and the ECO's 28.

Run 40: the grade's release run
-------------------------------

``signoff run --release`` of the 900 MHz grade on the same build, at commit 8bbca7c (whose changes since 1140f0b are this record, the plan's and the review's sections and the README), marked as a release with the lock and the record compared, in 28 minutes:

::

    PASS  faults       3 of 3 items passed, 188 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rce_900: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are those of run 38 (setup at SS +47.8 ps, hold at FF +5.0 ps, 57.43 GB/s), so all four configurations have passed their release runs on run 38's build.

Hold buffers
------------

The revision needs 1,869 hold buffers (run 38) against the delivered 1,021: 524 on scan inputs (430 delivered), 482 on data inputs, mostly the R data at the south edge (461), 725 on macro inputs (91) and 138 others. The growth is on the staging macros' write data. The new synthesis builds the path from the R write queue and the R capture registers to a staging macro's ``wd_in`` in two gates (about 24 ps at FF) where the delivered netlist had three (about 66 ps), while the macro holds its inputs 50 ps after its clock and is clocked 20 to 25 ps after those registers at FF. One trial hung each macro one buffer higher up the tree, ahead of the registers that drive it; it broke hold at the compressor's input registers (-73.5 ps before repair) and added hold buffers, so it was dropped. A second trial built the tree with a skew limit of 25 ps in place of 40: the tree's own skew fell from 40.3 to 17.2 ps, but it took 1,577 buffers in place of 1,270, and the tree stage's hold repair added 1,740 buffers in place of 1,547, so it was dropped too. Scan chains are still ordered by placement along the tree's leaves. Neither cause was removed, so the count stays above the delivered one, and the buffers' power is in the figures above.
