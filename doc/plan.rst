Plateau-RCE specification
=========================

Plateau-RCE is the relocation engine of a memory compression controller. When the compressor finds that a recompressed line of a packed 4 KB page has grown, the engine shifts the rest of the page's data to make room, spilling into the page's overflow chunk, and rewrites the page's size vector. It reads and writes memory over a 256-bit AXI4 master, and it tells the processor's request pipeline, through two hazard lookup ports, which memory blocks are being moved. One engine serves each DDR5 channel.

The block is ``rce``, one flat ASAP7 layout at 800 MHz with about 50,000 standard cells and 18 SRAM macros at four moves in flight. Its ports, registers and every outcome seen at them are given in the Plateau-RCE interface document. This document gives the function, the structure behind it, and the sizes and margins it is built to.

Data layout
-----------

A page has 64 lines, and line i takes c(i) sectors of 8 bytes, from 0 to 8. The 64 four-bit codes form the size vector, 256 bits, which is one AXI beat. The page's packed data is one stream of at most 512 sectors. Line i starts at stream sector O(i), the sum of c(0) to c(i-1), and the stream ends at E = O(64).

The first H sectors of the stream (``HOME_SECTORS``) lie in the page's home frame, and the rest in its overflow chunk, a 4 KB frame at ``OVF_BASE + 4096 * ovf``. H is a multiple of 4 from 128 to 512, so a 32-byte beat never spans the two regions. With legal codes E is at most 512 and the overflow part at most 384 sectors (3 KB), so it never leaves its chunk.

Each page has a 64-byte record at ``META_BASE + 64 * page`` with its size vector in bytes 0 to 31 and its 12-bit overflow index in bytes 32 and 33.

A move
------

A grow request for line L of page p from size ``old`` to ``new`` is carried out in these steps. Steps 2 to 4 run in one of four lookup contexts, ahead of the move contexts, and steps 5 to 10 in a move context.

1. Intake queues the request. It dispatches the oldest request whose page has no move in flight, no older queued request and no written acknowledge outstanding, once a lookup context is free and no configuration change is waiting.
2. The size-vector cache looks up p. A hit marks the way busy. A miss fills the least recently used way of the set that is not busy, with a 2-beat read of the record under the lookup context's own AXI ID. A fill is written only if every code is at most 8, the reserved bits are 0 and both beats return OKAY. A miss whose set has both ways busy waits. A lookup waits while an earlier lookup or fill to its set has not written its tag state, so two moves never take one way.
3. The request is checked against the vector: ``old`` must equal c(L), ``new`` must be above ``old`` and at most 8. Reserved bits and the opcode are checked at intake. A failed check completes the request from the lookup context with an error status, and so does an invalidate request.
4. The offset generator forms S = O(L + 1), E = O(64) and d = new - old. The span [S, E) moves to [S + d, E + d). The lookup context then holds the move, with its way busy, until a move context is free.
5. The move is bound to a free move context. In the same cycle its hazard entry is taken, with a home window and an overflow window that cover stream sectors [S, min(E + d + 8, 512)) in the home frame and in the overflow chunk, each only where that range has sectors. The window ends one line past the shifted span, so that a write to the line after the span is held too.
6. The move reserves the beats of its span in its slot's staging pool. From ``HZ_DRAIN`` cycles after the take, the span read fetches every beat that holds a sector of [S, E) into the reserved beats, in bursts of up to 16 beats under the context's AXI ID.
7. Once every read beat has returned OKAY and has been written into the pool, the write phase reads the beats in order through the funnel shifter and writes every beat that holds a sector of [S + d, E + d), with strobes on exactly the new span's sectors. A read error ends the move with no write, once the last beat of every burst that the move issued has arrived.
8. The new vector is written into the busy way and to the record, with the context's AXI ID, after the span's last AW.
9. The hazard entry is released at the move's completion, which follows the vector write's B response. In the frozen design, before the ECO, it was released at the vector write's W handshake, and its windows ended at E + d.
10. Once every B response of the move has arrived the way's busy bit is cleared, the completion is sent and the move context is free. After an OK completion the page waits for the compressor's written acknowledge before its next request is dispatched.

The written acknowledge exists because the request carries no line data. The compressor writes the grown line at its new offset after the completion, and a second move of the same page dispatched before that write would shift the line's old contents over it. The acknowledge table holds 8 pages. An entry is taken at the OK completion, not at dispatch, so that all 4 x MOVES move contexts can hold grows at once, and an OK completion waits while the table is full. An invalidate request follows the same order and clears the page's cached way, so that another agent can rewrite a record and have the next move read it again.

Units
-----

=====================  ============================================================================
module                 function
=====================  ============================================================================
``rce``                top: reset synchronizers, units, macros, clock gates, port registers
``rce_intake``         request queue of 8, request checks, same-page order, written acknowledge table, dispatch
``rce_lookup``         four lookup contexts: lookup, fill, record and request checks, offsets, binding to a move context
``rce_svc``            size-vector cache: lookup, tag compare, way select, fill and its check, update, LRU
``rce_offsets``        running sums of the codes, S, E, d, and the two windows, in three stages
``rce_slot``           one slot: four move contexts, the staging pool and its R write queue (MOVES instances)
``rce_shifter``        staging read select, 32-byte funnel shifter, write data and strobes
``rce_axi``            AR and AW arbitration, R and B routing by ID, W order, port registers and skid buffers
``rce_hazard``         hazard entries (4 x MOVES, one a move context) and the two lookup pipelines
``rce_regs``           register port, register file, configuration and status crossing
``rce_sram_*``         wrappers of the three macros
``rce_clock_gate``     wrapper of the integrated clock gate
``rce_sync``           two-flop synchronizer, also used as the reset synchronizer
=====================  ============================================================================

A request whose vector is ready waits in its lookup context for a move context, so the read latency of a fill and the checks never hold a move context. Each slot runs four move contexts, 4 x MOVES in all. A move context is bound from the take of its hazard entry to its completion, and holds the move's sequencer, its AXI ID, its hazard entry and its extent of the staging pool. At MOVES = 4 there are 16 move contexts and 16 hazard entries, and 20 AXI IDs with the four fill IDs.

The staging pool of a slot is its two macros taken as one ring of 128 beats (4 KB, the longest span), even beats in one macro and odd beats in the other. A move with a span takes an entry of the slot's order queue when it is bound, one entry a context, in binding order. Reservations follow the queue, so a move that waits for room in the pool holds back every later reservation of its slot, and a long span is never passed by short ones. A move reserves exactly the beats of its span before its first AR. Extents return to the ring in the queue's order. The ring's tail is the first beat of the oldest extent that its write phase has not yet read, so the oldest extent's beats are freed as they are read, and an extent that becomes the oldest during or after its write phase frees the beats already read at once. A move that ends without writes frees its whole extent once every older extent of the slot is free. A move with an empty span reserves nothing and takes no entry. An R beat is never refused. It is written into its macro at once, or, when the write phase reads that macro in the same cycle, into the slot's short R write queue, which writes it in a later cycle.

