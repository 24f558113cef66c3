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
     - abstract: SIZE is the bounding box (275.832 x 275.940 um); the pins with their layers; obstructions over the block's own shapes on every layer, and over the whole notch on every layer, so that the L is what the obstructions leave out of the notch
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
   * - ``rce_func_ss.sdc``, ``rce_func_ff.sdc``
     - constraints of the functional mode at SS and at FF
   * - ``rce_shift_ss.sdc``, ``rce_shift_ff.sdc``
     - constraints of the scan shift mode at SS and at FF

The kit's technology LEF has its OVERLAP layer commented out, so the abstract cannot mark the notch as free for another block to overlap: a top that places the compressor in the notch takes the L from ``rce.def`` or the GDS, or allows that overlap itself.

The SRAM macros' Liberty views are typical-only and take a 10% derate, so every figure that passes through a macro is an estimate.

Constraints
~~~~~~~~~~~

Each SDC is plain SDC in ps and fF. It sources nothing and holds every setting of its mode resolved to ports, pins, clocks and library cells, as the routed design was timed at sign-off. Every case setting, derate and exception carries the reason of the project's own constraints as a comment.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - functional mode
     - scan shift mode
   * - clocks
     - ``clk`` 1250 ps, ``reg_clk`` 5000 ps, both propagated
     - both 10,000 ps, propagated
   * - uncertainty
     - 40 ps setup and 10 ps hold on both clocks
     - the same
   * - derates
     - 0.95 early and 1.05 late on every cell and net; 0.90 and 1.10 on the cell delay of the three SRAM macros, whose views are typical-only
     - the same
   * - case settings
     - ``scan_en`` and ``test_mode`` at 0
     - ``scan_en`` and ``test_mode`` at 1
   * - exceptions
     - 1250 ps from ``rst_n`` and ``reg_rst_n`` to their synchronizers and between ``clk`` and ``reg_clk``, without clock latency, and no hold check on either
     - 1250 ps between ``clk`` and ``reg_clk``, without clock latency, and no hold check
   * - environment
     - a BUFx4 driving every input and 10 fF on every output
     - the same

Every port delay is a maximum as below and a minimum of 0, at inputs and outputs alike.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - ports
     - clock (func)
     - func
     - clock (shift)
     - shift
   * - ``req_*``, ``cpl_*``
     - ``clk``
     - 440 ps
     - ``clk``
     - 3000 ps
   * - ``hz_*``
     - ``clk``
     - 560 ps
     - ``clk``
     - 3000 ps
   * - ``axi_*``
     - ``clk``
     - 625 ps
     - ``clk``
     - 3000 ps
   * - ``reg_*`` other than ``reg_clk`` and ``reg_rst_n``
     - ``reg_clk``
     - 2500 ps
     - ``reg_clk``
     - 3000 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 375 ps
     - ``clk``
     - 3000 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 1500 ps
     - ``reg_clk``
     - 3000 ps
   * - ``rst_n``
     - none, bounded as an exception
     -
     - ``clk``
     - 3000 ps
   * - ``reg_rst_n``
     - none, bounded as an exception
     -
     - ``reg_clk``
     - 3000 ps

A port delay counts from the clock pin of one register (``-reference_pin``), the register whose clock arrival at that corner is nearest the mean of its clock's registers, because the port budgets count from the mean arrival. No register lies nearest the mean at both corners: read at FF, the SS file's budgets start 3.4 ps early, which showed as 3.4 ps less hold slack at an AXI input on the release 1.0 layout. Each corner therefore has a file of its own, which differs from the other only in the two reference pins. A top that drives the ports with its own cells can drop ``set_driving_cell``, which the Liberty views leave out.

``make views`` writes each file from the routed design after reading the project's constraints at its corner, and reads it back at the same corner on ``rce.v`` and ``rce.spef`` alone. The read-back must give the worst setup and hold slack of the routed design timed with the project's constraints, leave no endpoint unconstrained, and leave the same inputs without input delay (``rst_n`` and ``reg_rst_n`` in the functional mode). The 14 address inputs that the block ignores (``hz_rd_addr[5:0]``, ``hz_wr_addr[5:0]``, ``reg_addr[1:0]``) drive nothing and are listed apart. The step fails otherwise, and it is also run on the functional file at SS with the delays of one output (``cpl_valid``) and of one input (``req_valid``) taken out, where it must fail. On the layout after the ECO of run 47 (the routed DEF of run 48) it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - worst setup slack, routed and read back
     - worst hold slack, routed and read back
   * - func
     - SS
     - 40.06 ps
     - 22.47 ps
   * - func
     - FF
     - 335.28 ps
     - 9.52 ps
   * - shift
     - SS
     - 955.36 ps
     - 22.47 ps
   * - shift
     - FF
     - 1113.85 ps
     - 9.52 ps

