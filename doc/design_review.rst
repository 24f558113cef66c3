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
     - Two contexts a slot run independent moves, and a move's B responses are taken by a tail beside the context's next move. The workload still measures 34.08 GB/s (67%). A move holds its context for HZ_DRAIN, the 64-cycle read latency, 32.7 read beats and 33.3 write beats on average, at least 16 + 64 + 32.7 + 33.3 = 146 cycles, while 95% of the read channel with four moves in flight allows at most 4 x 32.7 / 0.95 = 137 cycles. Measured, a move holds its context for 225 cycles (``make phases-moves2``). With the plan's one reading move a slot, the bound is 2 x 32.7 / (64 + 32.7) = 68%. MOVES = 2 can meet the figure only with more moves in flight than two a slot, and so more hazard entries than 4 x MOVES, which the plan fixes. This stays open.
     - the project test at MOVES = 2, whose figure is recorded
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