The write phase of a move starts only when every beat of its span is in the macros. Each slot offers the write channel its oldest move whose span is all in staging. That move may pass an older move of its slot that is still reading only while no write job is queued and the shifter is not writing a span, that is, when the write channel would otherwise stand idle. With R beats of many IDs mixed at random the oldest move of every slot can finish its read after younger ones, and the write channel then stood idle while R ran at a beat a cycle. A passing move completes, but its context takes no new move until its extent has returned, so the queue never holds more entries than the slot has contexts. Moves of one slot may therefore write in any order. Every move is of a different page, and each move's vector write follows its own data writes on its own ID, so the order between moves is free at the AXI port.

Memories
--------

===================  =====  =================================================  ===============
macro                count  use                                                size (um)
===================  =====  =================================================  ===============
fakeram_256x64       8      vectors, 2 ways x 4 macros x 64 bits, 256 sets     16.72 x 42.0
fakeram7_256x34      2      per way: tag (20), valid, busy, overflow index     8.93 x 42.0
fakeram7_64x256      8      staging, two a slot as a pool of 128 beats         33.25 x 46.8
===================  =====  =================================================  ===============

The set index is page[7:0] and the tag page[27:8]. LRU state (one bit a set) is kept in flip-flops. Every macro is single-ported. A staging macro can be asked for an R write and a write-phase read in one cycle, and the R write then waits in the slot's R write queue.

The kit has no model of fakeram7_64x256, and its models of the other two OR a write into the old word. The project's own models replace the word on a write and hold the read data on a cycle without a read. The macro Liberty views are typical-only and take a 10% derate, so every SRAM timing figure here is an estimate.

Clocks, resets and modes
------------------------

============  ========  =======  =========================================
clock         func      shift    domain
============  ========  =======  =========================================
``clk``       1.25 ns   10 ns    everything but the register file
``reg_clk``   5.0 ns    10 ns    register port and register file
============  ========  =======  =========================================

The clocks are asynchronous. The configuration crosses to the core, and the status back, over a four-phase request and acknowledge handshake with held data. The request and the acknowledge each pass a two-flop synchronizer, and nothing else crosses.

Each reset is asserted asynchronously into a two-flop synchronizer and released synchronously. Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. ``test_mode`` bypasses both synchronizers. Because the synchronous resets act only at the next edge, the outputs that accept a transfer (``req_ready``, ``axi_rready``, ``axi_bready`` and ``reg_ack``) are masked by their domain's reset after their registers, so that each falls with the reset pin. That path runs through the synchronizer's clear, which static timing does not cover, so ``make reset-path`` bounds it to 1.0 ns at SS on the routed layout.

The minimum lengths follow from what each reset must clear. The core reset must pass its synchronizer (2 cycles) and reach every flop (1 cycle), and it must also hold the core's acknowledge low long enough for the register side to see it fall (2 ``reg_clk`` cycles through the synchronizer) so that a transfer cut by the reset restarts cleanly. With margin this gives 16 ``clk`` cycles and 4 ``reg_clk`` cycles, whichever is longer. The register reset is bounded the same way from the other side. A transfer cut by either reset is repeated whole, since the register side sends the full configuration on every round and the core takes it only when it differs from its own.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and the clock gates are open through their test enables. There are 8 scan chains: chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``. The synchronizers' flops are not scanned.

Sizes and margins
-----------------

Hazard compare cycle
   The lookup is registered at the port and compared in the next cycle. The cycle is 1250 ps less 40 ps of uncertainty, and with 5% OCV on the launch and capture clocks about 1150 ps remain. Each entry holds two frames, the home frame and the overflow chunk, so each lookup's 40-bit address fans out to 32 frame compares at MOVES = 4 and to the two of the entry being taken. The path is clock-to-output (about 50 ps), the buffered fan-out (about 200 ps), a 28-bit equality beside a 7-bit window compare done as numbers (about 250 ps), an OR over 34 terms (about 120 ps) and the output register's setup (about 30 ps), near 650 ps at SS. At MOVES = 6 the fan-out reaches 48 compares and the path about 700 ps.

Vector cycle
   The tag and vector macros are read in one cycle, and the next cycle holds the tag compare and the 256-bit way select into registers: 218 ps of macro clock-to-output plus 10%, two 20-bit compares and a 2:1 select, about 640 ps.

Port paths
   Every input is registered at the port and every output leaves a register (the four outputs masked by a reset pass one AND gate after it), so each budget leaves at least 440 ps for the wire and the port's buffer. The exceptions are ``axi_arready``, ``axi_awready`` and ``axi_wready``, which load their channel's output register through a two-entry skid buffer. They have 1250 - 625 - 40 = 585 ps to the register enables, of which about 240 ps is used at SS.

Throughput
   One R beat and one W beat a cycle are 51.2 GB/s together, and the workload must reach 95% of it. The workload (``workload`` in the testbench, written by ``model/make_vectors.py``) moves random lines of 40 pages, one in each of 40 cache sets, in 7 rounds of one request a page in shuffled order, 280 requests in all. Its codes are uniform from 0 to 8, the read latency is 64 cycles and the memory applies no backpressure. B responses come 4 cycles after a burst's last W beat, written acknowledges 1 to 4 cycles after the edge at which ``cpl_valid`` is sampled 1, and the goal's figure is taken with each read burst returned whole. The figure counts the R and W beats between the completions at one eighth and at seven eighths of the run (the 35th and the 245th of 280), over the time between them. Each page misses once, in the first round, so 40 of 280 requests miss (14%) and the steady state that the figure measures has next to no misses. A move reads 32.4 span beats and writes 32.3 span beats on average. With the fills on R and the vector write on W, R carries 32.7 beats a move and W 33.3, so with W saturated the figure is (32.7 + 33.3) / (2 x 33.3) = 99.1%. W may be idle for only about 1.4 cycles a move.

   A move context lives from the take to the completion: ``HZ_DRAIN`` (16 cycles), the read latency and the span read (97), a wait for the W channel (about 22), the writes (34), the B responses (about 20) and the handovers between steps (about 18), near 207 cycles. At 95% the two channels carry 1.9 beats a cycle, one move each 66 / 1.9 = 34.7 cycles, so 207 / 34.7 = 6.0 contexts are busy on average. MOVES = 2 gives 8 and MOVES = 4 gives 16. The lookup, the fill and the offsets run in the lookup contexts and add nothing to this life. These figures are estimates, and the phase probe (``make phases-moves2``) measures where the cycles go.

