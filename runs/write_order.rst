Write order and the testbench's acknowledge timing
==================================================

At MOVES = 4 the workload fell under the throughput goal at a few seeds with R beats mixed at random (runs 51 to 54), and the testbench sent some written acknowledges at the completion's own edge. Both were mended for release 1.6: a slot's move may now write ahead of an older move that is still reading, and every automatic acknowledge comes exactly its drawn delay after the edge that samples ``cpl_valid``. These are runs 55 to 59 of the runs table.

Cause
-----

A move's write phase started only when its whole span was in staging, a slot offered the W channel only its oldest reservation, and the span reads of all contexts were issued as soon as their pools allowed. When the memory mixes the R beats of many IDs, the oldest move of every slot can end its read after younger ones. The W channel then stood idle while R carried a beat each cycle, and moves with their spans all in staging waited behind those reads. A probe bound into the testbench counted, over edges 2300 to 9500 of the failing case below, the cycles in which W carried no beat:

================================================  ============  ===========
``+test=interleaved +seed=208``, MOVES = 4        before        after
================================================  ============  ===========
figure                                            48.47 GB/s    50.26 GB/s
W beats                                           6,909         7,143
W idle while R carries a beat                     290           56
W idle with no write job queued or asked for      254           32
================================================  ============  ===========

The probe was a scratch file and is not kept.

Fix
---

Each slot now offers the W channel its oldest reserved move whose span is all in staging, and that move may pass an older move of the slot that is still reading while no write job is queued and the shifter is not writing a span. Extents still return to the ring in reservation order, and a context whose extent waits behind an older one stays bound until that extent returns (commits 44ccc01 and 073d924). The plan gives the rule (A move, Units) and the review of the change is in doc/design_review.rst (W1 to W5).

These forms were measured on the testbench before its acknowledge mend, on seeds 1, 846, 168, 406 and 349, lowest figures in GB/s:

=================================================  =================  ====================  =======================
form                                               MOVES = 4, random  MOVES = 2, random     MOVES = 2, alternating
=================================================  =================  ====================  =======================
before (run 51)                                    48.26              41.06                 48.49
order queue of 4, no pass                          48.26              41.06                 48.49
order queue of 4, pass at any time                 50.02              42.85                 47.44
the same, only while no write job is queued        49.84              41.71                 47.76
the same, and no span being written (delivered)    50.24              43.13                 48.09
the same, order queue of 8                         50.23              44.49                 47.71
=================================================  =================  ====================  =======================

With no pass the figures are those before at every seed tried, so the change in how extents return costs nothing by itself. At MOVES = 2 all 8 contexts are busy in 97% of the cycles, and an extent held behind an older one keeps the next reservation waiting: with the probe above, seed 1 alternating held 1.63 contexts waiting before their reads on average, against 1.49 before the fix, in the form with the queue of 8. Three rules that also weighed the older move's remaining beats were tried on the form with the queue of 8 and not kept. The first raised MOVES = 2 with beats mixed at random to 45.13 GB/s at the lowest of 11 seeds (43.69 without it), but lowered MOVES = 4 to 49.06 GB/s at the lowest of seeds 1 to 300 (49.75 without it). The second held the alternating order at 48.35 GB/s and the third at 47.92, both with the random order at MOVES = 2 near the form's own.

The queue of 8 was taken first (commit 44ccc01): it kept a read-out extent's length, so that its context could take a new move while the extent waited. Runs 55 to 58 measured it, and run 59, the whole sign-off of that commit, stopped it. ``signoff run signoff/rce.toml`` passed (``SIGNOFF PASS rce: 29 passed``), but the floorplan check failed:

::

   FAIL  utilization  starting 46.83% (cells 9302.3 um2, macros 18816.8 um2, core L 60046.1 um2), placed 49.46% with taps and repairs

The queue of 8 and its lengths had added 504 um2 of cells to an outline that is fixed. The queue went back to one entry a context (commit 073d924), which adds about 205 um2 by the synthesis estimate, and starts at 46.33%. The same run's reset check also failed on the new placement:

::

   rst_n falls at req_ready after 1.118 ns at SS, over 1.000 ns

The placer had moved the core reset's synchronizer away from ``rst_n``, as it had in the low-power revision of run 48, so every configuration now places it by its pin (commit 41ebfe8). Run 59 was stopped during the ECO.

Testbench
---------

The testbench took a completion's edge as that of the falling edge before the one that samples ``cpl_valid``, so a drawn delay d put the acknowledge d - 1 cycles after the completion, and a delay of 1 put it at the completion's own edge, which the specification does not allow a compressor. Each automatic acknowledge is now queued from the sampling edge (commit 2cc4b04), and the low bounds of 0 in the random, hazard, order and B-order runs are now 1. Every automatic acknowledge is checked where it is sampled, at least 1 cycle after its completion and in the workload within the drawn range (commit 79c9259). With the old queueing put back in a copy the workload stops:

::

   ERROR 1348.750 ns, clk edge 1079: written acknowledge 01 at clk edge 1080, 0 cycles after its completion

and so do the random, hazard and order runs. The workload's window now runs from the 35th to the 245th completion of 280, as the documents state, in place of the 36th and the 246th (commit c2c0ea6). The new run ``interleaved`` is the workload with R beats mixed at random and fails under 95% of two beats a cycle (commit ab055c0). On the ECO's RTL before the fix it was under the goal at seed 208 of 1 to 1000:

::

   FIGURE axi_gbps 48.47
   ERROR 14206.250 ns, clk edge 11365: 48.47 GB/s with R beats mixed at random, under the goal of 48.64 GB/s
   BENCH FAIL

On the frozen RTL before the fix every seed passed it (48.67 GB/s at the lowest, seed 110). The sign-off command runs it at seed 208 in the extra bench of the four MOVES = 4 configurations. The ``contexts`` run now begins with a move of every slot writing ahead of an older one that is still reading, whose read then fails, followed by a 127-beat span in every context (commit b6f3f28). The planted fault ``pass_release`` frees only the beats that an extent reads while it is the oldest, and ``contexts`` stalls on it, on the frozen RTL and on the ECO's copy:

::

   ERROR 26833.750 ns, clk edge 21467: 16 of 16 moves of 127 beats did not complete in 20000 cycles from idle

The same fault also stops the random (seed 1), errors and registers runs, and on the ECO's copy the grow run.

Run 55: the queue of 8, patched RTL
-----------------------------------

``make throughput-orders`` at commit 6d70a5a, with the fix and the mended testbench, seeds 1 to 1000 (9,000 runs, all BENCH PASS, 22.5 minutes at 4 side by side). A figure under the goal at MOVES = 4 now fails the target, which on run 51's logs it did at 3 seeds. Figures in GB/s:

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
2      bursts      49.72   49.74    0 of 1000
2      random      43.04   47.90    1000 of 1000
2      alternate   47.72   47.72    1000 of 1000
3      bursts      50.48   50.68    0 of 1000
3      random      47.91   50.44    26 of 1000
3      alternate   50.52   50.58    0 of 1000
4      bursts      51.05   51.05    0 of 1000
4      random      49.59   50.66    0 of 1000
4      alternate   50.63   50.89    0 of 1000
=====  ==========  ======  =======  ===========

At MOVES = 4 the lowest figure with beats mixed at random is 49.59 GB/s (seed 996), 0.95 GB/s over the goal, where run 51 had 48.26. At MOVES = 2 the random order's lowest rises from 41.06 to 43.04 GB/s (seed 887) and the alternating figure falls from 48.49 to 47.72 GB/s at every seed. ``make phases-moves2`` gives 171.9 of 256 staging beats reserved on average at MOVES = 2 with whole bursts.

Run 56: the queue of 8, fixed acknowledge delays
------------------------------------------------

``ORDERS_ACK_DELAY`` now means exactly that many cycles after the edge that samples the completion. Seeds 1 to 1000 at each delay (16,000 runs, all BENCH PASS), lowest figures in GB/s:

===============  ============  ============  ============  ============
delay            MOVES = 2,    MOVES = 2,    MOVES = 4,    MOVES = 4,
                 random        alternating   random        alternating
===============  ============  ============  ============  ============
1 cycle          42.65         47.72         49.13         50.88
2 cycles         42.71         47.72         49.37         50.63
3 cycles         43.09         47.72         49.37         50.63
4 cycles         43.14         47.72         49.37         50.89
drawn, run 55    43.04         47.72         49.59         50.63
===============  ============  ============  ============  ============

Run 57: the queue of 8 at 1.111 ns
----------------------------------

``make throughput-orders ORDERS_PERIOD_NS=1.111 ORDERS_GOAL_GBPS=54.73 ORDERS_MOVES="4 2"`` (6,000 runs, all BENCH PASS):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 54.73
=====  ==========  ======  =======  ===========
4      bursts      57.44   57.44    0 of 1000
4      random      55.40   56.98    0 of 1000
4      alternate   56.96   57.25    0 of 1000
2      bursts      55.94   55.96    0 of 1000
2      random      48.56   53.71    1000 of 1000
2      alternate   53.70   53.70    1000 of 1000
=====  ==========  ======  =======  ===========

Run 58: the queue of 8, frozen RTL
----------------------------------

``make throughput-orders ORDERS_RTL=frozen ORDERS_MOVES="4 2"`` (6,000 runs, all BENCH PASS):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
4      bursts      51.05   51.05    0 of 1000
4      random      49.34   50.72    0 of 1000
4      alternate   50.63   50.89    0 of 1000
2      bursts      49.72   49.74    0 of 1000
2      random      42.82   48.06    1000 of 1000
2      alternate   47.72   47.72    1000 of 1000
=====  ==========  ======  =======  ===========

Run 59: the queue of 8, whole sign-off
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 5a7f6f2, stopped during the ECO once the frozen design's checks had failed. ``signoff run signoff/rce.toml`` gave ``SIGNOFF PASS rce: 29 passed``, with setup at SS +44.2 ps and hold +9.2 ps, and the project's SLVT, clock, scan and reset checks passed. The floorplan check (46.83%) and the reset path (1.118 ns) failed, as under Fix above.

Run 61: the delivered form, patched RTL
---------------------------------------

``make throughput-orders`` at commit 41ebfe8 (9,000 runs, all BENCH PASS, 43 minutes at 3 side by side beside the sign-off runs):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
2      bursts      49.72   49.74    0 of 1000
2      random      41.07   47.41    1000 of 1000
2      alternate   47.88   48.13    1000 of 1000
3      bursts      50.48   50.68    0 of 1000
3      random      46.71   50.47    108 of 1000
3      alternate   50.52   50.58    0 of 1000
4      bursts      51.05   51.05    0 of 1000
4      random      48.71   50.63    0 of 1000
4      alternate   50.63   50.89    0 of 1000
=====  ==========  ======  =======  ===========

At MOVES = 4 every seed meets the goal. With beats mixed at random the lowest is 48.71 GB/s (seed 718), 0.07 GB/s over it, and every other seed gives at least 49.0 GB/s. The queue of 8 had 49.59 GB/s at the lowest (run 55), because a context whose extent waited could take a new move. At MOVES = 2 this form gives about the figures before the fix with beats mixed at random (41.07 against 41.06) and 47.88 to 48.13 GB/s alternating (48.49 before). The ``interleaved`` run at seed 208 gives 50.12 GB/s at 1.25 ns and 56.26 GB/s at 1.111 ns.

Run 62: the delivered form, fixed acknowledge delays
----------------------------------------------------

``make throughput-orders ORDERS_ACK_DELAY=d ORDERS_MOVES=2 ORDERS_R=alternate`` for d from 1 to 4 (4,000 runs, all BENCH PASS): 48.13 GB/s at every seed at 1, 2 and 3 cycles, and 47.88 GB/s at every seed at 4 cycles. With the delays drawn (run 61) the figure lies between 47.88 and 48.13 GB/s, so 47.88 GB/s holds at every seed and every delay. MOVES = 4 was not run at fixed delays for this form.

