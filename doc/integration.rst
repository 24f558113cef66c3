Integration notes
=================

The engine is one hard block, ``rce``, placed against the compressor, which takes the notch at its north-east corner. Its views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC) are built by ``make views``.

Placement and pins
------------------

==========================  ====================================================
interface                   edge
==========================  ====================================================
compressor (``req_*``, ``cpl_*``)   the notch's inner edges
hazard lookups (``hz_*``)   west edge
register port (``reg_*``)   west edge, north end
test (``scan_*``, ``test_mode``)   west edge, north end
AXI master (``axi_*``)      south edge
``clk``, ``rst_n``          south edge, middle
==========================  ====================================================

Signals use M1 to M7 inside the block. M8 and M9 carry the power mesh, which the chip's grid joins from above.

Clocks and resets
-----------------

``clk`` is the memory controller's clock and must be the one that clocks the AXI interconnect and the processor's request pipeline at the hazard ports, with port delays counted from the mean clock arrival at the block's registers. ``reg_clk`` is unrelated to it. Each reset may be asserted at any time, with the minimum lengths given in the interface document, but ``rst_n`` only while the engine is idle or together with the AXI interconnect's reset, because AXI cannot cancel a burst.

What the neighbours must guarantee
----------------------------------

* The processor's request pipeline samples the hazard answer two cycles after it presents a lookup (it allows four), retries a blocked access, and orders in memory every read and write that passed its lookup within ``HZ_DRAIN`` cycles of the lookup. ``HZ_DRAIN`` must be set to at least that time.
* The compressor accepts a completion in every cycle, writes the grown line after an OK completion and then sends the written acknowledge, and keeps request identifiers unique among moves that await an acknowledge.
* Any agent that rewrites a page's record sends an invalidate request for the page first and waits for its completion.
* A B response from the interconnect means that later reads by any agent see the write, since the engine's port has no AWCACHE and its vector write must be visible when the windows are dropped.
* The AXI interconnect keeps the order of beats and responses within one ID and returns ``axi_rdata`` and ``axi_bresp`` with no backpressure, since the engine holds ``axi_rready`` and ``axi_bready`` high.
* Software sets ``META_BASE``, ``OVF_BASE`` and ``HOME_SECTORS`` before the first request, and reads ``STATUS.APPLIED`` after a change.

Scan
----

There are 8 chains, 7 on ``clk`` and one on ``reg_clk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The kit's scan flop has only an inverted output, so the data inverts at each flop along a chain.