Staging pool
   A move holds its reserved beats from the reservation, before its first AR, until the write phase reads them, on average the latency, the reads, the wait for W and half the writes, about 136 cycles for 32.7 beats. One move each 34.7 cycles gives 32.4 x 136 / 34.7 = 127 beats reserved on average, of 256 at MOVES = 2 and 512 at MOVES = 4. The longest span, 127 beats, fits one slot's 128. A move that passes an older one keeps its extent until the older extent has been read out: the rest of the older move's read, its wait in the write job queue (up to one span of each other slot) and its writes. The figures above are estimates, and the phase probe measures the pool's occupancy.

Hazard entries
   One entry a move context, 4 x MOVES entries. An entry is held from the take to the vector write's W handshake, about 169 cycles, so 4.9 entries are held on average under the frozen release rule and about 5.4 with the ECO's release after the B response, of 8 at MOVES = 2.

AXI IDs
   Each move context has its own ID and each lookup context its own fill ID, so the ID width is the bits of 4 x MOVES + 4: 4 bits at MOVES = 2 and 3, 5 bits at MOVES = 4 to 6.

Cell count and MOVES
   MOVES is chosen after the first synthesis to come nearest 50,000 cells and 18 macros, and stays at 4. The design must build and meet the throughput at MOVES = 2 as well. The synthesized cells and macros at MOVES = 2 to 6 are recorded in the runs.

Outline
   The outline is an L: the bounding box W x H less a notch of 0.4 W x 0.45 H at the north-east corner, where the compressor sits. The core is the L inset by a 2.16 um margin on every side, so for a square box of side s its area is (s - 4.32)^2 - 0.18 s^2. The outline is fixed at RTL freeze from the starting utilization of 46% over the macros and the synthesized cells.

   The second freeze synthesizes to 8,787.5 um2 of standard cells, and the 18 macros take 18,816.8 um2, so the core must be 27,604.3 / 0.46 = 60,009 um2 and s = 275.80 um. W is taken up to the next site (0.054 um) and H to the next row (0.27 um), and the notch's sides are rounded to the nearest site and row:

   ====================  ====================  ===========================
   size                  second freeze         first freeze (release 1.0)
   ====================  ====================  ===========================
   W x H                 275.832 x 275.940 um  260.442 x 260.550 um
   notch                 110.322 x 124.200 um  104.166 x 117.180 um
   bounding box          76,113 um2            67,858 um2
   L                     62,411 um2            55,652 um2
   core L                60,046 um2            53,420 um2
   starting utilization  45.97%                51.67% at the second freeze
   ====================  ====================  ===========================

   The first freeze's outline came from 5,744 um2 of cells and stays only in release 1.0. The write order of release 1.6 adds about 205 um2 of cells to the frozen RTL, which then starts at 46.33% of the same L (9,002.0 um2 of cells), within the 0.5 point that the floorplan check allows. The outline is not derived again, because the locked goal and the processor's floorplan hold it. The floorplan stage prints the outline and the starting utilization, and ``make check-floorplan`` holds both to these figures.

Power
   For the IR analysis each active 64x256 or 256x64 macro takes 3 mW and each 256x34 macro 1 mW, 50 mW at MOVES = 4, plus the logic at the workload's activity. The static drop must stay within 3% of the supply on VDD and on VSS, with the feed points where the die's bumps would be.

   The block is fed from a micro-bump array over it. Each rail's bumps form a square lattice of 43.2 um, four pitches of the M9 straps, so that every bump stands on a strap of its own rail, and the VSS lattice is offset from the VDD lattice by half a pitch in both directions. Neighbouring bumps are then 30.5 um apart, and a 16 um pad leaves 14 um between pads. The L holds 40 VDD and 30 VSS bumps, since the notch removes part of the lattice. The pads of the west column and of the north row of VDD bumps overhang the edge by about 2 um, so the four bumps of that row feed the block at two points each instead of three. At the workload's power of about 105 mW, 150 mA flows in each rail, under 6 mA a bump. The grid spreads the current from the bumps on M9 and M8 straps 1.8 um wide, a VDD and VSS pair every 10.8 um, down through M7 to M5 straps and the M1 and M2 rails.

Floorplan
---------

The data flow sets the floorplan. The 256-bit paths run between the AXI data pins on the south edge, the R capture and W registers, the shifter and the staging macros, so the staging macros sit in the south band in two rows of four, the two macros of each slot mirrored so that their pin edges face a common channel, with the shifter and the data registers between them and the south edge. These paths never turn the L's inner corner.

The vector and tag macros stand in the west arm against the notch's west edge, next to the request pins on the notch's inner edges. The lookup pipeline and the offset generator lie between them and the inner corner, where intake also sits. The hazard table lies against the west edge in front of its lookup pins, and the register file and its crossing at the north end of the west edge. Each slot's pool logic and R write queue sit in the slot's channel beside its staging macros. The move contexts of all slots lie together in the west arm, between the lookup contexts and the AXI control pins at the south-west, because their widest connections are the bind bus from the lookup contexts, the AR and AW arbitration and the cache's tag write, not the staging macros. Placing each slot's contexts beside its macros lengthened the wire by a quarter and crowded the 256-bit band without gaining timing (run 14). The lookup contexts lie under the vector macros, and the hazard table against the west edge in front of its lookup pins, each started there by a placement region that is lifted before timing-driven placement.

Macros are placed R0 or MY, since all their pins are on one edge in M4. Signals route on M1 to M7, and M8 and M9 carry only power.

Speed grade: 900 MHz
--------------------

The block is also built for DDR5-7200 channels, whose memory controller runs at 900 MHz. The grade, configuration ``rce_900``, is the delivered function (the second freeze's RTL with the ECO's patch, MOVES = 4, all 18 macros) with ``clk`` at 1.111 ns. It keeps the 800 MHz block's outline, pins and their order, macro places, power grid and bumps, so that it drops into the same place on the die. ``reg_clk`` stays at 5.0 ns, ``shift`` runs both clocks at 10 ns, and the uncertainty, the 5% OCV and the macros' 10% derate are those of the 800 MHz block. The RTL is not changed for the grade.

