Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case, its severity, the fix in the specification or the reason for none, and the test or run that covers it. Runs are named as the testbench names them (``test=NAME``).

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Read and write phases of a slot never overlap. At MOVES = 2 with 32-beat spans and 40 to 80 cycles of read latency, a slot reaches 76 to 88% of 51.2 GB/s.
     - serious
     - Each slot has two contexts, one a staging macro, that run independent moves. The workload's latency and span mix are stated.
     - ``test=workload`` (``axi_gbps``) at MOVES = 4, and the project test at MOVES = 2
   * - R2
     - Windows freed at the last data beat expose the span before the vector is rewritten. Page 7, line 31 grows 4 to 5, and a read of line 40 one cycle after the last data beat returns shifted data under the old vector.
     - serious
     - Windows are dropped at the vector write's W handshake. The ECO adds one line and holds them until its B response.
     - ``test=hazard``: lookups in each cycle from the last data beat to the vector W beat and after
   * - R3
     - Back-to-back lookups to one set take a way that a move is using. Set 0x34, A hits way 0, B misses one cycle later before A's busy bit is written and fills way 0.
     - serious
     - A lookup waits while an earlier lookup or fill to its set has not written its tag state. A miss with both ways busy waits holding no windows.
     - ``test=order``: dispatches to one set in consecutive cycles (hit, miss, both ways busy)
   * - R4
     - A same-page successor reads before its predecessor's writes are acknowledged, and rewrites stale sectors.
     - serious
     - A page is in flight from dispatch to completion, and intake compares against every context.
     - ``test=order`` with a slave that delays B responses and reorders them across IDs
   * - R5
     - Illegal codes 9 to 15, or reserved record bytes, are accepted from a fill. With H = 128 and codes 1, 15, 15, ..., E = 946 and the writes overrun staging into another page's chunk.
     - serious
     - A fill checks every code and the reserved bytes and is not written if it fails. The move ends with status RECORD.
     - ``test=errors``: bad records at every line position
   * - R6
     - Tag valid and busy bits survive reset. From an all-ones start every way is valid and busy, and the engine stalls.
     - serious
     - After a core reset both tag macros are cleared (256 writes) before ``req_ready`` rises.
     - gate-level runs from all ones and random starts; ``test=reset``
   * - R7
     - A core reset alone loses the configuration and cuts bursts.
     - serious
     - The configuration is copied from the register file after every core reset and changes only while drained. A change of ``META_BASE`` or ``HOME_SECTORS`` drops the cache. ``rst_n`` is asserted only with the interconnect's reset or while idle.
     - ``test=reset`` and ``test=regs``
   * - R8
     - AXI read errors are written into memory. A fill returns SLVERR and zero data, or beat 30 of a span returns SLVERR and its zeros overwrite sectors 122 to 125.
     - serious
     - The write phase starts only when every read beat has returned OKAY. A failed fill is not written, and a B error drops the way. Each ends with an error status.
     - ``test=errors``: SLVERR and DECERR on a fill, a span read, a data write and the vector write
   * - R9
     - AXI READY inputs cannot be registered at the port: beat k is taken twice when ``wready`` is high on two edges running.
     - serious
     - ``axi_arready``, ``axi_awready`` and ``axi_wready`` load their output registers through two-entry skid buffers. ``axi_rready`` and ``axi_bready`` are held high.
     - ``test=axi_stall`` with READY dropped at random; sign-off timing of those paths
   * - R10
     - Choosing MOVES by cell count alone turns on a figure that MOVES barely moves.
     - minor
     - MOVES comes nearest the requirements' size in cells and macros together.
     - the first synthesis record in runs/

