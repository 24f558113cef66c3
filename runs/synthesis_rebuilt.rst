Synthesis of the rebuilt slot at MOVES 2 to 6
=============================================

The RTL of commit 8d80ef4, with lookup contexts ahead, four move contexts a slot and the staging pool, was synthesized at each value of MOVES with the project's synthesis script, the SS libraries of all three thresholds and the functional constraints (4 threads). MOVES 2, 3, 5 and 6 were built from a copy of ``rtl/rce.sv`` with another default, as ``make throughput-moves2`` builds its copy.

=====  ===========  ======  =================  ======  ==========
MOVES  cells        flops   cell area (um2)    macros  SLVT share
=====  ===========  ======  =================  ======  ==========
2      42,649       10,158  6,259              14      2.8%
3      51,486       11,889  7,532              16      3.7%
4      60,574       13,573  8,788              18      2.3%
5      70,639       15,360  10,156             20      3.1%
6      78,793       17,037  11,391             22      3.0%
=====  ===========  ======  =================  ======  ==========

At MOVES = 4 the first freeze had 38,664 cells, 9,492 flops and 5,744 um2. The rebuilt slot adds about 22,000 cells and 4,100 flops: eight more move contexts with their hazard entries (each entry now holds two frames), four lookup contexts that hold a move until a context is free, the per-slot pool and its R write queue of two 256-bit beats, and the wider ID routing. A step of MOVES now moves 8,000 to 10,000 cells. Every flop needs an inverter, because the scan flop that the layout swaps in has only an inverted output, so inverters (14,243) rise with the flops.

MOVES stays at 4, which gives exactly the 18 macros of the requirements. Its cell count is above the requirements' estimate of about 50,000, which MOVES = 3 would come nearer with 16 macros, but the requirements plan four moves in flight and the contexts and pool are sized for them.

At MOVES 3, 5 and 6, whose context counts are not powers of two, synthesis warns (SV-276) that reads of the context arrays by a context number may pass the end of the array. The numbers are held below the count by construction, so these reads never happen, but the warning was not removed. MOVES 2 and 4 give no such warning. Only the MOVES = 4 netlist was taken further.

In the outline fixed at the first freeze, the MOVES = 4 netlist starts at 51.67% of the L (core L 53,420 um2), against 45.98% at the first freeze and the specified 46%. The outline is locked, so the figure stands in ``signoff/pending``.