The port budgets are the neighbours' clock-to-output and wire, which do not shrink with the clock, so they stay at the specification's times and the block's own share of each cycle loses the whole 139 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - budget
     - 800 MHz
     - 900 MHz
     - rule
   * - cycle less setup uncertainty
     - 1,210 ps
     - 1,071 ps
     - period - 40 ps
   * - the same with 5% OCV on both clocks
     - about 1,150 ps
     - about 1,017 ps
     - hazard compare (about 650 ps) and vector cycle (about 640 ps) fit
   * - compressor ports, the block's share
     - 770 ps
     - 631 ps
     - period - 440 - 40 ps
   * - hazard ports, the block's share
     - 650 ps
     - 511 ps
     - period - 560 - 40 ps
   * - AXI ports and the READY paths, the block's share
     - 585 ps
     - 446 ps
     - period - 625 - 40 ps (about 240 ps used at SS at 800 MHz)
   * - register port
     - 2.5 ns on ``reg_clk``
     - 2.5 ns on ``reg_clk``
     - unchanged
   * - scan ports of chains 0 to 6 in ``func``
     - 375 ps
     - 333 ps
     - 30% of the period
   * - crossing and reset-pin bounds
     - 1,250 ps
     - 1,111 ps
     - one ``clk`` cycle
   * - hazard answer after the lookup arrives
     - 2.50 ns
     - 2.22 ns
     - two cycles, within the processor pipeline's 4 cycles (4.44 ns at 900 MHz)
   * - minimum reset length
     - 20 ns
     - 20 ns
     - 4 ``reg_clk`` cycles, more than 16 ``clk`` cycles (17.8 ns)

Throughput
   One R and one W beat a cycle are 64 bytes each 1.111 ns, 57.61 GB/s. The workload run at ``+period_ns=1.111`` must reach 95% of it, ``bench_axi_gbps`` at least 54.73. The register clock stays at 5.0 ns in that run, so that every clock runs at its mode's period. The workload meets it in every R order at each of seeds 1 to 1000, with 55.04 GB/s at the lowest with R beats mixed at random (``make throughput-orders`` at 1.111 ns, run 63), and at MOVES = 2 it misses it with R beats interleaved at every seed.

Starting area
   The grade starts at the specification's 46% in the same L. The core L of 60,046.1 um2 at 46% holds 27,621.2 um2, of which the macros take 18,816.8 um2, which leaves 8,804.4 um2 for the cells. The grade's netlist may also be no larger than the delivered 800 MHz netlist, the ECO's, of 8,785.4 um2. Synthesis at 1.111 ns is used only as far as that area allows, and timing is closed from placement on.

Power for IR
   The macro figures scale with the clock: 3.375 mW for each active 64x256 or 256x64 macro and 1.125 mW for each 256x34 macro, 56.25 mW for the 18 macros, plus the logic at the workload's activity at 1.111 ns. The static drop must stay within 3% on VDD and VSS at the same bumps.

Closure levers
   In this order: placement and sizing, SLVT up to 25% of the cells, useful skew, then placement regions, with synthesis at the new period only within the area above. Each attempt is one layout run with every fix that its path report supports.

Low-power revision
------------------

The processor carries twelve engines, so each milliwatt of the block counts twelve times on the die. The low-power revision, configuration ``rce_lp``, is the delivered function (the second freeze's RTL with the ECO's patch, MOVES = 4, all 18 macros) at 800 MHz, synthesized with clock gates and laid out again with a clock tree and sizing made for them. It keeps the 800 MHz block's constraints, outline, pins and their order, macro places, power grid and bumps, and drops into the same place on the die. The RTL is not changed.

Power on the workload at 1.25 ns, by the sign-off command's power check on the delivered layout (run 32), the macros' figures being estimates on the typical-only abstract SRAM model:

===========================  ==========  ===========================================================
group                        power       of which
===========================  ==========  ===========================================================
macros                       91.36 mW    50 mW of the specification's IR figure, 41.4 mW of Liberty
sequential                   9.63 mW     clock pins and internal power of 13,569 flops
combinational                5.28 mW
clock network                4.39 mW     1,054 tree buffers and 55 gates
logic, all but the macros    19.31 mW    leakage 0.04 mW of it
===========================  ==========  ===========================================================

The revision's goal is the logic alone, ``logic_power_mw`` = ``power_mw - macro_power_mw``, at most 14.0 mW, 27.5% below the delivered 19.31 mW. The macros' figure is not a target, because it rests on the model.

Clock gating
   Of the 13,652 register bits that synthesis records, 9,907 load only under an enable. The delivered netlist gates 5,058 of them behind the 55 gates that the RTL places, and holds the other 4,849 through a multiplexer in front of a flop that is clocked every cycle. Synthesis now turns each enable bank into the kit's integrated gate where the workload's activity at the ports shows that it pays, with a weight on power beside area. An enable that arrives late keeps its multiplexer. The gate's test enable is tied low by synthesis and joined to ``scan_en`` by the layout's scan step, so that shift clocks every flop.

Clock tree
   Synthesis splits a wide enable over gates of 8 to 15 flops, whose number the tree above the gates must reach. The layout merges the gates of each bank (the same enable, test enable and clock, through buffers and inverter pairs) into one at the centre of its flops, and the tree builder then buffers the flops below each gate as it does the clock's own. All of the tree below a gate stops with it, and the part that runs every cycle reaches one gate a bank. Once the tree stands, each gate is sized by its load from the LVT gates of drive 2 and up and keeps that size. Each size takes the most load that keeps 50 ps of slew at SS at 20 ps of input slew on the placement's estimate (8.0, 11.7, 15.4 and 18.5 fF for drives 2 to 5, 26.6 and 31.8 fF for the two largest), which leaves 10 ps of the tree's 60 ps for the wire that routing adds. An LVT gate's delay spreads from SS to FF like the tree's buffers, where an RVT gate of drive 1 would spread about 20 ps more.

Sizing for power
   After the tree, at global routing, the router prices the workload's power and makes cells on paths with slack smaller, keeping 40 ps of setup slack at SS. Sign-off must keep at least 25 ps, 2% of the period, and read setup 9 to 14 ps better than the extracted stage on the delivered layout and on the grade. Hold keeps the margins of the delivered flow. SLVT is not a lever here, since the logic's leakage is a fraction of a percent of its power.

Starting area
   The outline stays that of the netlist that fixed it at the second freeze, 45.97% of the L. The revision's netlist is smaller, so it starts lower in the same L, and its floorplan check holds the specification's 46% on the netlist that fixed the outline, holds the revision's cell area to at most the delivered 8,785.4 um2 and prints its own starting utilization. Nothing is added to the netlist to raise it.

Not taken
   Gating the macros' clocks would lower mostly the model's charge for a deselected cycle, which a compiled SRAM does not pay in full, so its gain would rest on the model. RTL changes (operand isolation, finer enables) are outside the revision.

Derivative at MOVES = 2
-----------------------