Cases on the fixed plan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A processor write passes its lookup in the cycle before a move takes its window, is sent to memory up to four cycles later and is not ordered against the engine's span read. The engine stages the old data and writes it over the new.
     - serious
     - The first span AR waits ``HZ_DRAIN`` cycles after the window is taken, and the processor pipeline must order in memory every write that passed its lookup within that time.
     - ``test=hazard``: lookups from ``HZ_DRAIN`` cycles before the first span AR are all blocked; protocol model
   * - C2
     - The next move of a page starts before the compressor has written the grown line of the last one, and shifts the line's old contents over it.
     - serious
     - After an OK completion the page stays in flight until the compressor's written acknowledge (``req_written_valid`` with the request identifier).
     - ``test=order``: a second request for the page is not dispatched before the acknowledge
   * - C3
     - A cached vector goes stale when another agent repacks a page, and the next move shifts data by the old offsets.
     - serious
     - An invalidate request, ordered with the page's moves, drops the cached vector.
     - ``test=directed``: invalidate, rewrite the record, grow
   * - C4
     - With one reading move a slot, MOVES = 2 reaches about 67% of the required throughput.
     - serious
     - The first fix, two contexts a slot with a tail taking the B responses, still measured 34.08 GB/s (67%): a move held its context for 225 cycles, and one reading move a slot bounds the read channel at 2 x 32.7 / (64 + 32.7) = 68%. The slot was then rebuilt (findings A1 to A5 below): lookup contexts ahead, four move contexts a slot, one hazard entry a move and a staging pool of 128 beats a slot.
     - ``make throughput-moves2`` and ``make phases-moves2``
   * - C5
     - A single request channel carrying the written acknowledge deadlocks when the queue is full of requests for pages that wait for it.
     - serious
     - The acknowledge has ports of its own and needs no queue entry.
     - ``test=order`` with a full queue
   * - C6
     - A configuration change waits for an idle point that never comes under sustained traffic.
     - minor
     - A waiting change stops dispatch until the moves in flight complete.
     - ``test=regs``: a register write during traffic

Findings on the rebuilt slot
----------------------------

The rebuilt slot was reviewed the same way, after the first sign-off had measured 34.08 GB/s at MOVES = 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The budget at MOVES = 2 left out the fill and the waits for R and W. With a workload over 512 pages every move misses, and a context living 298 cycles (fill 66, waits for W and R of about 22 and 20) needs 8.5 of 8 contexts, 46.1 GB/s.
     - serious
     - Lookup, fill and checks run in lookup contexts ahead of the move contexts, with fill IDs of their own, and a move context is bound at the take of its hazard entry. The workload's page set is stated (40 pages in 40 sets, 14% of requests miss, all in the first round), and the contexts and the pool are sized by the bench at MOVES = 2 and 4.
     - ``make throughput-moves2`` and ``test=workload`` (``bench_axi_gbps``), with ``make phases-moves2``
   * - A2
     - A read error left the extent, the entry and stray R beats behind. At MOVES = 2 a 44-beat read with SLVERR on beat 5 frees neither the 44 beats nor the entry, and beats 6 to 43 on the reused ID land as the next page's data.
     - serious
     - On a read error the move context issues no further AR, waits for the last beat of every burst it issued and discards them, and only then frees its extent, its entry and its ID and completes. ``STATUS.IDLE`` counts issued bursts.
     - ``test=readerror``: SLVERR and DECERR on the first, a middle and the last beat of spans and fills, each followed by a move on the same ID; ``test=pool``: read errors on different beats in every context, then spans that need the whole pool
   * - A3
     - The outline was to be fixed after the rebuilt design's sign-off, so sign-off would run on one outline and the freeze fix another.
     - serious
     - Revisited on release 1.0. Keeping the first freeze's outline broke the rule that the outline is fixed at RTL freeze from the starting utilization: the second freeze has 53% more cell area, and release 1.0 starts at 51.67% of the L against 46% (``make check-floorplan`` on its layout). The outline is derived again from the second freeze's synthesized cell area at 46% (275.832 x 275.940 um, locked ``die_area_um2`` at most 76,200), and the design is closed, taken through the ECO and released again in it. RTL freeze is declared once the rebuilt RTL passes the bench and its first synthesis, before closure.
     - ``make check-floorplan`` (outline and starting utilization, no pending row) and the locked goal in every sign-off run of the new outline
   * - A4
     - Interleaved R bursts of two IDs collide with the write phase's staging reads. Two moves of a slot whose extents start at even beats, with R beats alternating, write macros 0, 0, 1, 1, and the write phase runs at half rate.
     - minor
     - Even beats lie in one macro and odd beats in the other, each slot has a two-entry R write queue, and the interface states that the memory side may interleave R beats of different IDs at any beat.
     - ``test=workload`` with ``+rorder=alternate`` (a bench run of its own), and ``test=random`` with R interleaved at random
   * - A5
     - The ID width and the vector write's ID did not follow the contexts. MOVES = 6 needs 24 move IDs on 4 bits, and the vector write named the slot's ID, which no longer exists.
     - minor
     - The ID width is the bits of 4 x MOVES + 4 (5 at MOVES = 4), and the vector write uses the move's own ID.
     - synthesis at MOVES = 2 to 6 (runs); ``test=border``: the vector write's AW after the move's data AWs on the same ID, B reordered across IDs


Findings on the 900 MHz grade
-----------------------------

