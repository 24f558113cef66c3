Integration notes
=================

The engine is one hard block, ``rce``, placed against the compressor, which takes the notch at its north-east corner. It is delivered as the design after the ECO (release 1.0). Its views are built, not kept in the repository.

Views
-----

``make views`` builds the delivered design's views, those of the layout after the ECO, in ``build/views/``. It runs the ECO first if its layout is not built.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - content
   * - ``rce.gds``
     - layout, with the kit's cell layouts merged in (the SRAM macros are empty cells, as the kit ships them)
   * - ``rce.lef``
     - abstract: SIZE is the bounding box (260.442 x 260.550 um); the pins with their layers; obstructions over the block's own shapes on every layer, and over the whole notch on every layer, so that the L is what the obstructions leave out of the notch
   * - ``rce.def``
     - routed design, whose DIEAREA is the L as a polygon of six corners
   * - ``rce_ss.lib``
     - timing model at SS (0.63 V, 100 C), written in a session with that corner alone, from the functional constraints without their driving cell, so that no arc counts the clock port's driver
   * - ``rce_ff.lib``
     - timing model at FF, written in a session of its own
   * - ``rce.v``
     - routed netlist with the scan chains stitched
   * - ``rce.spef``
     - parasitics of the routed design
   * - ``rce_func.sdc``
     - constraints of the functional mode
   * - ``rce_shift.sdc``
     - constraints of the scan shift mode

The kit's technology LEF has its OVERLAP layer commented out, so the abstract cannot mark the notch as free for another block to overlap: a top that places the compressor in the notch takes the L from ``rce.def`` or the GDS, or allows that overlap itself.

The SRAM macros' Liberty views are typical-only and take a 10% derate, so every figure that passes through a macro is an estimate.

Outline and pins
----------------

The outline is the bounding box of 260.442 x 260.550 um less the north-east notch of 104.166 x 117.180 um, an L of 55,652 um2. The pins stand on these edges, at shares of the edge's length from its south or west end.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - interface
     - edge
     - span
   * - AXI address, control and responses (``axi_ar*``, ``axi_aw*``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``, ``axi_b*``)
     - south
     - 0.02 to 0.22
   * - AXI data, low half (``axi_rdata``, ``axi_wdata``, ``axi_wstrb``), interleaved
     - south
     - 0.24 to 0.49
   * - ``clk``, ``rst_n``
     - south
     - 0.495 to 0.505
   * - AXI data, high half, with ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - south
     - 0.51 to 0.98
   * - hazard lookups (``hz_*``)
     - west
     - 0.30 to 0.55
   * - register port (``reg_*``) and test ports (``scan_*``, ``test_mode``)
     - west
     - 0.78 to 0.98
   * - requests (``req_valid``, ``req_ready``, ``req_data``)
     - the notch's west side
     - 0.02 to 0.13
   * - ``req_written_*`` and completions (``cpl_*``)
     - the notch's south side
     - 0.02 to 0.20

Signals use M1 to M7 inside the block. M8 and M9 carry only power.

Power
-----

M8 and M9 carry the power mesh: VDD and VSS straps 1.8 um wide, a pair each 10.8 um, on both layers. The block is meant to be fed by micro-bumps on M9, each rail on a square lattice of 43.2 um (four strap pitches), the VSS lattice offset from the VDD lattice by half a pitch both ways, with 16 um pads: 32 VDD and 27 VSS bumps on the L. The static drop was judged with feed points at those bumps and the workload's power, so the chip must feed the block at least that densely. The block's drop is given in the README with the run that measured it, and the chip's grid adds its own.

Clocks, resets and port budgets
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - clock
     - period (func, shift)
     - clocks
     - relation
   * - ``clk``
     - 1.25 ns, 10 ns
     - everything but the register port
     - the memory controller's clock, which must also clock the AXI interconnect and the processor's request pipeline at the hazard ports
   * - ``reg_clk``
     - 5.0 ns, 10 ns
     - the register port and register file
     - asynchronous to ``clk``

Port budgets count from the mean clock arrival at the block's registers, with a BUFx4 driver and a 10 fF load at every port. Every budget is met at SS and FF in both modes, in the frozen design and after the ECO (run 18).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ports
     - input and output delay (func)
   * - ``req_*``, ``cpl_*``
     - 440 ps
   * - ``hz_*``
     - 560 ps
   * - ``axi_*``
     - 625 ps
   * - ``reg_*``
     - 2.5 ns
   * - scan ports in func, every port in shift
     - 30% of the period

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - reset
     - minimum length
     - rule
   * - ``rst_n``
     - 16 ``clk`` and 4 ``reg_clk`` cycles, whichever is longer
     - only while the engine is idle or together with the AXI interconnect's reset, because AXI cannot cancel a burst
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 16 ``clk`` cycles, whichever is longer
     - at any time

What the neighbours must guarantee
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - neighbour
     - contract
   * - processor pipeline
     - samples the hazard answer two cycles after it presents a lookup (it allows four) and retries a blocked access
   * - processor pipeline
     - orders in memory, within ``HZ_DRAIN`` cycles of its lookup, every read and write whose lookup was answered 0; ``HZ_DRAIN`` (reset value 16) must be set to at least that time
   * - processor pipeline
     - makes no access to a growing line from its grow request until its written acknowledge
   * - compressor
     - accepts a completion in every cycle, writes the grown line after an OK completion, then sends ``req_written_valid`` with the request's identifier; identifiers stay unique among the moves that await it (up to 8)
   * - any agent
     - sends an invalidate request for a page before rewriting its record, and waits for its completion
   * - AXI interconnect
     - keeps the order of beats and responses within one ID, may interleave R beats across IDs, and takes R and B without backpressure; a B response means that later reads see the write
   * - software
     - sets ``META_BASE``, ``OVF_BASE`` and ``HOME_SECTORS`` before the first request, and reads ``STATUS.APPLIED`` after a change

Hazard windows after the ECO
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - frozen design
     - delivered design, after the ECO
   * - window
     - stream sectors [S, E + d)
     - [S, min(E + d + 8, 512)), one line more
   * - release
     - at the vector write's W handshake
     - at the move's completion, which follows the vector write's B response
   * - lookups answered 0
     - from the third edge after the W handshake
     - from the third edge after the completion

Scan
----

There are 8 chains, 7 on ``clk`` and one on ``reg_clk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The kit's scan flop has only an inverted output, so the data inverts at each flop along a chain. The chains follow the clock tree's leaves, and the layout's ``scan_chains.txt`` lists their flops in order.
