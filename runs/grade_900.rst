The 900 MHz grade
=================

The grade ``rce_900`` is the delivered function, the second freeze's RTL with the ECO's patch, laid out again with ``clk`` at 1.111 ns in the 800 MHz block's outline, pins, macro places and grid. The testbench and the ECO's bench patch are the locked ones of commit 924f958, and no test was changed for the grade. These are runs 28 to 31 of the runs table. The workload at MOVES = 2 comes last.

.. image:: grade_900.png
   :alt: routed layout of the 900 MHz grade

The picture (``make grade-layout-picture``) shows run 28's routed layout with its units in colours. The macros stand where they stand in the 800 MHz layout, and the units fall into the same places.

Synthesis
---------

The patched RTL copy was first synthesized with the frozen design's script at the grade's constraints. That build came to 8,796.5 um2 of cells, 11.1 um2 over the delivered netlist (the ECO's, 8,785.4 um2), which the grade may not exceed in the same outline, so it was not used. The grade's synthesis (``make grade-synth``) is the same script guided by the frozen synthesis's operator choices, as the ECO's synthesis is, and it sizes the cells for 1.111 ns:

=====================  ==============  ==============  =============================
netlist                cells           cell area       SLVT share
=====================  ==============  ==============  =============================
800 MHz, frozen        60,574          8,787.5 um2     2.25%
800 MHz, ECO           60,560          8,785.4 um2     2.16%
900 MHz, unguided      60,524          8,796.5 um2     3.28%
900 MHz, guided        60,541          8,781.7 um2     3.66%
=====================  ==============  ==============  =============================

The grade's placement starts at 45.96% of the L (``make grade-check-floorplan``). Its synthesis's own estimate of the layout missed the clock by 92 ps on a path from ``reg_rst_n`` through the reset bypass select to ``reg_ack``, which is not a timed path of the layout. At 800 MHz the same estimate missed by 74 ps, and that layout met timing at sign-off with 83.5 ps to spare, so the estimate was not taken as a reason to change anything.

Run 28: placement, repair and the first route
---------------------------------------------

Run 28 (commit 5b27559) ran the 800 MHz layout stages on the grade's netlist, with ``constraints/rce_900_func.sdc`` and ``constraints/rce_900_shift.sdc`` and no closure setting changed (``flow/settings_900.tcl`` names only the grade's inputs and outputs). The worst setup paths at SS were read at each stage before anything was changed:

=========================  ===========  =========================================================================
stage                      setup SS     worst path class
=========================  ===========  =========================================================================
detailed placement         -7.9 ps      a slot's ``promised_q`` to the intake's ``clear_q`` (release of a page to intake), ideal clocks
tree, before repair        -119.2 ps    the same classes with the tree's skew, TNS -1,570.7 ps
tree, after repair         +31.8 ps     the cache's ``op_page_q`` to ``c1_meta_block_q``, a context's ``phase_q`` to the AR spare data
global route               +33.0 ps     the same
detailed route, extracted  +38.5 ps     a context's ``phase_q`` to ``u_axi.ar_spare_data_q``
=========================  ===========  =========================================================================

At 800 MHz the frozen netlist started placement at -79.3 ps against 1.25 ns (AR burst pointer to AR length in a move context), and the grade's netlist, sized for 1.111 ns, at -7.9 ps against 1.111 ns. The tree's repair then closed setup by sizing and buffering, the first of the closure levers, and the router's timer gave +38.5 ps at SS and +12.2 ps of hold at FF after extraction. The 60 worst ends at SS, read in a timing session on the routed database with the sign-off command's SS parasitics (``report_worst_slack`` +47.0 ps there, +47.8 ps in sign-off), fall into four classes: the cache's record address (``op_page_q`` plus the configured base into ``c1_meta_block_q``, a 34-bit add, +47.0 ps), the AR arbitration from a move context's ``phase_q`` to the AR spare data and address registers (+47.1 ps), the release of a page from a slot's ``promised_q`` to the intake's ``clear_q`` and ``wait_ack_q`` (+47.2 ps), and the AW pointer and overflow frame adders in ``u_axi`` (+50.7 ps). The paths that the plan named as the ones to watch were not the worst: neither the hazard compare cycle nor the vector cycle's tag compare and way select is among those 60 ends, and the worst AXI READY path is ``axi_wready`` to the enable of the W output registers' clock gate, +58.1 ps. The router left its 236 known markers between the notch-edge pins and its own blockage of the notch, and no other.

The sign-off command's timing group on that layout (``make grade-signoff GRADE_ONLY=timing``, 17 minutes) passed all eight checks:

::

    PASS  slack        45 of 45 items passed, 224 s
    PASS  constrained  19 of 19 items passed, 1041 s
    PASS  clocks       16 of 16 items passed, 1041 s
    PASS  exceptions   3 of 3 items passed, 1041 s
    PASS  sdc          21 of 21 items passed, 1041 s
    slack setup/func/SS 0.047832 ns (at least 0), g_slot[3].u_slot.g_context[3].phase_q[1]$_SDFFE_PP0P_/QN to u_axi.ar_spare_data_q[28]$_DFFE_PP_/D
    slack hold/func/FF 0.005033 ns (at least 0), axi_rdata[155] to u_axi.r_data[155]$_DFF_P_/D

