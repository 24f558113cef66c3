Plateau-RCE interface
=====================

The engine is seen through six interfaces: the compressor's request and completion ports, two hazard lookup ports, an AXI4 master, a register port, and the test ports. Every time below is counted in rising edges of the interface's clock. An input is sampled at an edge, and an output that is said to change "after edge n" is stable from just after edge n until the next edge.

Clocks and resets
-----------------

======================  =====  =========================================================
port                    dir    function
======================  =====  =========================================================
``clk``                 in     core clock, 800 MHz (1.25 ns)
``rst_n``               in     core reset, active low, asynchronous assertion
``reg_clk``             in     register port clock, 200 MHz (5.0 ns), asynchronous to ``clk``
``reg_rst_n``           in     register domain reset, active low, asynchronous assertion
======================  =====  =========================================================

Each reset enters a two-stage synchronizer in its own domain. Let edge 1 be the first edge of the domain's clock at which the reset pin is sampled high. The domain leaves reset at edge 3, and acts on inputs sampled from edge 3 on. In ``test_mode`` the synchronizers are bypassed and the domain leaves reset at edge 1.

Minimum reset lengths:

* ``rst_n`` must stay low for at least 16 ``clk`` cycles and for at least 4 ``reg_clk`` cycles (20 ns). The second bound lets the register side of the configuration handshake see the core's acknowledge fall, so that the next transfer starts clean.
* ``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles and for at least 16 ``clk`` cycles.
* The two resets may be asserted together or apart, in any order, at any time, with one rule below for AXI.

A core reset alone:

* Clears the request queue, every move, the hazard table, the written-acknowledge table and the counters. Awaited acknowledges are forgotten, so after a core reset the compressor holds a page's next request until that page's grown line is ordered in memory.
* Clears both tag macros (256 writes), so the cache is empty.
* Copies the configuration from the register file, which keeps its values.
* ``req_ready``, ``axi_rready`` and ``axi_bready`` are 0 from the fall of ``rst_n``, because each is masked by the core reset after its register, as ``reg_ack`` is by the register reset. The fall reaches the three ports within 1.0 ns, so no request, R beat or B response is taken at a ``clk`` edge that comes 1.0 ns or more, plus the neighbour's input time, after the fall of ``rst_n``. ``req_ready`` stays 0 until the tag clear and the copy are done (about 300 cycles), and a request offered meanwhile is taken after them.
* ``hz_rd_block`` and ``hz_wr_block`` are 1 and every valid output is 0 after each edge from the first edge after ``rst_n`` falls until the core leaves reset. Up to that edge they keep their values from before the reset, which take in no transfer, because the engine is then idle or the AXI interconnect is in reset with it (below). A lookup sampled while the core is in reset is answered 1.
* AXI cannot cancel a burst, so ``rst_n`` may be asserted only while the engine is idle, or together with the reset of the AXI interconnect. The engine is idle when ``STATUS.IDLE`` reads 1 in a read whose ``reg_ack`` comes more than 20 ``reg_clk`` cycles after the last request was taken, and no request has been sent since.

A register reset alone:

* Returns every RW register to its reset value. ``reg_ack`` is 0 within 1.0 ns of the fall of ``reg_rst_n`` and stays low until the domain leaves reset. STATUS and the counters read 0 until the core's values arrive, at most 20 ``reg_clk`` cycles after both domains are out of reset.
* The core keeps running. Its configuration follows the register file, so it takes the reset values at its next idle point, as if they had been written.

Compressor ports
----------------

=======================  =====  =====  =====================================================
port                     dir    width  function
=======================  =====  =====  =====================================================
``req_valid``            in     1      a request is offered
``req_ready``            out    1      the engine takes a request at this edge if offered
``req_data``             in     96     the request, held while ``req_valid`` is high
``req_written_valid``    in     1      the compressor has written the grown line of a move
``req_written_id``       in     8      the identifier of that move
``cpl_valid``            out    1      a completion, one cycle
``cpl_id``               out    8      the request identifier
``cpl_status``           out    2      the completion status
=======================  =====  =====  =====================================================

A request is transferred at every edge at which ``req_valid`` and ``req_ready`` are both 1. ``req_ready`` leaves a register, masked only by the core reset, and does not depend on ``req_valid``. The queue holds 8 requests.

Request format:

=========  =====  ==========================================================
bits       name   meaning
=========  =====  ==========================================================
[27:0]     page   page frame number (address bits 39:12 of the home frame)
[33:28]    line   line index, 0 to 63
[37:34]    new    new size code
[41:38]    old    the size code that the compressor saw
[49:42]    id     request identifier, returned in the completion
[51:50]    op     0 grow, 1 invalidate page, 2 and 3 reserved
[95:52]    rsvd   must be 0
=========  =====  ==========================================================

A grow request makes room for line ``line`` to grow from ``old`` to ``new`` sectors. An invalidate request drops the page's cached size vector, so that a record written by another agent is read again by the next move. It ignores ``line``, ``new`` and ``old``, and touches no memory.

Completion status:

=====  =========  ================================================================
code   name       cause
=====  =========  ================================================================
0      OK         the move is done, or the page is invalidated
1      REQUEST    ``rsvd`` is not 0 or ``op`` is reserved, or, for a grow, ``new`` is above 8 or not above ``old`` (these are found before any fill and make no memory access), or ``old`` differs from the line's code
2      RECORD     the fill read had a response other than OKAY, or the record holds a code above 8 or a reserved byte that is not 0
3      BUS        a span read or a write had a response other than OKAY
=====  =========  ================================================================

A REQUEST or RECORD completion makes no memory write, and a REQUEST completion on a cached page makes no memory access at all. A BUS completion on a span read makes no write. A BUS completion on a write, or on the vector write, leaves memory partly updated and the page's cached vector invalid.

Ordering:

* Requests for one page run one at a time, in arrival order. A page is in flight from the dispatch of its request until its completion, and after an OK grow completion until the written acknowledge with that identifier arrives.
* Requests for different pages may run at once and complete in any order.
* The compressor writes the grown line's data at its new offset after the OK completion, waits until that write is ordered in memory, and then raises ``req_written_valid`` for one cycle with the identifier. The next request for that page is not dispatched before that. An identifier must not be reused while its move awaits this acknowledge. An acknowledge whose identifier matches no awaiting move is ignored. Up to 8 moves can await an acknowledge. An OK grow completion takes one of the 8 entries, so while all 8 are taken a grow request waits in the queue and an OK completion of a move already in flight is held back until an acknowledge frees an entry.
* ``cpl_valid`` is a pulse of one cycle per request, with no backpressure. Every accepted request completes exactly once, unless a core reset intervenes.

Data layout
-----------

A page has 64 lines. Line i has a size code c(i), the number of 8-byte sectors it takes (0 to 8). The 64 codes are the size vector, 256 bits, code i in bits [4i+3:4i]. Line i starts at stream sector O(i), the sum of c(0) to c(i-1).

Stream sector k of page p lies at ``p * 4096 + 8k`` while k is below H (``HOME_SECTORS``), and at ``OVF_BASE + 4096 * ovf + 8 * (k - H)`` from H on, where ovf is the page's 12-bit overflow index. H is a multiple of 4, so a 32-byte beat never lies in both regions.

The page's record is 64 bytes at ``META_BASE + 64 * p``:

=========  ================================================
bytes      content
=========  ================================================
0 to 31    size vector, code i in bits [4i+3:4i]
32 to 33   overflow index in bits [11:0], bits [15:12] are 0
34 to 63   reserved, 0
=========  ================================================

A grow move
-----------

For a grow request on page p with a legal vector c, let S = O(line + 1), E = O(64) and d = new - old. The sectors [S, E) move to [S + d, E + d), so sector k's old content lands at k + d. The new vector has c(line) = new and every other code unchanged. Memory sectors below S + d and from E + d on are not written.

The engine's AXI traffic for one move, in order:

1. A fill, on a cache miss only: one read of 2 beats (``arlen`` 1) at ``META_BASE + 64 * p``.
2. The span read: every 32-byte beat that holds a sector of [S, E), in bursts.
3. After every R beat of the span has returned OKAY, the span write: every beat that holds a sector of [S + d, E + d), in bursts, with ``wstrb`` set exactly on the bytes of those sectors.
4. The vector write: one beat (``awlen`` 0) at ``META_BASE + 64 * p`` with ``wstrb`` all ones and the new vector as data. Its AW follows every AW of the span write, with the same ``awid``.
5. The completion, once every B response of the move has arrived.

A span with S = E (the last line grows, or every later line is empty) has no span read or write.

Up to 4 x MOVES moves of different pages are in flight at once. Their span reads, span writes and vector writes may come in any order relative to one another, but the W beats of one move's bursts are never interleaved with another move's, since W follows the AW order. The ARs of a move's span read are issued in stream order. They are also issued without a break: from the first span AR of a move to its last, every AR presented is of that move or a fill, unless a read error of that move has arrived. A memory that serves reads in order therefore returns one span at a time.