A processor whose engines can live with two slots each saves four staging macros and about a quarter of the logic in each of its twelve engines. The derivative, configuration ``rce_moves2``, is the delivered function (the second freeze's RTL with the ECO's patch) with MOVES = 2 set in a copy of the patched top, laid out at 800 MHz in an outline of its own. It has 14 macros (8 vector, 2 tag and 4 staging), two slots of four move contexts, so up to 8 moves in flight and 8 hazard entries, and AXI IDs of 4 bits. Its clocks, modes, constraints, port budgets and limits are those of the 800 MHz block, and its grid, pins and their order along each edge are the delivered ones. No other RTL change is made.

Outline
   The outline is derived as the delivered one. The derivative synthesizes to 6,257.5 um2 of standard cells (42,669 cells), and its 14 macros take 12,592.4 um2, so the core must be 18,849.9 / 0.46 = 40,978 um2 and s = 228.83 um. W and H are taken up to the next site and row, and the notch's sides are rounded to the nearest site and row:

   ====================  =======================  =======================
   size                  derivative, MOVES = 2    delivered, MOVES = 4
   ====================  =======================  =======================
   W x H                 228.852 x 228.960 um     275.832 x 275.940 um
   notch                 91.530 x 103.140 um      110.322 x 124.200 um
   bounding box          52,398 um2               76,113 um2
   L                     42,958 um2               62,411 um2
   core L                40,998 um2               60,046 um2
   cells, macros         6,257.5 um2, 12,592.4    8,787.5 um2, 18,816.8
   starting utilization  45.98%                   45.97%
   ====================  =======================  =======================

   The notch of 91.5 x 103.1 um is the compressor's, and the limits hold the bounding box to at most 52,500 um2.

Staging row
   The four staging macros stand in one row of two slots against the east edge, each slot's pair mirrored with its pin edges on a channel of 22.9 um that holds the slot's pool logic and R write queue. The two delivered rows would put all four macros in the lower row, 10.8 um above the south edge. The row's bottom edge stands instead on the band of 36.72 um that the delivered block gives the shifter, the W data registers and the R capture registers (y = 38.88 um), so the 256-bit paths keep their delivered length and never turn the inner corner. The row spans x = 43.20 to 223.33 um, and 38.0 um remain between its top and the notch's floor for the slot sequencers, the AXI arbiters and the completion pins.

Vector rows
   The upper row, flush with the north edge at y = 181.44 um, holds the pairs of slices 0 and 1 only, from x = 41.04 um to the notch's west edge. This leaves a corner of 36.7 x 47.5 um at the north-west to the register file and its crossing, in front of the 103 register and test pins. The lower row at y = 133.92 um holds the tag pair next to the notch's west edge, nearest the request pins, and the pairs of slices 2 and 3 to the west of it, from x = 8.64 um. Each pair's way select lies in its channel of 11.4 um. The lookup pipeline and the offset generator lie between the lower row and the inner corner, the hazard table against the west edge in front of its lookup pins and the move and lookup contexts in the west arm, as in the delivered block.

Pins
   The pin groups keep their edges, their shares of each edge and their order, so the neighbours' wiring keeps its order. The south edge's 228.9 um carry 684 pins (682 AXI pins, ``clk`` and ``rst_n``), the west edge 187, the notch's west edge the 98 request pins and its south edge the 20 written-acknowledge and completion pins. The AXI IDs lose bit 4, and every other port is the delivered one.

Power
   The grid is the delivered one (M9 and M8 straps 1.8 um wide, a VDD and VSS pair every 10.8 um, M7 to M5 straps and the M1 and M2 rails) laid over the new L, and the bumps keep the delivered 43.2 um lattice of each rail with the VSS lattice offset by half a pitch. The delivered origin would put the sixth VDD row on the core's top edge, where the feed-point script drops it, and a VDD column 1.6 um from the notch's west edge, so the lattice starts at the fourth VDD strap (x = 38.56 um) and y = 7.02 um. The columns nearest the notch's west edge (VDD at 124.96 um and VSS at 149.36 um) then keep 4 um between pad and edge, the rows nearest the notch's south edge (VSS at 115.02 um and VDD at 136.62 um) 2.8 um, and the north VDD row lies 3.8 um under the core's top edge and feeds at two points. The L holds 24 VDD and 21 VSS bumps. The macros take 38 mW for the IR analysis (3 mW for each of the 12 active 64x256 and 256x64 macros and 1 mW for each tag macro), plus the logic at the workload's activity. At the workload's 84.2 mW about 120 mA flows in each rail, 5.0 mA a VDD bump and 5.7 mA a VSS bump, and the static drop peaks at 1.22% on VDD at the west vector macro of the lower row and at 1.60% on VSS at the east vector macro of the upper row (run 43).

Throughput
   The requirements ask for the throughput goal of 48.64 GB/s in every R order that AXI allows. At MOVES = 2 the workload reaches it only when the memory returns each read burst whole, and with R beats of several IDs interleaved the 8 move contexts are too few. Over seeds 1 to 1000 the lowest figures are 41.07 GB/s with beats mixed at random and 47.88 GB/s with two IDs alternating, which holds at every seed, with the written-acknowledge delays drawn and with each fixed delay from 1 to 4 cycles (doc/interface.rst, AXI4 master). The 16 contexts at MOVES = 4 meet the goal in every order at every seed (48.71 GB/s at the lowest, with beats mixed at random). The miss at MOVES = 2 is open. A chip whose interconnect interleaves reads takes the MOVES = 4 block.

Protocol models
---------------

Two Murphi models check the engine's protocol. ``model/protocol.m`` holds the messages between the engine, the compressor, the processor's hazard lookups and an AXI memory. ``model/pipeline.m`` holds the intake, the lookup contexts, the size-vector cache, the move contexts of one slot with its staging pool, and the hazard table, cycle by cycle. ``make model`` runs them through ``model/run_models.sh``, which builds each with rumur, compiles it with ``-O2 -mcx16``, runs it with 4 threads and a limit of 5 minutes, and holds each run to its expected result: a pass, or a named counterexample. A model that cannot be built, a time-out, an unexpected error and an expected counterexample that does not appear all fail it. The runner prints a ``passed, failed`` line and was seen to fail on each of these (the frozen rule expected to pass, the ECO rule expected to fail, a missing model, a limit of 3 seconds).

Results
~~~~~~~

``make model`` passes all eight runs (4 minutes):

