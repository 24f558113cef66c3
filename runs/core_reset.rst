The core reset's ready outputs and throughput by seed
=====================================================

Release 1.5 mends the core reset's ready outputs in the RTL of every configuration, lays all five out again, and measures the throughput of each R order over twelve seeds. These are runs 46 to 50 of the runs table.

The failing case
----------------

``rst_n`` is asserted asynchronously into the core's reset synchronizer, while every other register has a synchronous reset. The registers behind ``req_ready`` (``rce_intake``), ``axi_rready`` and ``axi_bready`` (``rce_axi``) therefore kept their values from before the reset up to the first ``clk`` edge after ``rst_n`` fell. With the engine idle, ``req_ready`` at 1 after edge k and a grow request raised just after it, a fall of ``rst_n`` between edges k and k + 1 left ``req_valid`` and ``req_ready`` both 1 at edge k + 1. The port transferred the request while the intake took its reset at the same edge, so the request was dropped, and the compressor never saw its completion. ``axi_rready`` and ``axi_bready`` were 1 at that edge as well.

The testbench's reset run now ends with that case (``reset_across_offer`` in ``tb/rce_tb.sv``). Just after an edge at which ``req_ready`` is 1 it raises a grow request and drops ``rst_n`` before the next edge at 0.24, 0.4, 0.56 and 0.64 of the period, holds it for the minimum length of 20 ns, and reads the ports 50 ps before every edge. It checks that no transfer is taken and that ``axi_rready`` and ``axi_bready`` are 0 at every edge of the reset, that the request stays offered, and that it is taken exactly once, at least 256 cycles after the release, and completes OK. On the RTL of commit 6c1c2cc the run failed at each of the four points:

::

   ERROR 20713.750 ns, clk edge 16571: request 73 transferred at clk edge 16572 in core reset (req_valid 1, req_ready 1)
   ERROR 20713.750 ns, clk edge 16571: axi_rready 1 and axi_bready 1 at clk edge 16572 in core reset
   ERROR 21327.500 ns, clk edge 17062: request 73 offered across the reset was transferred 2 times, expected once
   12 errors
   BENCH FAIL

The mend (commit 98b78f5) masks each of the three outputs with the core reset after its register, as ``rce_regs`` already masked ``reg_ack`` with the register reset. The reset run then passed at MOVES = 4 at 1.25 and 1.111 ns, on the ECO's patched copy, and at MOVES = 2 (19,513 cycles at MOVES = 4 and 1.25 ns, against 16,401 before the new step), and the ``resetsweep`` and ``random`` runs kept their cycle counts. The same reset run in Verilator gave the same counts and, on the old RTL, the same 12 errors.

The reset's path to the ports
-----------------------------

The masked outputs now fall with ``rst_n`` through the clear pin of the synchronizer's first flop, its select and the reset's buffer tree. Sign-off times no clear-to-output arc, so ``make reset-path`` times these paths with the preset and clear arcs enabled, at SS on sign-off's parasitics, and fails above the 1.0 ns that the specification gives. A bound of 0.7 ns and a missing SPEF each made it fail. The frozen layout reads (run 47, the same DEF as run 48):

=================  ==========  =================
reset              output      fall at SS
=================  ==========  =================
``rst_n``          req_ready   0.845 ns
``rst_n``          axi_rready  0.663 ns
``rst_n``          axi_bready  0.663 ns
``reg_rst_n``      reg_ack     0.726 ns
=================  ==========  =================

About 0.31 ns of the 0.845 ns lies between the ``rst_n`` pin and the synchronizer's clear pin, a wire that the constraints bound to one core cycle. The masks do not take a raw reset pin, because the sign-off command's crossing check requires the raw reset to reach only its synchronizer.

Run 46: throughput over twelve seeds
------------------------------------

``make throughput-orders`` now runs every MOVES and R order at seeds 1 to 12 and summarizes each (commit 403ad13, 108 runs, about 1 minute at four runs side by side). The seed changes the random R order, the written-acknowledge delays and the hazard lookups, and the requests stay those of the workload's vectors. Seed 1 gave the nine figures of run 42 again, and every run ended in BENCH PASS. Figures in GB/s:

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
2      bursts      49.74   49.74    0 of 12
2      random      42.65   45.12    12 of 12
2      alternate   48.49   48.49    12 of 12
3      bursts      50.51   50.52    0 of 12
3      random      48.51   49.82    2 of 12
3      alternate   50.54   50.54    0 of 12
4      bursts      51.04   51.05    0 of 12
4      random      49.85   50.43    0 of 12
4      alternate   50.63   50.64    0 of 12
=====  ==========  ======  =======  ===========

Whole bursts and alternating IDs move by at most 0.01 GB/s from seed to seed, since their R order draws nothing. The derivative at MOVES = 2 misses the goal in both interleaved orders at every seed. This stands as a miss in ``signoff/pending``, and the documents no longer state the goal as holding under a condition on the memory.