The worst hold end at FF is of the class that limits the 800 MHz layout too (+6.7 ps there): an R data input to its capture register at the south edge, whose clock arrives about 17 ps after the mean arrival from which the input budget counts. Since setup, hold and every other timing check passed on the first attempt, no second attempt was made. The other levers (SLVT beyond what repair chose, useful skew, placement regions) were not used.

Run 29: the whole sign-off
--------------------------

Run 29 is ``make grade-signoff-whole`` on run 28's layout, at commit 23af0a5, in 38 minutes on 8 cores. Every check of the sign-off command passed but ``record``, which fails until ``runs/signoff.csv`` holds a row for the configuration:

::

    PASS  frozen       4 of 4 items passed, 165 s
    PASS  slack        45 of 45 items passed, 269 s
    PASS  power        4 of 4 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  mutants      2 of 2 items passed, 1711 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 256 s
    figures: bench_axi_gbps=57.43 bench_cycles=10093 synth_cells=60182 die_area_um2=76113 core_area_um2=73748 cell_area_um2=10542 wire_length_um=8.9806e+05 power_mw=124.31 period_ns=1.111 setup_slack_ns=0.047832 hold_slack_ns=0.005033 timed_endpoints=60878 exceptions=14 excepted_endpoints=608 max_delays_ns=1.111
    SIGNOFF FAIL rce_900 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The project's checks on the grade's layout all passed: the floorplan and the netlist's area (``FLOORPLAN PASS``, starting 45.96%), the macro places (``macros: PASS 18 macros at the places and orientations of build/layout/rce.def``), the SLVT share (3,720 of 70,326 cells, 5.29%), the clock report, the scan shift through all 8 chains (13,569 flops) and the four-state reset check (10 control outputs known).

The figures beside those of the 800 MHz layout after the ECO (run 26):

==============================  =======================  =======================
figure                          800 MHz, ECO, run 26     900 MHz, run 29
==============================  =======================  =======================
``clk`` period                  1.25 ns                  1.111 ns
synthesized cells, cell area    60,560, 8,785.4 um2      60,541, 8,781.7 um2
starting utilization of the L   45.97%                   45.96%
placed cells                    70,592                   70,308
wire length (um)                888,573                  898,060
setup WNS SS / TT / FF (ps)     +83.6 / +267.2 / +349.7  +47.8 / +173.4 / +226.9
hold SS / FF (ps)               +31.0 / +5.5             +25.7 / +5.0
``shift`` setup / hold (ps)     +965.6 / +5.5            +829.0 / +5.0
port skew at SS                 17.0 ps                  16.4 ps (``clk``)
clk skew at SS, insertion       38.0 ps, 221.6-298.6 ps  40.6 ps, 222.3-305.8 ps
clock-pin slew at TT            45.4 ps                  43.5 ps
hold buffers                    1,021                    1,226
hold buffers on scan inputs     430                      583
SLVT share                      3.71%                    5.29%
power (workload, TT)            110.7 mW                 124.3 mW
IR drop VDD / VSS               1.26% / 1.34%            1.69% / 1.51%
``bench_axi_gbps``              51.05                    57.43 (goal 54.73)
coverage lines / branches       99.7% / 99.6%            99.7% / 99.6%
mutants all / control           96.7% / 95%              96.7% / 95%
==============================  =======================  =======================

The power grows by 12% at the 11% faster clock, and the static drop with it, both within the 3% on each rail with the locked macro power of 56.25 mW. The mutant survivors are those of the 800 MHz configurations, ``rce_slot.sv:243`` and ``rce_regs.sv:269`` in the patched copy, with the reasons given in runs/bench_clocks.rst. The DRC check ran on the 157 windows of its default draw only.

Run 30: make signoff of the three configurations
------------------------------------------------

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` at commit b13715a, in a fresh clone beside the lock with an empty build folder and an empty home folder, in 118 minutes on 8 cores. It rebuilt every layout from the committed files and signed off all three configurations:

::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks passed on the three layouts, and the target exited with 0. The frozen and ECO layouts' routed DEFs and the frozen netlist are byte for byte those of run 23, and the grade's routed DEF is run 28's, so every figure above stands for run 30 as well. ``runs/signoff.csv`` gained the grade's row, and the rows of the 800 MHz configurations did not change.

Run 31: the release runs
------------------------

Run 31 is ``signoff run --release`` on each configuration, on run 30's build in the same clone after it took commit b94740d. Since b13715a that commit changed ``runs/signoff.csv``, documents, and the period and goal variables of the MOVES = 2 workload rule, which no sign-off check runs, and the later commits change only documents and records. Each run compared the lock and the record:

::

    SIGNOFF PASS rce_900: 31 passed; not applicable: antenna, rebuilt, levels     (34 minutes)
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels  (31 minutes)
    SIGNOFF PASS rce_eco: 31 passed; not applicable: antenna, rebuilt, levels     (30 minutes)

Every configuration is marked as a release in its report, so the sign-off command's release bars are met for all three.

Throughput at MOVES = 2
-----------------------

The grade is built at MOVES = 4. ``make grade-throughput-moves2`` runs the workload on the patched copies at MOVES = 2 and 1.111 ns in the four-state simulator, as ``make eco-throughput-moves2`` does at 1.25 ns, and holds it to the grade's 54.73 GB/s: ``FIGURE axi_gbps 55.96``, 11,081 cycles for 280 completions. The bench counts its latency in cycles, so the figure is the 800 MHz one (49.74 GB/s) times 1.25 / 1.111. The rule failed as it should with its goal set to 60 GB/s.