===========================  ==============================  ===========  ==========  ========  ================================================
run                          release rule                    states       rules       time      expected
===========================  ==============================  ===========  ==========  ========  ================================================
``protocol``                 W handshake (frozen)            1,563        \-          < 1 s     counterexample: windows dropped while data moves
``protocol_eco``             B response, window + 1 block    46,326       111,159     1 s       pass
``pipeline``                 W handshake                     964,033      2,776,420   159 s     pass
``protocol_no_drain``        B response, no HZ_DRAIN wait    \-           \-          < 1 s     counterexample: a read returns moved data
``pipeline_no_merge``        no merge of the take            \-           \-          < 1 s     counterexample: a lookup passes as its entry is taken
``pipeline_no_rlast_wait``   no wait for the last beat       \-           \-          < 1 s     counterexample: a beat due on a reused ID
``pipeline_early_free``      failed extent freed at once     \-           \-          < 10 s    counterexample: a reservation over beats not returned
``pipeline_passed_free``     read-out extent freed at once   \-           \-          < 10 s    counterexample: a reservation over beats not returned
===========================  ==============================  ===========  ==========  ========  ================================================

The frozen release rule fails the protocol model, which is the failure that the ECO addresses. The pipeline model with the ECO's release also passes (964,033 states, 169 s, run by hand). The busy clear without the set lock still fails the pipeline model by liveness (971,347 states, 165 s, run by hand), and is left out of ``make model`` for its run time. The times were taken beside other jobs on the machine, and the state counts of the counterexamples vary from run to run because the search uses 4 threads.

The protocol model
~~~~~~~~~~~~~~~~~~

The model has one page of 4 lines, codes starting at 1 and growing to at most 3, a stream of 8 sectors, blocks of 2 sectors and beats of 1 sector. Two contexts serve two grow requests, so the second request of the page can only be kept back by the same-page rule and not by a lack of contexts. Two processor accesses, each a read or a write of any line, are made at any time, one at a time. A processor access translates its line with the record as it stands in memory, looks up the blocks of that line, and if it passes travels to memory and lands later. The HZ_DRAIN rule is modelled as a bound: a window take notes every passed access still in flight, and the first span AR waits until it has landed. The memory serves reads and lands writes in order within one ID and in any order across IDs, and returns B after the write lands. The compressor writes the grown line after the OK completion, and then sends the written acknowledge.

The checks are:

* Ownership: at most one move of the page from dispatch to written acknowledge, and the move's windows cover [S, E + d) from its first AR until its last data write has landed.
* Data: a processor read returns the line's last write, and when every request and access is done each line of the record's vector holds its last write in memory, the record equals the compressor's sequential vector, and a valid cached vector equals the record.
* Order: completions come in arrival order.
* Deadlock: no state without a successor before every request is acknowledged, and from every state the end can be reached.

Left out: the overflow chunk (one region only), bursts and strobes (one sector a beat), every error status, invalidate requests, configuration changes and resets, a second page (pages share no memory, and their meeting in a cache set is in the pipeline model), the slot's pool, R and B channels deeper than one, and a B response later than its landing (a later B only delays the engine). The read and write lookup ports are one port.

The pipeline model
~~~~~~~~~~~~~~~~~~

One rule is one rising edge of ``clk``. The model has 2 lookup contexts, each with its own fill ID, one slot of 2 move contexts with a staging ring of 3 beats, 3 pages in 2 sets of 2 ways (all three in one set, or one alone), a queue of 2 and 3 requests in all, one lookup port, HZ_DRAIN = 2 and at most one read error a run. Spans are empty, 1 beat, 2 beats in one burst or 2 beats in two bursts. A second set is needed because with one set of 2 ways the ways run out before the move contexts, and a ready move never waits for a context. The model holds the queue, every context's state, page, way, extent and bursts due, the tag state of the ways, the replacement bits, the set locks, the ring, the registered lookup and the entries. It was checked once, with cover properties that were not kept, that it reaches both ways busy, a move waiting for the pool, a younger move waiting to write, a younger move writing while an older one still reads, a pass refused, both contexts' extents in the order queue, a read-out extent waiting behind an older one while its context is idle and held, that context freed and bound to a new move once the older extent has returned, a failed move's extent away from the ring's tail, a burst still due after an error, R beats of two IDs due at once, the ring wrapping, and a lookup one cycle before the take.

The checks are:

* Ownership: a page is never in two contexts, two moves never hold one way, a held way is busy and tagged with its page, and a move holds its entry from the take to its release.
* Pool: no two live extents overlap, every held beat belongs to an extent in the order queue, a context has at most one extent in the order queue, no beat is freed twice, a reservation never overlaps beats not yet returned, and an R beat lands inside its own move's extent.
* Order: completions of one page keep arrival order, extents return to the ring in reservation order, a move ends ahead of its extent only once it is read out, and the staging reads of one move are in order.
* Hazards: the lookup merges the entry taken in its cycle, and no lookup into an entry passes within HZ_DRAIN of the first span AR.
* IDs: no R beat is due on an ID without the move or fill that issued it.
* Deadlock: every request completes and the order queue empties (a liveness property).

The model rests on these choices, which the RTL follows or which the interface leaves free. A failed fill leaves its way invalid, clears busy at its last beat and wakes the waiting misses of its set. A failed request check clears busy through the set lock. Reservations are taken in bind order. The oldest reserved move whose span is all in staging asks for the W channel. It may go ahead of an older move that is still reading only while no write job is queued and no span is being written, and an older move that has failed does not hold it back. While such a pass is possible both contexts of the slot are in use, so only the other slots can keep the channel busy, and the model takes or refuses each pass by a free choice before every edge. Extents return to the ring in reservation order through an order queue of one entry a context, 2 in the model. The oldest extent returns its beats as its write phase reads them, and a read-out or failed extent returns whole once it is the oldest. One extent leaves the queue a cycle. A context whose extent is read out behind an older one completes its move, but it is not free for a new bind until its entry has left the queue. The queue therefore never holds two extents of one context and cannot fill. The vector write goes out before the next move's data. One busy clear and one reservation are taken a cycle, and a fill AR goes ahead of span ARs. A move with an empty span reserves nothing. The model keeps issuing a failing move's ARs after the error, which the RTL does not, and the interface leaves free.

Left out: windows are whole pages (each entry covers both frames, and the block compare is in the protocol model), the offset generator takes 1 cycle instead of 3, spans of more than 2 beats and the split at 16 beats, the R write queue and the macros' port conflicts (an R beat is written in the cycle it arrives), a second slot (its jobs on the W channel appear only as the choice that refuses a pass), backpressure on AR, AW and W, B errors (the B responses of a move are one event), records that fail their check (the same path as a fill error), invalidate requests, the written acknowledge table, configuration changes, resets, the second lookup port, and data, which the protocol model checks.

Counterexamples
~~~~~~~~~~~~~~~

Each of these is a directed test of the testbench.