Run 63: the delivered form at 1.111 ns
--------------------------------------

``make throughput-orders ORDERS_PERIOD_NS=1.111 ORDERS_GOAL_GBPS=54.73 ORDERS_MOVES=4`` (3,000 runs, all BENCH PASS):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 54.73
=====  ==========  ======  =======  ===========
4      bursts      57.44   57.44    0 of 1000
4      random      55.04   57.06    0 of 1000
4      alternate   56.96   57.25    0 of 1000
=====  ==========  ======  =======  ===========

MOVES = 2 was not run at 1.111 ns for this form.

Run 64: the delivered form, frozen RTL
--------------------------------------

``make throughput-orders ORDERS_RTL=frozen ORDERS_MOVES=4`` (3,000 runs, all BENCH PASS):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
4      bursts      51.05   51.05    0 of 1000
4      random      49.30   50.65    0 of 1000
4      alternate   50.63   50.89    0 of 1000
=====  ==========  ======  =======  ===========

MOVES = 2 was not run on the frozen RTL for this form.

Run 60: the delivered form, whole sign-off
------------------------------------------

Every configuration's layout was built from commit 41ebfe8 in the working tree, the ECO was taken again on the new frozen database, and the whole sign-offs ran one after another with the project's checks, not as one ``make signoff`` from a fresh clone. The router's timer put setup at SS at +38.5 ps in the frozen design, +18.4 ps in the 900 MHz grade, +47.6 ps in the low-power revision and +29.7 ps in the derivative, with hold at FF at +13.2 to +14.0 ps, and the floorplan check passed on every placement: 46.33% in the frozen design, 46.29% in the grade, 45.60% in the revision (46.33% on the netlist that fixed the outline) and 46.13% in the derivative's own L. Each placement put the core reset's synchronizer by ``rst_n`` (at x = 137.052 um, or 113.346 um in the derivative).

::

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   eco-instances: PASS 30 moved or resized, 0.04% of 79001 against 3% (2370)
   rst_n falls at req_ready after 0.656 ns at SS, within 1.000 ns

=============================  ===============  ===============  ==============  ===============
figure                         run 48, rce      run 60, rce      run 60, ECO     run 60, grade
=============================  ===============  ===============  ==============  ===============
setup at SS (ps)               +65.9            +70.1            +69.6           +30.1
hold at FF (ps)                +8.1             +8.8             +8.7            +10.2
cells after synthesis          60,616           62,368           62,234          61,912
starting utilization           45.99%           46.33%           46.33%          46.29%
reset to ``req_ready`` (ns)    0.845            0.656            0.656           0.698
mutants, all and control       96.7%, 95%       93.3%, 90%       90.0%, 90%      93.3%, 90%
=============================  ===============  ===============  ==============  ===============

The grade's setup at SS is at 1.111 ns against run 48's +57.2 ps, and its reset path had 0.986 ns in run 48. The frozen design's mutants left four survivors, the ECO's five and the grade's four (README, Open). The ECO's fifth, in the hazard compare, is caught by the ``hazard`` run's case at the overflow window's upper bound (commit 8a91616), which landed after the frozen design's and the ECO's sign-offs, and the grade's sign-off was started again on the bench with it. The frozen design took 61 minutes, most of it in the mutants, the ECO 62 minutes with its own steps, and the grade 42 minutes at 13 cores.

::

   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, record
   rst_n falls at req_ready after 0.698 ns at SS, within 1.000 ns

The whole sign-offs of the low-power revision and the derivative were not run: the first was stopped at its start to end the session, and the second never started. Their layouts are built and their floorplan checks pass, and the figures above are all that was taken of them. ``.ci/run`` from a fresh clone of commit 78cfd94 passed in 21 minutes 53 seconds, beside the ECO's sign-off.