These figures rest on ``rce.spef``, extracted with the layout flow's rules. Sign-off extracts its own parasitics and reads 65.9 ps of setup slack at SS for the same layout and constraints (run 48), so timing at the top on ``rce.spef`` is the more pessimistic.

Outline and pins
----------------

The outline is the bounding box of 275.832 x 275.940 um less the north-east notch of 110.322 x 124.200 um, an L of 62,411 um2 with its inner corner at (165.510, 151.740). Release 1.0 used the first freeze's box of 260.442 x 260.550 um. The pins stand on these edges, at shares of the edge's length from its south or west end, and the last column gives the pin centres in um as the routed DEF places them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 16 20

   * - interface
     - edge, layer
     - span
     - pin centres
   * - AXI address, control and responses (``axi_ar*``, ``axi_aw*``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``, ``axi_b*``)
     - south, M5
     - 0.02 to 0.22
     - x 5.676 to 60.492
   * - AXI data, low half (``axi_rdata``, ``axi_wdata``, ``axi_wstrb``), interleaved, then the high half with ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - south, M5
     - 0.24 to 0.49, 0.51 to 0.98
     - x 66.300 to 270.108
   * - ``clk``, ``rst_n``
     - south, M5
     - 0.495 to 0.505
     - x 137.100 to 138.732
   * - hazard lookups (``hz_*``)
     - west, M4
     - 0.30 to 0.55
     - y 83.196 to 151.356
   * - register port (``reg_*``) and test ports (``scan_*``, ``test_mode``)
     - west, M4
     - 0.78 to 0.98
     - y 215.484 to 270.156
   * - requests (``req_valid``, ``req_ready``, ``req_data``)
     - the notch's west side (x = 165.510), M4
     - 0.02 to 0.13
     - y 154.284 to 167.820
   * - ``req_written_*`` and completions (``cpl_*``)
     - the notch's south side (y = 151.740), M5
     - 0.02 to 0.20
     - x 168.156 to 187.116