A response other than OKAY on any beat of a span read ends the move with BUS, and on either beat of a fill with RECORD. The engine may still issue ARs of that move after the failing beat. It sends the completion only after the last beat (``axi_rlast``) of every burst that it issued for the move has arrived, and it makes no write for the move. The move's windows are then released like those of any move that ends without a vector write.

An invalidate request on a page that has no move in flight clears the cached vector if there is one and completes OK, with no AXI traffic.

The size-vector cache
---------------------

The cache holds 512 vectors, 256 sets of 2 ways. The set of page p is p[7:0] and its tag p[27:8]. A miss fills the least recently used way of the set that has no move in flight. An invalidate, a failed fill and a vector dropped on a B response other than OKAY each make their way the least recently used of the set. A miss whose set has both ways in flight waits until one of them completes. Two pages in one set may be in flight at once. A third waits. Which of two waiting requests to one set goes first is free, but each page keeps its own order.

A change of ``META_BASE`` or ``HOME_SECTORS``, a core reset, an invalidate request on the page, and a B response other than OKAY on a move of the page each drop the cached vector. The engine trusts every other cached vector, so another agent that rewrites a record must send an invalidate request for the page first, and wait for its completion.

Hazard lookups
--------------

=================  =====  =====  =================================================
port               dir    width  function
=================  =====  =====  =================================================
``hz_rd_valid``    in     1      a processor read lookup
``hz_rd_addr``     in     40     its byte address; bits [5:0] are ignored
``hz_rd_block``    out    1      the answer: the read must wait and ask again
``hz_wr_valid``    in     1      a processor write lookup
``hz_wr_addr``     in     40     its byte address; bits [5:0] are ignored
``hz_wr_block``    out    1      the answer: the write must wait and ask again
=================  =====  =====  =================================================

A lookup names the 64-byte block ``addr[39:6]``. The answer to a lookup sampled at edge n is on ``hz_X_block`` after edge n + 1, and ``hz_X_block`` is 0 after edge n + 1 when no lookup was sampled at edge n (outside reset). The two ports are independent and answer alike.

Each grow move that reaches its span read holds up to two windows, a home window on the page's home frame and an overflow window on its overflow chunk, covering the memory of stream sectors [S, W) in each region where that range has sectors, where W = min(E + d + 8, 512) ends one line past the shifted span. A window covers every 64-byte block that holds one of its sectors. A lookup is answered 1 when its block lies in a held window.

