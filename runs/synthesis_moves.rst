Synthesis at MOVES 2, 4 and 6
=============================

The first synthesis of the full RTL was run at each of three values of MOVES to fix the parameter, with the SS libraries of all three thresholds and the functional constraints.

=====  ===========  =======  ======  =======================================
MOVES  cells        flops    macros  note
=====  ===========  =======  ======  =======================================
2      28,562       \-       14      throughput short by design, see below
4      38,601       9,492    18      chosen
6      45,911       \-       22
=====  ===========  =======  ======  =======================================

A step of MOVES moves 4,300 to 5,000 cells, more than the plan's estimate of 1,900, because each step adds two contexts with their sequencers and tail records and four hazard entries. Scan, the clock tree and repair add 10 to 20% to the cell count, which puts MOVES = 4 near 44,000 cells at sign-off. MOVES = 4 misses the requirements' 50,000 cells by about 12% with exactly 18 macros, while MOVES = 6 comes within a few percent on cells but adds four macros (22%), so MOVES stays at 4.

At MOVES = 2 a smoke test of the RTL reached about 32 GB/s, against 48.6 required, because four contexts cannot cover the 64-cycle read latency. This is listed as open in the review table.