Each pin is 0.084 um deep and ends on the edge. The router blocks the notch as lying outside the die, and marks each of the 118 pins on the notch's sides once for end-of-line spacing and once for a 1 nm overlap with that blockage. Neither the GDS nor the kit's DRC deck holds such a shape, so the marks do not reach the layout (see the runs' record of the second outline). The compressor's metal on M4 and M5 that is not a pin's own net must keep 0.04 um from the pin's end (the layers' end-to-end spacing) and 0.024 um beside it.

Signals use M1 to M7 inside the block. M8 and M9 carry only power.

Power
-----

M8 and M9 carry the power mesh: VDD and VSS straps 1.8 um wide, a pair each 10.8 um, on both layers. The block is meant to be fed by micro-bumps on M9, each rail on a square lattice of 43.2 um (four strap pitches), the VSS lattice offset from the VDD lattice by half a pitch both ways, with 16 um pads: 40 VDD and 30 VSS bumps on the L, counting those whose pads overhang the north edge. The static drop was judged with feed points at those bumps and the workload's power, so the chip must feed the block at least that densely. The block's drop is given in the README with the run that measured it, and the chip's grid adds its own.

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

Port budgets count from the mean clock arrival at the block's registers, with a BUFx4 driver and a 10 fF load at every port. Every budget is met at SS and FF in both modes, in the frozen design and after the ECO (run 48).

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
     - only while the engine is idle (``STATUS.IDLE`` at 1 in a read whose ``reg_ack`` comes more than 20 ``reg_clk`` cycles after the last request was taken, and no request sent since) or together with the AXI interconnect's reset, because AXI cannot cancel a burst
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 16 ``clk`` cycles, whichever is longer
     - at any time

``req_ready``, ``axi_rready`` and ``axi_bready`` fall with ``rst_n``, and ``reg_ack`` with ``reg_rst_n``, through the clear pin of the reset's synchronizer, an arc that static timing leaves out and that the views do not carry. ``make reset-path`` times it at SS on sign-off's parasitics and holds it to the specification's 1.0 ns. In the released layouts the slowest fall reaches ``req_ready`` in 0.845 ns in the frozen design and after the ECO, 0.986 ns at 900 MHz, 0.687 ns in the low-power revision and 0.654 ns in the derivative (runs 48 and 49), and ``reg_ack`` in at most 0.863 ns. A neighbour that must see no transfer at a ``clk`` edge asserts the reset at least 1.0 ns plus its own input time before that edge.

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
     - from the edge at which ``cpl_valid`` is sampled 1

Scan
----

There are 8 chains, 7 on ``clk`` and one on ``reg_clk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The kit's scan flop has only an inverted output, so the data inverts at each flop along a chain. The chains follow the clock tree's leaves, and the layout's ``scan_chains.txt`` lists their flops in order.

The 900 MHz grade
-----------------

The grade ``rce_900`` is the delivered design (the RTL after the ECO) laid out again for a 900 MHz memory controller, and it takes the place of the 800 MHz block on the die. ``make grade-views`` builds its views in ``build/rce_900/views/``, with the same files and the same rules as ``make views``. Its abstract has the same SIZE and the same 995 pins as the 800 MHz abstract, with identical shapes, layers and order, and the sign-off command's ``frozen`` check holds its outline, pins, pin order and ports to the 800 MHz frozen layout. Its macros stand at the same places and orientations (``make grade-macros``), and its power grid and bumps are the same, so the chip's grid and bumps serve either block.

Everything in the sections above holds for the grade with these differences:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - 800 MHz
     - 900 MHz grade
   * - ``clk`` in ``func``
     - 1250 ps
     - 1111 ps
   * - ``reg_clk`` in ``func``, both clocks in ``shift``
     - 5000 ps, 10,000 ps
     - the same
   * - port budgets of ``req_*``, ``cpl_*``, ``hz_*``, ``axi_*``, ``reg_*``
     - 440, 560, 625 and 2500 ps
     - the same, since they are the neighbours' times
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in ``func``
     - 375 ps
     - 333 ps
   * - reset pins and the crossing between the clocks
     - 1250 ps, without clock latency
     - 1111 ps, without clock latency
   * - minimum reset length, both resets
     - 20 ns
     - 20 ns (4 ``reg_clk`` cycles, more than 16 ``clk`` cycles)
   * - ``HZ_DRAIN`` at its reset value of 16 cycles
     - 20.0 ns
     - 17.8 ns, since it counts ``clk`` cycles, as the processor pipeline's ordering does
   * - throughput on the workload, goal 95% of one R and one W beat a cycle
     - 48.64 GB/s or more in every R order at each of seeds 1 to 1000, 48.71 GB/s at the lowest with R beats mixed at random (run 61)
     - 54.73 GB/s or more in every R order at each of seeds 1 to 1000, 55.04 GB/s at the lowest with R beats mixed at random (run 63)

The views of run 47's layout (the routed DEF of run 48) read back with these worst slacks (``make grade-views``, on the layout flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - worst setup slack, routed and read back
     - worst hold slack, routed and read back
   * - func
     - SS
     - 44.73 ps
     - 21.57 ps
   * - func
     - FF
     - 235.44 ps
     - 10.43 ps
   * - shift
     - SS
     - 753.69 ps
     - 21.57 ps
   * - shift
     - FF
     - 950.94 ps
     - 10.43 ps

Sign-off's own extraction of the same layout reads setup at SS +57.2 ps and hold at FF +8.3 ps (an R data input to its capture register), the worst output path at SS +105.1 ps (``axi_araddr[35]``) and the worst output hold at FF +63.0 ps. The port registers of ``clk`` lie within 21.6 ps of the mean arrival of 272.7 ps at SS (run 48).

The low-power revision
----------------------

The revision ``rce_lp`` is the delivered design (the RTL after the ECO) at 800 MHz with clock gates inferred by synthesis, and it takes the place of the 800 MHz block on the die. Its ports, port budgets, modes and constraints are those of the 800 MHz block, unchanged. ``make lp-views`` builds its views in ``build/rce_lp/views/``, with the same files and the same rules as ``make views``. Its abstract has the same SIZE and the same 995 pins as the 800 MHz abstract, with identical shapes, layers and order, and the sign-off command's ``frozen`` check holds its outline, pins, pin order and ports to the 800 MHz frozen layout. Its macros stand at the same places and orientations (``make lp-macros``), and its power grid and bumps are the same.

Clock gates
~~~~~~~~~~~

The revision clocks 9,907 of its 13,573 flops through 156 integrated clock gates, one for each enable, against the 55 of the delivered block. Nothing changes at the ports for them. Every gate's test enable is on ``scan_en``, so that with ``scan_en`` at 1 every flop is clocked, and the scan chains, their ports and their order of use are as in the delivered block (8 chains, ``scan_chains.txt`` in the layout folder). A test program that holds ``scan_en`` at 0 in capture sees the functional gating. The views carry the gates' own clock-gating checks, which the chip's timing needs no setting for.

Timing and power
~~~~~~~~~~~~~~~~

The views of the revision's layout of run 49 read back with these worst slacks (``make lp-views``, on the layout flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - worst setup slack, routed and read back
     - worst hold slack, routed and read back
   * - func
     - SS
     - 40.77 ps
     - 27.78 ps
   * - func
     - FF
     - 340.21 ps
     - 9.16 ps
   * - shift
     - SS
     - 926.36 ps
     - 27.78 ps
   * - shift
     - FF
     - 1102.50 ps
     - 9.16 ps

Sign-off's own extraction of the same layout reads setup at SS +58.1 ps and hold at FF +9.6 ps (a lookup context's register), the worst output path at SS +144.0 ps (``axi_araddr[21]``) and the worst output hold at FF +51.4 ps. The port registers of ``clk`` lie within 30.3 ps of the mean arrival of 272.0 ps at SS, against 20.1 ps in the delivered block, and within the specification's 5% of the period (run 49).

On the workload at 1.25 ns the revision draws 104.4 mW, of which 91.2 mW is the macros' estimate on the typical-only abstract SRAM model (the same macros and figures as the delivered block's 91.4 mW) and 13.24 mW the logic: sequential 5.54 mW, combinational 4.85 mW and clock network 2.85 mW, against 9.65, 5.09 and 4.43 mW in the delivered block (runs 48 and 49). The static drop is 1.26% on VDD and 1.34% on VSS at the same bumps. A chip's power budget for the block can therefore drop by about 5.9 mW an engine, 71 mW for twelve, with no change to its grid.