Frozen release, data still moving. Line 2 grows from 1 to 2 (S = 3, E = 4, d = 1, window blocks 1 and 2). The span beat is read and its write to sector 4 is accepted. The vector write's W is accepted and the windows are dropped, while the write to sector 4 has not yet landed. Windows must therefore be held until every write of the move has its B response.

Frozen release, processor write to the tail line. With the same move, the write to sector 4 lands and the vector write's W is accepted, so the windows are dropped. A processor write of line 3 (the tail line) translates with the record in memory, which still holds the old vector, and goes to sector 3. Block 1 is no longer held, so it passes. The vector write lands (line 2 now has code 2), the move completes, and the compressor writes the grown line 2 into sectors 2 and 3. The processor write then lands in sector 3. Under the new vector line 3 is in sector 4, which holds the old data, so the processor write is lost and the grown line 2 is overwritten. A processor read of line 2 in the same interval returns line 3's moved data. Holding the windows until the vector write's B removes both failures. Extending the windows by one block without that hold does not. With the hold, the model passes with or without the extension, so the extension is not needed for anything that the model covers.

No HZ_DRAIN wait (``protocol_no_drain``). Line 1 grows from 1 to 2 (S = 2, E = 4). A processor read of line 3 (sector 3) passes before the windows are taken. The windows are taken, sectors 2 and 3 are read and the write of line 2's data to sector 3 lands before the processor read reaches memory. The read returns line 2's data. A passed write is lost in the same way.

Busy clear during a lookup (``CLEAR_TAKES_LOCK`` false). Pages 1 and 2 miss and fill ways 0 and 1. Page 0 is dispatched and reads the tags at edge t, when both ways are busy. The move of page 1 clears its busy bit at edge t + 1 and the move of page 2 at edge t + 2. At edge t + 2 the lookup of page 0 decides from the tags it read that both ways are busy and waits for a completion in the set, but none is left, so the request never completes.

No merge (``MERGE_TAKE`` false). A lookup of page 1 is sampled at edge a - 1 and page 1's window is taken at edge a. Compared only with the entries valid before edge a, the lookup is answered 0 in the cycle in which its window is taken.

No wait for the last beat after a read error (``pipeline_no_rlast_wait``). A fill (``arlen`` 1) returns SLVERR on beat 0. If the completion and the fill's ID were freed then, the next miss that reuses the ID would take beat 1 as its record. The same holds for a span burst of two beats.

Failed extent freed at once (``pipeline_early_free``). Older move A (1 beat) and younger move B (1 beat) share a slot, and A's R beat is held back. B's read returns SLVERR and B frees its extent. Move C then reserves over A's unread beat, and A writes C's data.

Passed extent freed at once (``pipeline_passed_free``). Move A reserves beat 0 and waits for its R beat. Move B reserves beat 1, reads it, passes A on an idle W channel and is read out. Returning B's beat at once counts 2 beats free, so the free run from the ring's head (beat 2) takes in beat 0, which A has not yet read out. B's entry leaves the order queue with its beat, so B's context is free as soon as its move completes. It takes a 2-beat move whose reservation covers beats 2 and 0 in the cycle that A reads beat 0. Returning extents in reservation order keeps beat 0 out of the free run until A has read it, and keeps B's context bound until then.

Model error found on the way. A processor write of line 3 was in flight when the compressor sent a grow request for line 3. The compressor's grown line landed first and the processor write then overwrote part of it. This is a rule of the processor side, listed below, and the model now keeps it.

Rules for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models rest on these decisions, which the specification should state:

* The processor translates a line with the record as it is in memory. A lookup that passes after a window is dropped therefore uses the record that memory then holds, which is why the frozen release loses writes.
* The growing line itself is not covered by a window, because its old place [O(line), S) lies before the span. The processor must not access that line from the grow request to the written acknowledge, and no processor access of the line may be in flight when the request is sent.
* The compressor's grown-line write must be ordered in memory before ``req_written_valid``, because the next move of the page may read that line.
* The HZ_DRAIN bound applies to passed reads as well as passed writes. A read served after the first span write of its block returns moved data.
* A B response of the vector write must mean that later reads by the processor see the new record. The AXI port list has no ``axi_awcache``, so the writes must be non-bufferable by the interconnect's default, or the port must be added with the bufferable bit at 0.
* Where the replacement state is kept. The 256x34 tag macros hold the tag (20 bits), valid, busy and the overflow index (12 bits), which leaves no room for a replacement bit. The model keeps one bit for each set in flops.
* The tag macros are single-ported. The model gives a tag write priority over a lookup's tag read in the same cycle, and the lookup then waits one cycle.
* A miss holds its set's lock until its fill has written the tag state, so every other lookup in that set waits for the fill's read latency. The specification should state this stall, or free the lock at the miss's own tag write (tag and busy).
* A busy clear at completion is a tag-state write and waits for the set lock like a lookup. Without this rule a waiting miss can lose its wake-up (the counterexample above). A waiting miss that retries on every completion in its set since its own tag read is an equal fix.
* A lookup sampled one edge before the window take is answered 1, because of the merge. The interface states only the edges from the take on.
* A move whose span is empty (S = E) still takes its windows over [S, min(S + d + 8, 512)) and waits the drain. The pipeline model includes such moves, and the protocol model leaves them out.

ECO
---

After the frozen design was signed off, a stress test of processor writes to the tail line of a move found that such a write can be lost, as the protocol model's counterexample "Frozen release, processor write to the tail line" shows. The ECO extends every window to end one line (8 sectors) past the shifted span, at min(E + d + 8, 512), and holds the hazard entry until the move's completion, which follows the vector write's B response. The extra line can lie in the overflow chunk where the span does not, and then opens an overflow window.

The change is two lines of RTL: the window end in ``rce_offsets`` and the release in ``rce_hazard``, which already receives the end of every move. It is kept as ``eco/rtl.patch`` and applied by make to a copy of the frozen RTL, and the bench's rule and the stress test are kept as a patch of the bench in the same way. ``make eco`` takes the frozen design's routed database, synthesizes the patched copy with the frozen synthesis' choices, finds the changed logic by comparing the two netlists cone by cone (each pairing of a layout net with a new net proved by an SMT solver, or matched by structure), rebuilds it from spare cells first and new cells placed by their loads, holds every unchanged cell in place, routes incrementally, repairs the change's own timing and writes the GDS. The outline, pins and macros do not move. ``scripts/eco_instances.py`` lists every changed, added and removed instance and counts those moved or resized against 3% of the placed instances. The ECO's sign-off configuration ``signoff/rce_eco.toml`` includes the same limits and freezes the outline, pins and ports on the signed-off database.