* A move's windows are taken at an edge a, after its vector is known and before its span read. Lookups sampled from edge a on are answered 1.
* The first AR of the span read is presented no earlier than edge a + ``HZ_DRAIN``. The processor pipeline must have ordered in memory, within ``HZ_DRAIN`` cycles of the lookup's sampling edge, every read and write whose lookup was answered 0 (the integration notes give the reasoning). So every lookup into the window sampled at the edges from r - ``HZ_DRAIN`` to r is answered 1, where r is the edge at which that AR is first presented.
* The windows are dropped at the move's completion, which comes after the vector write's B response. Let c be the edge at which ``cpl_valid`` is sampled 1. Lookups sampled before c are answered 1, and those sampled from c on are answered 0 unless another window holds the block. A move that ends without a vector write drops its windows at its completion in the same way.
* Because the lookup is compared with the window being taken in the same cycle, a lookup sampled at edge a - 1 is answered 1 as well.
* Invalidate requests, failed requests and fills hold no window. A move with an empty span (S = E) takes its windows over [S, min(S + d + 8, 512)) and waits ``HZ_DRAIN`` like any other, though it reads nothing.
* This is the rule after the ECO (see the specification's ECO section). The frozen design, before it, covered [S, E + d) and dropped the windows of a move with a vector write at that write's W handshake at edge w (lookups up to w answered 1, from w + 3 on 0). A processor write to the line after the span could then pass between the W handshake and the vector write reaching memory, translate with the old record and be lost.
* The growing line's own sectors [O(line), S) are not covered. The processor must not access that line from the grow request until the written acknowledge, and no access of it may be in flight when the request is sent.

AXI4 master
-----------

===================  =====  =====  ======================================
port                 dir    width  function
===================  =====  =====  ======================================
``axi_arid``         out    ID     read ID
``axi_araddr``       out    40     read address, 32-byte aligned
``axi_arlen``        out    8      beats less one, at most 15
``axi_arsize``       out    3      always 5 (32 bytes)
``axi_arburst``      out    2      always 1 (INCR)
``axi_arvalid``      out    1
``axi_arready``      in     1
``axi_rid``          in     ID
``axi_rdata``        in     256
``axi_rresp``        in     2
``axi_rlast``        in     1
``axi_rvalid``       in     1
``axi_rready``       out    1      1 outside reset
``axi_awid``         out    ID     write ID
``axi_awaddr``       out    40     write address, 32-byte aligned
``axi_awlen``        out    8      beats less one, at most 15
``axi_awsize``       out    3      always 5
``axi_awburst``      out    2      always 1
``axi_awvalid``      out    1
``axi_awready``      in     1
``axi_wdata``        out    256
``axi_wstrb``        out    32
``axi_wlast``        out    1
``axi_wvalid``       out    1
``axi_wready``       in     1
``axi_bid``          in     ID
``axi_bresp``        in     2
``axi_bvalid``       in     1
``axi_bready``       out    1      1 outside reset
===================  =====  =====  ======================================

The ID width (ID above) is the number of bits of 4 x MOVES + 4: 5 at MOVES = 4, 4 at MOVES = 2 and 3, and 5 at MOVES = 5 and 6.

The master follows AXI4 with these limits:

* Bursts are INCR of 32-byte beats, at most 16 beats, and never cross a 4 KB boundary. A burst lies wholly in the home frame, the overflow chunk or the record.
* Valid outputs stay high with their payload unchanged until their handshake.
* W beats follow the order of their AWs. A W beat may come before its AW.
* When each AR, AW and W is presented is free, apart from the bound of the first span AR after its windows are taken (Hazard lookups) and the unbroken span read of a move (A grow move). In particular, the cycle between one read burst's AR and the next burst's AR of the same move may vary, and no slave may depend on it.
* The engine uses one ID for each move it holds in flight and one for each fill, at most 4 x MOVES + 4 IDs at once (20 at the planned size). A move's span read, span write and vector write all carry one ID. Which ID a move or fill takes is free.
* The slave may interleave R beats of different IDs at any beat, and may return B responses of different IDs in any order. Beats and responses of one ID must come in the order of their requests.
* ``axi_rready`` and ``axi_bready`` stay high outside reset, because every AR is issued with staging space reserved. The slave may hold ``axi_arready``, ``axi_awready`` and ``axi_wready`` low for any time.

One R beat and one W beat a cycle carry 51.2 GB/s at 800 MHz, and the engine must sustain 95% of it, 48.64 GB/s, on the workload of the testbench (random lines of 40 pages packed to about half, 64 cycles of read latency, no backpressure) in every R order that the rules above allow. At MOVES = 4 it does so in each of the three orders below at every seed tried. At MOVES = 2 it does so only when the memory returns each read burst whole, and it misses the goal when R beats of several IDs are interleaved, because each span read then stays open longer and the 4 x MOVES move contexts are too few to cover it. The function is the same in every order. In the workload, B responses come 4 cycles after a burst's last W beat, written acknowledges 1 to 4 cycles after the edge at which ``cpl_valid`` is sampled 1, and the figure that sign-off reads is taken with each read burst returned whole. Each figure counts the R and W beats between the completions at one eighth and at seven eighths of the run (the 35th and the 245th of 280), over the time between them.

The testbench's memory returns R beats in one of three orders. An ID is waiting when the data of its oldest burst is ready, 64 cycles after its AR.

* Bursts whole: a burst continues while it has data, and then the waiting ID whose burst became ready first goes next.
* Beats mixed at random: at each beat the current burst continues with a chance of one half, and otherwise one waiting ID is chosen uniformly, which may be the current one again.
* Two IDs alternating: at each beat a waiting ID other than the one of the last beat is taken if there is one, the earliest ready first, so the two oldest waiting bursts trade beats.

The seed of a run changes the random R order, the written-acknowledge delays and the hazard lookups, and the requests stay those of the workload's vectors. The table gives the lowest figure of each order over seeds 1 to 1000 on the patched RTL, in GB/s, and in parentheses the number of those seeds under 48.64 GB/s (``make throughput-orders``, run 61):

=====  ============  ===================  =========================
MOVES  bursts whole  beats mixed at       two IDs alternating
                     random across IDs    at every beat
=====  ============  ===================  =========================
2      49.72 (0)     41.07 (1000)         47.88 (1000)
3      50.48 (0)     46.71 (108)          50.52 (0)
4      51.05 (0)     48.71 (0)            50.63 (0)
=====  ============  ===================  =========================

At MOVES = 2 the alternating figure lies between 47.88 and 48.13 GB/s over the seeds, with the acknowledge delays drawn. With every written acknowledge fixed at 1, 2 or 3 cycles after its completion it is 48.13 GB/s at every seed, and at 4 cycles 47.88 GB/s (``ORDERS_ACK_DELAY``, run 62). MOVES = 3 is built by no configuration.

Register port
-------------

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
``reg_req``        in     1      a transfer is requested
``reg_ack``        out    1      the transfer is done, one cycle
``reg_we``         in     1      1 for a write
``reg_addr``       in     16     byte address, bits [1:0] are ignored
``reg_wdata``      in     32     write data
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is 1
=================  =====  =====  ==============================================

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until it samples ``reg_ack`` at 1. It then drops ``reg_req`` for at least one cycle before the next transfer. ``reg_ack`` is 1 for exactly one cycle per transfer, after edge n + 2 to n + 4, where n is the edge at which ``reg_req`` is first sampled at 1.

Registers:

========  ================  ====  ===========  ============================================================
address   name              type  reset        content
========  ================  ====  ===========  ============================================================
0x00      ID                RO    0x5243_4501  block identifier and version
0x04      STATUS            RO    0            [0] IDLE, [1] APPLIED, [2] READY
0x08      META_BASE_LO      RW    0            [31:6] record base bits 31:6, [5:0] read 0
0x0C      META_BASE_HI      RW    0            [7:0] record base bits 39:32
0x10      OVF_BASE_LO       RW    0            [31:12] overflow base bits 31:12, [11:0] read 0
0x14      OVF_BASE_HI       RW    0            [7:0] overflow base bits 39:32
0x18      HOME_SECTORS      RW    512          [9:0] H, a multiple of 4 from 128 to 512
0x1C      HZ_DRAIN          RW    16           [7:0] cycles of ``clk`` from window to first span AR
0x20      MOVES_DONE        RO    0            completions with status OK
0x24      MOVES_FAILED      RO    0            completions with any other status
========  ================  ====  ===========  ============================================================

Bits outside the listed fields read 0 and are ignored on write, apart from the check of a ``HOME_SECTORS`` write below. Other addresses read 0 and ignore writes.

* A write to a LO register is held until the matching HI register is written, and the 40-bit base then changes at once. A read of a LO register returns the value last written to it.
* A write to ``HOME_SECTORS`` whose 32-bit value is not a multiple of 4 from 128 to 512 is ignored.
* STATUS and the counters are sampled in the core and sent back over the crossing, so a read returns values that the core held at some ``clk`` edge at most 20 ``reg_clk`` cycles before ``reg_ack``. They may be newer than that bound requires, and no master may depend on their age. The counters wrap at 2^32 and are cleared by a core reset only. A read during a core reset returns the values from before it or after it.
* ``STATUS.IDLE`` is 1 when no request is queued, no move is in flight (a move that awaits only its written acknowledge is not) and no R beat or B response is still due to the engine. ``STATUS.READY`` is 1 once the core is out of reset and has cleared its tags. ``STATUS.APPLIED`` is 1 when the configuration that the core uses equals the register file.

The configuration (``META_BASE``, ``OVF_BASE``, ``HOME_SECTORS``, ``HZ_DRAIN``) reaches the core over a request and acknowledge handshake with held data. When the core sees a configuration that differs from its own, it stops dispatching, lets every move in flight complete, and then takes the new one. If ``META_BASE`` or ``HOME_SECTORS`` changed, the cache is dropped. Each move therefore runs wholly under one configuration. Moves whose requests are sent after ``STATUS.APPLIED`` reads 1 run under the new one. A written acknowledge may still be awaited across the change.

Test ports
----------

================  =====  =====  ===========================================
port              dir    width  function
================  =====  =====  ===========================================
``scan_en``       in     1      shift enable of every chain, and the clock gates' test enable
``test_mode``     in     1      bypasses the reset synchronizers
``scan_in``       in     8      chain inputs
``scan_out``      out    8      chain outputs
================  =====  =====  ===========================================

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. In functional use ``scan_en`` and ``test_mode`` are 0. In the RTL ``scan_out`` is 0 and ``scan_in`` is unused; the chains are stitched in the layout.