One reviewer worked the grade's budgets, limits and mode changes by arithmetic. Each finding is now covered by the grade's own runs (runs 28 and 29, records in runs/grade_900.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The testbench set the register clock to four core periods. With ``+period_ns=1.111`` it ran ``reg_clk`` at 4.444 ns, so no run applied the mode's 5.0 ns, and the sign-off power check refuses a clock faster than its mode's period.
     - serious
     - The testbench takes the register clock's period from ``+reg_period_ns`` (5.0 ns by default). Every minimum-length reset lasts 16 ``clk`` cycles or 4 ``reg_clk`` cycles at the nominal periods, whichever is longer, which is 20 ns at 900 MHz.
     - every run at ``+period_ns=1.111`` with ``reg_clk`` at 5.0 ns, in both simulators (run 25); the grade's bench check (16 of 16 at 1.111 ns) and power check on the workload at 1.111 ns (run 29)
   * - S2
     - The starting utilization was left free. The 800 MHz netlist starts at 45.97%, and a netlist synthesized 5% larger for 900 MHz would start at 46.7% in the same outline.
     - serious
     - The grade starts from a netlist no larger than the 800 MHz one (about 8,804 um2 of cells at most) and closes timing after the start of placement.
     - ``make grade-check-floorplan`` and ``make grade-check-routed`` on the grade's layout, which also hold its netlist to the delivered one's cell area: 8,781.7 um2 against 8,785.4 um2, starting at 45.96% (runs 28 and 29)
   * - S3
     - The port budgets were scaled with the period. 440, 560 and 625 ps became 392, 498 and 556 ps, 48 to 69 ps kinder to the block, while a neighbour's clock-to-output and wire do not shrink.
     - serious
     - The specification's 440, 560 and 625 ps and 2.5 ns stay. The block's own share loses the whole 139 ps.
     - the grade's locked limits and the sign-off command's sdc and slack checks, which passed in runs 28 and 29
   * - S4
     - The throughput goal was rounded down. 95% of 64 bytes a 1.111 ns cycle is 54.73 GB/s, and the draft gave 54.7.
     - minor
     - The goal is 54.73 GB/s.
     - ``bench_axi_gbps`` at least 54.73 in the grade's sign-off: 57.43 GB/s (runs 28 and 29)
   * - S5
     - The scan ports' budgets in ``func`` were 30% of the shift period, 3.0 ns of output delay on the core chains' ports against a 1.111 ns clock.
     - minor
     - Scan ports keep 30% of their own clock's period in each mode (333 ps in ``func`` for the core chains).
     - the grade's functional constraints (333 ps on the core chains' ports) and the sign-off command's sdc and slack checks (runs 28 and 29)

Findings on the low-power revision
----------------------------------