The derivative at MOVES = 2
---------------------------

The derivative ``rce_moves2`` is the delivered design (the RTL after the ECO) with MOVES = 2, two slots of four move contexts, laid out in a smaller L of its own. A chip whose interconnect returns each read burst whole, where the derivative meets the throughput goal (below), saves in every engine the area of four staging macros and about 29% of the cells. Its clocks, modes, port budgets and constraints are those of the 800 MHz block, unchanged, and so are the sections above on constraints, clocks, resets, the neighbours' guarantees, the ECO's hazard windows and scan, except where the table below says otherwise. ``make moves2-views`` builds its views in ``build/rce_moves2/views/``, with the same files and the same rules as ``make views``. Its abstract is its own: SIZE 228.852 BY 228.960 and 991 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - delivered block, MOVES = 4
     - derivative, MOVES = 2
   * - bounding box, notch
     - 275.832 x 275.940 um, notch 110.322 x 124.200 um
     - 228.852 x 228.960 um, notch 91.530 x 103.140 um
   * - L, inner corner
     - 62,411 um2, (165.510, 151.740)
     - 42,958 um2, (137.322, 125.820)
   * - SRAM macros
     - 18
     - 14 (8 vector, 2 tag, 4 staging)
   * - moves in flight (4 x MOVES)
     - 16
     - 8
   * - pages that the hazard ports can block at once
     - 16
     - 8
   * - AXI IDs, width and outstanding at most (4 x MOVES + 4)
     - 5 bits, 20
     - 4 bits, 12
   * - throughput on the workload at 1.25 ns
     - 48.64 GB/s or more in every R order, 48.71 GB/s at the lowest with R beats mixed at random
     - 48.64 GB/s or more only with read bursts returned whole, 41.07 GB/s at the lowest with R beats interleaved (a miss)

The pins stand on the same edges, in the same order along each edge and at the same shares of each edge as in the delivered block. ``axi_arid``, ``axi_awid``, ``axi_rid`` and ``axi_bid`` are 4 bits wide, and every other port is the delivered one. The pin centres in um, as the routed DEF places them:

