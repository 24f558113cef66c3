The derivative at MOVES = 2
===========================

The derivative ``rce_moves2`` is the delivered function, the second freeze's RTL with the ECO's patch, with MOVES = 2 set in a copy of the patched top, laid out at 800 MHz in an L of its own. The testbench and the ECO's bench patch are the locked ones, run with ``+moves=2``, and no test was changed. These are runs 41 to 45 of the runs table.

.. image:: moves2.png
   :alt: routed layout of the derivative at MOVES = 2

The picture (``make moves2-layout-picture``) shows run 43's routed layout with its units in colours. The legend is the delivered block's, so slots 2 and 3 do not occur.

Run 41: synthesis, outline and the first placement
--------------------------------------------------

The derivative's copy synthesizes with the delivered script and constraints (``make moves2-synth``) to 42,669 cells, 6,257.5 um2 of them standard cells, 10,158 flops and 39 clock gates, with SLVT on 2.84% of the cells. The 42,669 cells lie far under the locked ceiling of 85,000. At 46% of the L's core over these cells and the 14 macros the bounding box is 228.852 x 228.960 um (52,398 um2, against the goal of at most 52,500) less a notch of 91.530 x 103.140 um, and the netlist starts at 45.98% (doc/plan.rst, derivative at MOVES = 2).

=====================  ==============  ==============  ==============  =============
netlist                cells           cell area       flops           SLVT share
=====================  ==============  ==============  ==============  =============
delivered, MOVES = 4   60,560          8,785.4 um2     13,573          2.16%
derivative, MOVES = 2  42,669          6,257.5 um2     10,158          2.84%
=====================  ==============  ==============  ==============  =============

The layout stages ran on this netlist with ``flow/settings_moves2.tcl``, which gives only the outline, the macro counts and rows, and the bump origin. The macro stage now counts its staging rows from the netlist and reads the vector rows from the settings, and it wrote the delivered macro DEF byte for byte again. The placed design passed the floorplan check, pin order against the delivered placement included, the equivalence with the derivative's RTL copy and the sign-off command's early run. Detailed placement ended at -14.0 ps of setup at SS with ideal clocks, on one path (``u_axi.aw_ptr_q`` to ``u_axi.aw_span_q``), against -79.3 ps for the delivered netlist at the same stage.

The first placement was judged before any change. The picture shows the units where the plan puts them: the shifter and the AXI data registers in the band under the staging row, each slot's pool logic in its channel, the hazard table against the west edge, the register file in the north-west corner that the upper vector row leaves free, the lookup contexts and the offsets under the lower vector row, the move contexts in the west arm and intake by the inner corner. Global routing left 31 gcell edges over their adjusted capacity, all with free tracks, against 118 in the delivered layout, and its congestion report has 25 entries, against 109. Of those entries 22 lie along the pin edge of slot 0's second macro (x = 98.0 to 100.9 um, y = 24.5 to 53.6 um), where its 512 data bits enter from the shifter's band, and three by the pin edge of slot 1's first macro or in slot 0's channel. The routed wire of the 256-bit paths is shorter than in the delivered layout (``scripts/data_wire.py`` on the routed DEFs of run 43 and of the delivered block):

=======================  ==================  ==================
routed wire a bit        delivered           derivative
=======================  ==================  ==================
R data pins              2.5 um              2.6 um
staging write data       22.8 um a macro     18.2 um a macro
staging read data        53.6 um a macro     38.4 um a macro
W data pins              2.4 um              2.5 um
=======================  ==================  ==================

Nothing in these reports gave a reason to change the floorplan, so the first placement was taken to routing.

Run 42: throughput by MOVES and R order
---------------------------------------

``make throughput-orders`` (commit a8bcccf) runs the workload on the patched RTL at MOVES = 2, 3 and 4, each with R bursts returned whole, with R beats of several IDs mixed at random (``+rorder=random``) and with two IDs alternating at every beat (``+rorder=alternate``). Every run ended in BENCH PASS, and the figures repeated exactly in a second run:

=====  ============  ===================  =========================  ======================
MOVES  bursts whole  beats mixed at       two IDs alternating        peak moves and IDs in
                     random across IDs    at every beat              flight, any order
=====  ============  ===================  =========================  ======================
2      49.74         45.12                48.49                      8 and 12
3      50.51         48.62                50.54                      12 and 16
4      51.05         49.90                50.63                      16 and 18
=====  ============  ===================  =========================  ======================

Figures are in GB/s against the goal of 48.64. At MOVES = 2 only whole bursts reach it, and MOVES = 3 with random interleaving misses it by 0.02 GB/s. Before the bench merge MOVES = 2 gave 44.17 GB/s at random and 48.49 GB/s alternating, and MOVES = 4 50.44 GB/s at random. Each figure comes from the bench's default seed, and no other seed was run. The specification states the condition of the throughput at MOVES = 2 (doc/interface.rst), and no RTL change was made for it.

Run 43: routing and the first whole sign-off
--------------------------------------------

The routing stages ran with the delivered settings. The tree's repair took setup at SS from -18.2 ps to +45.0 ps, and the router's timer read +64.4 ps of setup at SS and +12.3 ps of hold at FF after extraction. The router left its 236 known markers between the notch-edge pins and its own blockage of the notch, and no other.

The whole sign-off on that layout (``make moves2-signoff-whole``, commit a8bcccf) failed four checks:

::

    ERROR power        0 of 1 items passed, 96 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,moves=2, ...
    FAIL  faults       2 of 3 items passed, 187 s
            fail moves2_frozen_hazard: no item of bench:run/test=hazard +moves=2 went from pass to fail
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rce_moves2 (not signed off): 26 passed; failed: power, ir, faults, record

Power and IR named the workload by its plusargs, and the planted hazard fault its failing run in the same way, where the command names the bench's runs by their plusargs joined with commas (``test=workload,moves=2``). The fault itself was caught: every bench run failed on the copy without the ECO's change, the hazard run among them. Both names were corrected in commit d02e50b, and ``power``, ``ir`` and ``faults`` then passed on the same layout. The record has no row until a run with ``--record``. Every other check passed on the first layout:

::

    PASS  slack        45 of 45 items passed, 318 s
    PASS  clocks       16 of 16 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  power        4 of 4 items passed, 287 s
    PASS  ir           2 of 2 items passed, 417 s
    PASS  faults       3 of 3 items passed, 193 s
    slack setup/func/SS 0.078986 ns (at least 0), u_axi.aw_ptr_q[0]$_SDFFE_PP0P_/QN to u_axi.aw_span_q$_SDFFE_PP0P_/D
    slack hold/func/FF 0.01129 ns (at least 0), u_lookup.g_context[3].new_end_q[6]$_DFF_P_/QN to u_lookup.g_context[3].new_last_q[6]$_DFF_P_/D
    ir drop/VDD 1.2219 % (at most 3), 8.55 mV at u_svc.g_vector[3].u_sram.u_macro (17, 155.088)
    ir drop/VSS 1.6049 % (at most 3), 11.2 mV at u_svc.g_vector[4].u_sram.u_macro (125, 202.224)