Verification
------------

The self-checking testbench drives only the block's ports, models the memory and the processor from this specification, and compares every completion, AXI burst, vector write and hazard answer with the reference model's expectation. It has twelve runs, which pass in Verilator (the sign-off bench) and in the team's simulator with the same counts in both. Every random number comes from the bench's own generator, one draw a statement, and the test thread acts only after the driver of its clock edge, so no result depends on the order in which a simulator runs the blocks of one edge.

==================  ==========================================================================================
run                 content
==================  ==========================================================================================
``workload``        sustained moves of random lines in half-packed pages, 64-cycle read latency, no backpressure; prints ``FIGURE axi_gbps`` and gives the activity for power
``random`` (2)      random requests, sizes and lookups with READY dropped at random on AR, AW and W, and a quarter of the write-port lookups on the read port's block; seeds 1 and 2
``grow``            every growth 1 to 8 at every start alignment, in home, across H and in the overflow chunk, empty spans, the longest move and H at its limits
``hazard``          lookups on both ports in every cycle of a move, misses and hits in every phase, slowed W data and late B responses, HZ_DRAIN settings, both ports on one block in every cycle
``cache``           fills and hits, both ways busy, a third page in a full set, failed requests on cached pages, records rewritten by another agent, invalidates
``order``           back-to-back requests for one page with reordered B responses, the written acknowledge and its table of eight
``errors``          SLVERR and DECERR on every kind of access, every illegal size code at every line, every reserved bit, failures among many moves in flight
``registers``       reset values, ignored writes, every field, configuration written during traffic, status and counters past 4,096, the age of ``MOVES_DONE`` read during a stream of completions
``reset``           each reset alone and both together in mid-traffic and at idle, an access in the first cycle after each reset
``resetsweep``      resets at their minimum length in each cycle of a configuration transfer between the clocks
==================  ==========================================================================================

Each run takes the core clock's period from ``+period_ns`` (1.25 ns by default) and the register clock's from ``+reg_period_ns`` (5.0 ns by default), so the register port stays at 200 MHz whatever the core clock. Every reset that a test applies at its minimum length lasts 16 ``clk`` cycles or 4 ``reg_clk`` cycles at the nominal periods, whichever is longer (20 ns for every core period from 1.0 to 1.25 ns). The runs pass at any core period in that range. In ``resetsweep`` the register clock runs 36 ps slow, so that its edges walk across the core clock's, and its 20 ns resets are 3.97 of its own cycles.

The bench also has ``contexts`` (in every slot a younger move writing ahead of an older one still reading, whose read then fails while the younger one writes or after it completes, followed by a 127-beat span in every context, read errors on the first, a middle and the last beat of spans and fills with the ID reused after, failing moves in every context followed by spans that need a whole pool, a 127-beat span among short moves, both windows of one move, every context busy with both ways of a set busy, the vector write's order and B responses reordered across IDs, every context reading a span across H at once, and each page's next grow sent as soon as its move completes, also on pages whose frame numbers are 0 from bit 5 up) and the workload with R beats alternating between IDs at every beat, and ``interleaved``, the workload with R beats mixed at random, which fails under 95% of two beats a cycle (run at seed 208 by the sign-off command). Every run checks that the span ARs of one move come without another move's between them. The sign-off command adds coverage (99.7% of the RTL's lines and 99.6% of its branches in run 26), 30 mutants of the RTL, and the bench on the synthesized and routed netlists from random and all-ones starts. Of the mutants, 29 of 30 over all modules and 19 of 20 in control logic are caught in run 26. The stuck compare of a move context's last read burst (``rce_slot.sv:234``) lets another move's span AR in between the home and overflow bursts of a move, which the check of unbroken span reads catches. A bit of one context's page stuck at 1 where a completion enters the written-acknowledge table (``rce_intake.sv:254``) lets that page's next grow out before its acknowledge, which the early followers on pages of low frame numbers catch. Two survivors remain. The write-done flag of ``rce_slot.sv:243`` (line 252 since release 1.6) held at 1 lets a move leave its write phase before its vector write's W beat, but the move still waits for that write's B response, which an AXI4 slave sends only after the W beat. With this mutant every run of the bench of commit 24a3b60 printed the same lines as without it in the team's simulator, and a formal comparison of the slot with the mutant did not finish, so this rests on simulation. The status reload of ``rce_regs.sv:269`` without its acknowledge term makes the core reload the held status word on every ``clk`` edge until it sees the request fall, while the register side captures that word on the ``reg_clk`` edge where the acknowledge arrives. On silicon a read can then return a counter torn between two values (0x0000FFFF stepping to 0x00010000 read as 0x0001FFFF or 0) or a STATUS word mixed from two cycles, with a flop that may go metastable. The mutant breaks the crossing's held data (Clocks, resets and modes), which zero-delay simulation cannot show. The draw of release 1.6 (run 60) catches 28 of 30 mutants and 18 of 20 in control logic. It leaves two more in the slot's write request, and neither can change a port. With ``ready_any`` held at 1 (``rce_slot.sv:550``), a context is still asked for only when it is in MOVE_ORDER, and a move with a span in MOVE_ORDER always has a live reserved entry in that phase, which sets ``ready_any`` anyway. With the bound of the scan held open (``rce_slot.sv:549``), the scan also reads entries past the reserved ones, but those belong to moves that have not reserved, which are never in MOVE_ORDER, or to contexts whose live entry lies earlier in the scan and is taken first. Both rest on this reasoning and on runs of the bench with the first mutant planted, whose logs matched the unmutated ones line for line.

The ECO's bench, ``eco/tb.patch``, which make applies to a copy of the bench beside the patched RTL, holds the reference model to the ECO's rule: windows to min(E + d + 8, 512), dropped at the completion. It adds ``tailwrite``, also run at the end of ``hazard``: for a move whose span ends in the home frame, in the overflow chunk, and exactly at H, a processor write and read of the tail line are first presented at one edge a move, swept from before the move's last data W beat to past its completion, with the vector write's B held back so that memory keeps the old record for a while after its W. Each access is translated with the record as it is in memory and asks for its block until it is answered 0, and the tail line and the whole memory image are checked after each move. It passes on the patched RTL and fails on the frozen RTL with a lost write, in both simulators; the ECO configuration plants the frozen rule back in the patched copy as a fault (``eco_frozen_hazard``), which the hazard run must catch.

Two checks of the routed netlist stand beside these. The scan check shifts a pseudo-random stream through all eight chains in ``shift`` mode and requires each chain's length and parity. The reset check starts every flop and memory word at X, applies both resets for their minimum length, and requires every control output to be known from the first edge after release. Neither check is timed.