Run 47: the layouts of the mended RTL
-------------------------------------

The five configurations were laid out from commit a814453 with their flows unchanged, the ECO taken again on the new frozen layout. The router's timer after extraction:

==============  ===============  =============  ============
configuration   setup at SS      hold at FF     ECO
==============  ===============  =============  ============
rce             +51.6 ps         +12.2 ps
rce_eco         +41.0 ps         +12.3 ps       17 spares used, 139 cells added, 133 removed
rce_900         +44.7 ps         +12.1 ps
rce_lp          +52.0 ps         +12.2 ps
rce_moves2      +45.3 ps         +12.5 ps
==============  ===============  =============  ============

The ECO moved or resized 9 of 77,151 instances (0.01%, against 3%). The frozen layout's whole sign-off was stopped after 18 of its checks had passed, among them slack, crossings, equivalence, the bench and IR, so that run 48 could start. The hand-off views of the four layouts were written and read back from this build.

Run 48: the whole sign-off
--------------------------

Run 48 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit a814453, with an empty build folder and home, in 196 minutes on 8 cores, part of them beside the hand-off views of run 47. It rebuilt the five layouts byte for byte as run 47 had them. The sign-off command passed all five:

::

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rce_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rce_moves2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed on every layout but one: the reset path of the low-power revision.

::

   rst_n falls at req_ready after 1.319 ns at SS, over 1.000 ns
   rst_n falls at axi_rready after 1.142 ns at SS, over 1.000 ns
   rst_n falls at axi_bready after 1.166 ns at SS, over 1.000 ns
   reg_rst_n falls at reg_ack after 0.718 ns at SS, within 1.000 ns
   reset-path: FAIL

=============  ===========  ==========  ==========  ===========
configuration  req_ready    axi_rready  axi_bready  reg_ack
=============  ===========  ==========  ==========  ===========
rce            0.845 ns     0.663 ns    0.663 ns    0.726 ns
rce_eco        0.844 ns     0.662 ns    0.662 ns    0.726 ns
rce_900        0.986 ns     0.854 ns    0.854 ns    0.594 ns
rce_lp         1.319 ns     1.142 ns    1.166 ns    0.718 ns
rce_moves2     0.654 ns     0.575 ns    0.577 ns    0.609 ns
=============  ===========  ==========  ==========  ===========

In the revision 0.715 ns of the 1.319 ns lay between the ``rst_n`` pin and the clear pin of the synchronizer's flop, on a chain of 20 small buffers. The placer had put the synchronizer at (21.9, 176.3) um, by the centre of the thousands of registers that its reset reaches, 290 um of wire from the pin at (138.7, 0) um. In the frozen layout it stood at (62.2, 169.3) um, and 0.31 ns of its 0.845 ns lay on that wire.

Run 49: the revision with its reset synchronizer by the pin
-----------------------------------------------------------

The placement stage now takes a list of synchronizers to place in the core row by their reset pins, before global placement, and releases them to legalization afterwards (commit 22ddfec). The revision's settings list the core reset, and the other configurations leave the list empty: the frozen placement came out byte for byte as run 48's. The revision was laid out again from its placement.

The revision's layout closed with the same flow otherwise, and its whole sign-off (``make lp-signoff-whole SIGNOFF_ARGS=--record`` at commit 22ddfec) passed, with every project check:

::

   SIGNOFF PASS rce_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   rst_n falls at req_ready after 0.687 ns at SS, within 1.000 ns
   rst_n falls at axi_rready after 0.533 ns at SS, within 1.000 ns
   rst_n falls at axi_bready after 0.521 ns at SS, within 1.000 ns
   reg_rst_n falls at reg_ack after 0.863 ns at SS, within 1.000 ns
   reset-path: PASS

=========================  ===============  ===============
low-power revision         run 48           run 49
=========================  ===============  ===============
fall at ``req_ready``      1.319 ns         0.687 ns
fall at ``reg_ack``        0.718 ns         0.863 ns
setup at SS                +71.0 ps         +58.1 ps
hold at FF                 +2.8 ps          +9.6 ps
logic power                13.19 mW         13.24 mW
hold buffers               1,896            1,486
``clk`` skew at SS         65.5 ps          61.8 ps
=========================  ===============  ===============

The register reset's synchronizer was left to the placer, and its fall at ``reg_ack`` moved from 0.718 to 0.863 ns with the new placement, within the bound.

Not run
-------

The release bars (``signoff run --release``) were run on the frozen design alone (run 50, commit bcf152e, on the working build whose layouts are run 48's): ``SIGNOFF PASS rce: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels; 27 minutes), marked as a release, with the lock and the record compared. They were not run on the other four configurations. The hand-off views of the revision were written again from run 49's layout. DRC was judged in the sign-off command's default draw of windows (seed 1) only.