The 60 worst ends at SS, from +79.0 to +148.3 ps in the sign-off's own timing, fall into the delivered block's classes: the AW pointer and overflow frame adders in ``u_axi`` (+79.0 ps, 19 of the 60), the offsets' running sums, a slot's pool count into intake's ``clear_q``, the cache's record address (``op_page_q`` to ``c1_meta_block_q``, +137.0 ps) and the AR arbitration from a move context's ``phase_q``. The paths that the plan names are not among them: the hazard compare reaches ``hz_wr_block`` with +183.7 ps, a tag macro's read data its register with +280.3 ps, and the AXI READY paths their registers with +141.2 ps (``axi_arready``), +188.4 ps (``axi_awready``) and +169.1 ps (``axi_wready``, the W output gate's enable). The worst hold at FF is a lookup context's ``new_end_q`` to ``new_last_q``, and the R data inputs, the thin margin of the delivered block (+5.5 ps after the ECO), reach their capture registers with at least +16.0 ps (``axi_rdata[18]``).

The layout needs 695 hold buffers against the delivered 1,021 (``scripts/hold_buffers.py``):

==================  =========  ==========
hold buffers on     delivered  derivative
==================  =========  ==========
scan inputs         430        200
data inputs         461        457
macro inputs        91         27
other logic         7          2
chained             32         9
all                 1,021      695
==================  =========  ==========

On the workload at 1.25 ns the derivative draws 84.22 mW: 70.16 mW in the macros, an estimate on the typical-only abstract SRAM model, and 14.05 mW in the logic (sequential 7.29, combinational 3.51, clock network 3.25), against 91.36 and 19.31 mW for the delivered block (run 32). The static drop peaks at 1.22% on VDD, at the west vector macro of the lower row, and 1.60% on VSS, at the east vector macro of the upper row, with 24 VDD and 21 VSS bumps and 38 mW of macro power for IR.

The project's checks passed on the routed layout: the floorplan with the pin order against the delivered placement, SLVT on 2.98% of the routed cells, the clock report (skew 28.9 ps and insertion 201.9 to 266.7 ps at SS, clock-pin slew 44.6 ps at TT in sign-off), the scan shift through all 8 chains (10,154 flops) and the reset check. The gate-level testbenches connect 5-bit AXI IDs by name, so the derivative's netlist runs under a top that gives it those ports (``tests/cases/moves2/rce_gate_top.sv``), with bit 4 of the AR and AW IDs at 0 and bit 4 of the R and B IDs unconnected.

Run 44: make signoff of the five configurations
-----------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit d02e50b, with empty build and home folders, rebuilt and signed off the five configurations in 159 minutes on 8 cores. CI's own run shared the machine for 12 of those minutes. The limits of ``rce`` and ``rce_lp`` (and of ``rce_eco``, which includes those of ``rce``) now hold the throughput at 48.64 GB/s.

::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS rce_moves2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  pin order    989 pins in both layouts, compared on south 684, west 187, notch_west 98, notch_south 20 against build/layout/10_detail_place.def, 4 only in the reference (axi_arid[4] axi_awid[4] axi_bid[4] axi_rid[4])

The routed DEFs of ``rce``, ``rce_eco``, ``rce_900`` and ``rce_lp`` are byte for byte those of run 38, and the derivative's that of run 43, so every figure of run 43 above stands for run 44, and the sign-off figures were the same. The project's checks passed on all five layouts, and ``runs/signoff.csv`` holds the figures of all five.

Run 45: release runs
--------------------

``signoff run --release`` on run 44's build, one whole run at a time with 8 cores, from the clone of run 44 brought to commit 0ead894, whose commits after d02e50b change only documents and the record (``runs/signoff.csv`` with run 44's figures):

::

    SIGNOFF PASS rce_moves2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rce_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rce_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rce_900: 31 passed; not applicable: antenna, rebuilt, levels

Each report is marked as a release, with the lock and the record compared. ``rce_moves2`` took 21 minutes, ``rce_lp`` 28, ``rce`` 27, ``rce_eco`` 28 and ``rce_900`` 28.

Mutants that survive
--------------------

The mutants check passed with 28 of 30 mutants caught in the whole draw and 18 of 20 in the control draw. Four survived:

- 15: the clock of slot 0's second staging macro inverted at its pin;
- 19: the bind of ``g_slot[0].u_slot.g_context[3].w_done_q`` stuck at 1 in its reset branch;
- 94: ``u_regs.xfer_ack`` stuck at 0 in the status load;
- 109: ``g_slot[1].u_slot.g_context[1].w_done_q`` inverted.

The testbench is locked, so no sharper test was added for them. They stay listed as open in the README.
