Throughput by R order over 1000 seeds
=====================================

Release 1.5 listed the derivative's miss with interleaved R beats by the lowest figures of seeds 1 to 12. Twelve draws of the random R order and of the written-acknowledge delays are too few to bound what the design reaches on the stated workload, so the workload was run again over seeds 1 to 1000, at each fixed acknowledge delay, at the 900 MHz grade's period and on the frozen RTL. These are runs 51 to 54 of the runs table. No RTL, testbench or layout changed, and every one of the 35,000 runs ended in BENCH PASS.

Run 51: seeds 1 to 1000
-----------------------

``make throughput-orders`` now runs seeds 1 to 1000 by default (commit cff921d): 9,000 runs of the workload on the patched RTL at 1.25 ns. They took 56 minutes at 13 side by side, because make expanded the file lists of the design description, a shell call each, in every recipe and so started only about 2.7 runs a second. With the lists expanded once (commit 406bbd6), 6,000 runs take about 10 minutes. The table step of this run first ended in a shell syntax error, since a comma in the fixed-delay note split its make condition, and it was run again on the same logs at commit c3d9dad. Figures in GB/s against 48.64:

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
2      bursts      49.74   49.74    0 of 1000
2      random      41.06   47.18    1000 of 1000
2      alternate   48.49   48.49    1000 of 1000
3      bursts      50.51   50.52    0 of 1000
3      random      46.60   50.34    339 of 1000
3      alternate   50.54   50.54    0 of 1000
4      bursts      51.04   51.05    0 of 1000
4      random      48.26   50.61    3 of 1000
4      alternate   50.63   50.64    0 of 1000
=====  ==========  ======  =======  ===========

At MOVES = 2 seed 349 gives the lowest figure with beats mixed at random, 1.59 GB/s under the lowest of seeds 1 to 12. Two IDs alternating give 48.49 GB/s at all 1000 seeds. At MOVES = 4 three seeds with beats mixed at random fall under the goal: 846 (48.26), 168 (48.51) and 406 (48.62). The run of seed 846:

::

   run workload seed 846, clk 1.250 ns, reg_clk 5.000 ns
   FIGURE axi_gbps 48.26
   steady state from edge 2306 to 9785, 14099 beats
   at most 16 moves and 19 IDs in flight, 2671 R beats that changed ID inside a burst
   BENCH PASS

At MOVES = 4 with beats mixed at random, 914 of the 1000 seeds hold all 16 move contexts at their peak and the other 86 hold 15, so the peak does not set the seeds under the goal apart from the rest. The cause of the three was not traced.

Run 52: fixed acknowledge delays
--------------------------------

The workload draws each written acknowledge 1 to 4 cycles after its completion. With ``ORDERS_ACK_DELAY`` set (commit 5a60508), each run takes a copy of the testbench in which every acknowledge of the workload comes at that delay. The copy must hold the new delay at both bounds, and the run stopped as intended on a testbench whose upper bound had been changed to 5. Seeds 1 to 1000 at each delay (commit 406bbd6, 14,000 runs, MOVES = 4 at 1 and 4 cycles only), lowest figures in GB/s:

===============  ============  ============  ================  ============
delay            MOVES = 2,    MOVES = 2,    MOVES = 4,        MOVES = 4,
                 random        alternating   random            alternating
===============  ============  ============  ================  ============
1 cycle          41.54         48.49         48.39 (1 under)   50.63
2 cycles         41.51         48.49         \-                \-
3 cycles         41.06         48.49         \-                \-
4 cycles         41.06         48.49         48.69 (0)         50.64
drawn, run 51    41.06         48.49         48.26 (3)         50.63
===============  ============  ============  ================  ============

At MOVES = 2 two IDs alternating give 48.49 GB/s at every seed and every delay, so that is the figure listed. With beats mixed at random the lowest is 41.06 GB/s, both with the delays drawn and with every acknowledge at 3 or 4 cycles. Whole bursts at 4 cycles give 49.74 GB/s at MOVES = 2 and 51.05 GB/s at MOVES = 4, as with the delays drawn. At MOVES = 4 seed 270 falls under the goal at 1 cycle (48.39).

Run 53: the 900 MHz grade
-------------------------

``make throughput-orders ORDERS_PERIOD_NS=1.111 ORDERS_GOAL_GBPS=54.73 ORDERS_MOVES="4 2"`` (commit 406bbd6, 6,000 runs) measures the patched RTL at the grade's period against its goal of 54.73 GB/s:

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 54.73
=====  ==========  ======  =======  ===========
4      bursts      57.42   57.43    0 of 1000
4      random      54.63   56.97    2 of 1000
4      alternate   56.97   56.97    0 of 1000
2      bursts      55.96   55.96    0 of 1000
2      random      46.71   52.67    1000 of 1000
2      alternate   54.56   54.56    1000 of 1000
=====  ==========  ======  =======  ===========

Seeds 611 (54.63) and 561 (54.72) fall under the goal at MOVES = 4.

Run 54: the frozen RTL
----------------------

With ``ORDERS_RTL=frozen`` (commit 3fe90e2) each run takes the frozen RTL and its own testbench in place of the patched copies. ``make throughput-orders ORDERS_RTL=frozen ORDERS_MOVES="4 2"`` (6,000 runs):

=====  ==========  ======  =======  ===========
MOVES  order       lowest  highest  under 48.64
=====  ==========  ======  =======  ===========
4      bursts      51.04   51.05    0 of 1000
4      random      48.45   50.66    2 of 1000
4      alternate   50.63   50.64    0 of 1000
2      bursts      49.74   49.74    0 of 1000
2      random      41.02   46.86    1000 of 1000
2      alternate   48.49   48.49    1000 of 1000
=====  ==========  ======  =======  ===========

Seeds 202 and 784 fall under the goal at MOVES = 4, both at 48.45 GB/s.

Result
------

Two misses now stand in ``signoff/pending``: ``moves2_interleaved_gbps`` with the figures above, and ``moves4_random_gbps`` for the few seeds at MOVES = 4 with beats mixed at random, in every configuration built at MOVES = 4. The README no longer calls release 1.5 signed off for those configurations.

===================================  ===========================  ==============================================
lowest figure, GB/s                  seeds 1 to 12 (run 46)       seeds 1 to 1000 (runs 51 and 52)
===================================  ===========================  ==============================================
MOVES = 2, mixed at random           42.65, 12 of 12 under        41.06, 1000 of 1000 under
MOVES = 2, two IDs alternating       48.49, 12 of 12 under        48.49 at every seed and every fixed delay
MOVES = 3, mixed at random           48.51, 2 of 12 under         46.60, 339 of 1000 under
MOVES = 4, mixed at random           49.85, 0 of 12 under         48.26, 3 of 1000 under
===================================  ===========================  ==============================================

Not run: fixed delays at MOVES = 3, at MOVES = 4 with 2 or 3 cycles, on the frozen RTL and at the grade's period; seeds beyond 1000; and sequences of acknowledge delays other than those that the seeds draw.