.. list-table::
   :header-rows: 1
   :widths: 46 18 16 20

   * - interface
     - edge, layer
     - span
     - pin centres
   * - AXI address, control and responses
     - south, M5
     - 0.02 to 0.22
     - x 4.764 to 50.172
   * - AXI data, interleaved, in two halves
     - south, M5
     - 0.24 to 0.49, 0.51 to 0.98
     - x 54.972 to 223.596
   * - ``clk``, ``rst_n``
     - south, M5
     - 0.495 to 0.505
     - x 113.868 to 115.020
   * - hazard lookups (``hz_*``)
     - west, M4
     - 0.30 to 0.55
     - y 69.036 to 125.580
   * - register port and test ports
     - west, M4
     - 0.78 to 0.98
     - y 178.812 to 224.172
   * - requests (``req_valid``, ``req_ready``, ``req_data``)
     - the notch's west side (x = 137.322), M4
     - 0.02 to 0.13
     - y 127.932 to 139.164
   * - ``req_written_*`` and completions (``cpl_*``)
     - the notch's south side (y = 125.820), M5
     - 0.02 to 0.20
     - x 139.500 to 155.292

The notch of 91.530 x 103.140 um is the compressor's. The router marks the 118 pins on the notch's sides as in the delivered block, and the same spacing to the compressor's metal applies.

Throughput
~~~~~~~~~~

The derivative reaches the throughput goal of 48.64 GB/s (95% of 51.2 GB/s) only when the memory system returns each read burst whole, and misses it when R beats of several IDs are interleaved, which the AXI rules and the specification allow. This miss is open. Its 8 move contexts cover the read latency of whole bursts, but interleaved R beats keep every span read open longer. The workload gives these lowest figures over seeds 1 to 1000, in GB/s on the patched RTL, with the orders of R beats as doc/interface.rst (AXI4 master) describes them, and in parentheses the number of seeds under the goal (``make throughput-orders``, run 61):

=====  ============  ===================  =========================
MOVES  bursts whole  beats mixed at       two IDs alternating
                     random across IDs    at every beat
=====  ============  ===================  =========================
2      49.72 (0)     41.07 (1000)         47.88 (1000)
4      51.05 (0)     48.71 (0)            50.63 (0)
=====  ============  ===================  =========================

The MOVES = 4 block meets the goal in every order at every seed, where the derivative falls up to 7.6 GB/s short. A chip whose interconnect interleaves R beats of different IDs should take the MOVES = 4 block. The function is the same in every order.

Timing, power and area
~~~~~~~~~~~~~~~~~~~~~~

The views of run 47's layout (the routed DEF of run 48) read back with these worst slacks (``make moves2-views``, on the layout flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - worst setup slack, routed and read back
     - worst hold slack, routed and read back
   * - func
     - SS
     - 45.34 ps
     - 27.05 ps
   * - func
     - FF
     - 346.15 ps
     - 11.87 ps
   * - shift
     - SS
     - 885.60 ps
     - 27.05 ps
   * - shift
     - FF
     - 1086.01 ps
     - 11.87 ps

Sign-off's own extraction of the same layout reads setup at SS +53.4 ps and hold at FF +10.0 ps (the cache's fill data into a vector macro's write data), the worst output path at SS +182.7 ps (``axi_wvalid``) and the worst output hold at FF +58.7 ps (``axi_wstrb[10]``). The R data inputs therefore keep at least +10.0 ps of hold at FF, against +8.1 ps at an R data input in the delivered block. The port registers of ``clk`` lie within 16.2 ps of the mean arrival of 224.0 ps at SS (run 48).

On the workload at 1.25 ns the derivative draws 84.4 mW, against 110.5 mW for the delivered block (run 48):

=============================  ==========  ==========
group                          delivered   derivative
=============================  ==========  ==========
macros (estimate)              91.36 mW    70.12 mW
sequential                     9.65 mW     7.31 mW
combinational                  5.09 mW     3.55 mW
clock network                  4.43 mW     3.38 mW
logic, all but the macros      19.17 mW    14.24 mW
=============================  ==========  ==========

The macros' figures rest on the typical-only abstract SRAM model. The static drop is 1.22% on VDD and 1.61% on VSS with 24 VDD and 21 VSS bumps on the derivative's own lattice (doc/plan.rst, derivative at MOVES = 2), whose origin differs from the delivered block's, so the chip's bump array must follow it.

==========================  ==================  ==================  ==================
area                        delivered           derivative          saved
==========================  ==================  ==================  ==================
one engine, bounding box    76,113 um2          52,398 um2          23,715 um2 (31%)
one engine, L               62,411 um2          42,958 um2          19,453 um2 (31%)
twelve engines, L           0.749 mm2           0.515 mm2           0.233 mm2
==========================  ==================  ==================  ==================