One reviewer worked the revision's floorplan rule, its clock gates against the kit's cells and the tree, the scan path through the gates and CI's time. Each finding is covered by the revision's own runs (runs 32 to 38, record in runs/low_power.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The floorplan check would fail the revision's smaller netlist. A gated trial netlist of 8,341 um2 starts at 45.23% of the unchanged L, and the check holds 46.0% within 0.5.
     - serious
     - For ``rce_lp`` the check takes the 46% from the netlist that fixed the outline (``--outline-netlist``), holds the revision's cell area to at most the delivered 8,785.4 um2 and prints the revision's own starting utilization. Nothing is added to the netlist to raise it.
     - ``make lp-check-floorplan`` in CI and ``make lp-check-routed`` in the revision's sign-off: 45.97% on the outline's netlist, 45.22% on the revision's 8,335.6 um2 (runs 33 and 38); the check's tests fail on an outline netlist off target and on a netlist over the bound
   * - P2
     - An x1 RVT clock gate at a leaf breaks the slew limit and spreads skew between corners. It reaches 60 ps at TT at about 6.5 fF, and its delay spreads about 32 ps from SS to FF against 12 to 15 ps for LVT buffers, so a leaf balanced at SS is early at FF and every path out of it loses that hold.
     - serious
     - Every gate is sized by its load once the tree stands, from the LVT gates of drive 2 to 5 (60 ps at SS at most), and keeps that size through the repairs.
     - the clock report's slew at every corner and mode, hold at FF in the revision's sign-off and the hold-buffer count against the delivered 1,021: run 37 failed on 61.4 ps at TT behind one gate sized on the placement's estimate, and with the gates sized for 50 ps at SS run 38 reads 42.1 ps at TT, hold at FF +8.8 ps and 1,869 hold buffers (runs/low_power.rst)
   * - P3
     - CI would pass 20 minutes. It took about 17, and the revision's synthesis, placement, equivalence, early run and checks add about 4 to 5.
     - minor
     - The revision's CI part leaves out the bench, since the ECO's bench is the same run, and the configurations' parts run side by side after their shared inputs, each tool at its own pinned thread count.
     - ``.ci/run`` from a fresh clone with an empty home folder: 9 minutes 42 seconds at commit 60806f1 and 10 minutes 24 seconds at commit e26ce65, each beside a sign-off run
   * - P4
     - A clock gate whose test enable was left tied low passes every check in CI. Equivalence holds ``scan_en`` at 0, so a tied-low test enable matches, and only the scan shift simulation, outside CI, fails, and only when that gate's enable is low during shift.
     - minor
     - The layout's scan step joins every gate's test enable to ``scan_en``, and the placed-design check in CI requires the test enable of every clock gate (spares aside) to reach ``scan_en``.
     - ``make lp-check-floorplan`` in CI (486 gates at placement) and its test on a netlist with one gate's test enable on a tie cell; the scan shift of every chain in the revision's sign-off, and its planted fault with one inferred gate's test enable tied low, where it fails (runs 37 and 38)

Findings on the derivative at MOVES = 2
---------------------------------------

One reviewer worked the derivative's throughput in each R order, its outline and floorplan against the delivered stage scripts, the bump lattice on the new L, and what the integration notes must say. Each finding is covered by the derivative's own runs (runs 41 to 44, record in runs/moves2.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At MOVES = 2 the throughput holds only when R bursts return whole. R beats interleaved at random across IDs gave 44.17 GB/s and R beats alternating at every beat 48.49 GB/s, both under the goal, while the sign-off figure comes from the workload with whole bursts. The interleaved figures were older than the bench merge.
     - serious
     - The figures of MOVES = 2, 3 and 4 in each R order are measured on the patched RTL over 1000 seeds and at each fixed written-acknowledge delay from 1 to 4 cycles after the completion. A slot's move may write ahead of an older move still reading (W1 to W5), which brings MOVES = 4 over the goal in every order at every seed. The interleaved figures at MOVES = 2 stand as a miss of the goal, listed in ``signoff/pending``. The integration notes point a chip that interleaves reads to the MOVES = 4 block.
     - ``make throughput-orders`` over seeds 1 to 1000 (run 61), lowest figures: 49.72, 41.07 and 47.88 GB/s at MOVES = 2, 50.48, 46.71 and 50.52 at 3, 51.05, 48.71 and 50.63 at 4 (bursts whole, mixed at random, alternating), none under the goal at MOVES = 4, which the target now holds. With each fixed acknowledge delay from 1 to 4 cycles (run 62) the alternating figure at MOVES = 2 is 48.13, 48.13, 48.13 and 47.88 GB/s at every seed. The miss at MOVES = 2 stays open.
   * - D2
     - The throughput goal was rounded down. 95% of 51.2 GB/s is 48.64, and the locks said 48.6, so 48.62 would have passed.
     - minor
     - 48.64 in the derivative's lock, in the 800 MHz locks and in the project's MOVES = 2 targets.
     - ``bench_axi_gbps`` in every 800 MHz configuration's sign-off (run 44), ``make throughput-moves2``, ``make eco-throughput-moves2`` and ``make throughput-orders``
   * - D3
     - The feed-point script drops the north row of VDD bumps. At H = 228.960 um the sixth VDD row of the delivered lattice lies on the core's top edge, and a VDD column stands 1.6 um from the notch's west edge, so its pads straddle it.
     - minor
     - The lattice's origin is chosen for the new L (the fourth VDD strap, 7.02 um from the south edge), so that every column keeps a pad clear of the notch's west edge and every row a pad clear of the notch's south edge, and the north row lies 3.8 um under the core's top edge. The plan gives the bump counts.
     - the derivative's IR check with 24 VDD and 21 VSS bumps (run 43), read at the vector and tag macros
   * - D4
     - The delivered staging formulas squeeze the shifter. With four staging macros the two-row formula puts them all in the lower row and leaves a 10.8 um band to the south edge, and the settings named eight staging macros.
     - minor
     - One row of four on a band of 36.72 um, the delivered figure. The macro stage counts the rows from the netlist's staging macros and the derivative's settings give its own macro counts.
     - the first placement's timing, congestion and 256-bit wire a bit (run 41), and the floorplan check's macro counts in CI
   * - D5
     - No room for the register file at the north end of the west edge. By the delivered row rule the upper row spans x 8.64 to 134.2 um and leaves a 4.3 um strip in front of the 103 register and test pins.
     - minor
     - The upper row holds two vector pairs only, from x 41.04 um, which leaves a corner of 36.7 x 47.5 um to the register file. The tag pair moves to the lower row, next to the request pins.
     - the first placement's picture and the register port's paths (runs 41 and 43)
   * - D6
     - "Two moves in flight" misdescribes the derivative. MOVES = 2 runs two slots of four contexts, so up to 8 moves are in flight, 8 pages can be blocked and 12 AXI IDs can be outstanding.
     - minor
     - The derivative is named by its parameter, MOVES = 2, and the integration notes give its moves in flight, blocked pages and IDs.
     - doc/integration.rst and doc/interface.rst; the testbench's peak counts at MOVES = 2 (8 moves and 12 IDs in flight, run 42)

Findings on the write order
---------------------------

One reviewer worked the change that lets a slot's move write ahead of an older move still reading, and the return of extents to the staging ring, through the plan alone: the ring and the order queue, error moves, deadlock, hazards and completion, AXI order and the budgets. Each finding is covered by the runs of the change (record in runs/write_order.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A move passes, then the older one fails. A reserves beats 0 to 9 and B beats 10 to 49. B passes and has read beats 10 to 24 when A's read fails and A frees its extent whole. The plan freed the oldest extent's beats as they are read, and a younger extent whole once read out, so beats 10 to 24 were never freed, and a later span of more than 113 beats would wait for ever.
     - serious
     - The ring's tail is the first beat of the oldest extent that its write phase has not yet read, so an extent that becomes the oldest during or after its write phase frees the beats already read at once. The RTL counts the beats each context has read and frees them when its extent becomes the oldest.
     - the write-pass case of ``contexts`` in every slot, with the older move's read failing while the younger one writes and after it completes, then a 127-beat span in every context, and the planted fault ``pass_release``, on which ``contexts`` fails in the sign-off command (run 59); the pipeline model's ring checks (``make model``)
   * - W2
     - The pipeline model still checked the old rule. Its order check required staging reads in the order of the reservations, and its choices said that a write phase starts once every older move has started writing, so its pass was a pass of the old rule.
     - serious
     - The pipeline model takes the new rule: the pass condition, the read-out flags and an order queue that can fill. Its order check is replaced by checks on the ring.
     - ``make model``: all eight runs as expected, ``pipeline`` passing with the new rule (964,033 states) and ``pipeline_passed_free`` giving its counterexample
   * - W3
     - The bound on the order queue was wrong. With A's R beats held back, the other three contexts can pass A seven times, so the queue fills with A and 7 read-out extents and binding stops with three contexts idle. An entry taken at the reservation, with binding checked against a full queue, would let a second move bind into a queue that the first one fills.
     - minor
     - The queue has one entry a context, taken at binding, and a context whose extent waits behind an older one stays bound until the extent returns, so the queue cannot fill and a bound move never waits for an entry. A queue of 8 that let such a context take a new move added 504 um2 of cells and took the frozen netlist's starting utilization to 46.83% of the fixed L (run 59).
     - the pipeline model, whose order queue has one entry a context and whose contexts stay bound until their extents return (``make model``); the floorplan check of the frozen layout at 46.33% (run 60)
   * - W4
     - The hold of a passing move's extent was stated too short. B passes A at t0, the other three slots then queue 127-beat jobs, and A, read out only after them, holds B's extent about 440 cycles, not the rest of its read and its writes.
     - minor
     - The plan bounds the hold by the older move's remaining read, its wait in the write job queue (up to one span of each other slot) and its writes, and the phase probe measures the pool's occupancy.
     - ``make phases-moves2``: 171.9 of 256 staging beats reserved on average at MOVES = 2 (run 55)
   * - W5
     - The longest span could be starved. A holds 60 beats of a slot and C, bound next, needs 127. If later short moves could reserve past C, they would pass, complete and bind again while the pool never empties.
     - minor
     - Reservations follow the order queue, so a move that waits for room holds back every later reservation of its slot. The RTL reserves only at the queue's reservation pointer, and the plan now says so.
     - the 127-beat span among short moves in ``contexts``, and the pipeline model, which takes reservations in bind order

Checked and found sound by the reviewer: the ring's contiguity and its wrap at 128 beats with even and odd beats in the two macros, the longest span of 127 beats, error moves (a failed younger move waits for the older extents, a failed older move frees at once, and no R beat lands in a freed extent), empty spans, deadlock (the oldest extent always belongs to a failed move, freed at once, or to a live move that can progress), the oldest staged move offered first, hazards and completion (release after the vector write's B does not depend on the write order, moves in flight are of different pages, same-page order and the written acknowledge are unchanged), one span written at a time with W in AW order, each vector write after its own span's last AW, B responses counted by ID, and the throughput arithmetic (99.1%, 34.7 cycles a move, 6.0 busy contexts, 127 beats reserved).
