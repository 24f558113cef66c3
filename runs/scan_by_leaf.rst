Scan chains by clock-tree leaf and measured hold margins
========================================================

Run 7 needed 2,453 hold buffers, and 1,829 of them padded scan inputs. The chains are stitched by location after the first global placement, before the clock tree exists, so a link often joins two flops on different leaf buffers. Of run 7's 9,480 links, 5,394 crossed from one leaf to another, and the skew between leaves (65 ps across ``clk`` by the timer at the tree stage) left most of those links short of hold at FF.

The tree stage now stitches each clock's chains again before any repair (``flow/scan_leaves.tcl``). The chains are walked from their scan inputs, and their flops are grouped by the net on their clock pins. The leaves are shared out into as many sectors as the clock has chains, by their bearing from the scan ports and with equal flop counts. Each sector is visited in a loop from the ports and back (nearest neighbour, then 2-opt), the flops of one leaf in a row, and the whole path is cut into chains of equal length. Both ends of every chain therefore lie near the scan ports. A first trial cut one open path over the die instead. Its chain ends lay far from the scan ports, and at the tree stage func setup at SS fell to -380.6 ps on 12 endpoints before repair, which then resized 6,835 cells. Those paths were not traced. As before, no chain ends on a synchronizer's first stage.

The hold margins were flat (12, 12 and 14 ps). Each of the three repairing stages now writes every endpoint's worst hold slack at SS and FF in both modes, and ``scripts/hold_margin.py`` compares those figures with the sign-off timer's on the same endpoints. A rebuild of run 7 from the same netlist gave the identical routed netlist, so its stage reports were compared with run 7's sign-off. Only endpoints within 50 ps of router slack count. The routed stage covers the worst difference, and the tree and global route cover 99% of theirs and leave the rest to the stages after them, each with 1 ps more, rounded up::

    stage detail_route: router - sign-off hold slack, ps
      scene       ends   near  median     p99   p99.9     max     all  worst end
      FF         22220  13420    0.75    4.76    6.28    6.89   11.27  u_axi.r_data[161]$_DFF_P_/D
      SS         22220    240    0.66    2.98    3.19    3.19   24.01  u_svc.c1_vector_q[124]$_DFF_P_/SI
      margin: worst 6.89 + 1 ps, rounded up: 8 ps
    hold margin: cts 13 ps, global_route 8 ps, detail_route 8 ps

The tree stage's figure at FF was 11.67 ps at the 99th percentile and 29.68 ps at worst, and global route's 6.68 and 20.57 ps. The script fails on a missing report, on a line it cannot read, on a missing scene and on a missing sign-off table, for example ``hold margin: FAIL .../cut.rpt:500: cannot read 'u_axi.r_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  192.71  206.81'``.

Run 11 is the layout from the synthesized netlist to fill with both changes (commit feeee8c), timed by ``signoff run signoff/rce.toml -D layout=... --only corners,parasitics,slack,clocks,electrical,placement,routing,structure,crossings,equiv -j 4`` in 17 minutes. All ten checks passed, with clock skew 33.0 ps, port skew 16.2 ps and clock-pin slew 40.6 ps at TT. ``make scan-shift`` passed on its routed netlist and chain list (8 chains, 9,488 flops, 21,840 scan output bits compared), and the floorplan check passed its chain checks after the tree and on the routed DEF. The hold buffers were counted on each routed netlist by ``scripts/hold_buffers.py``, by the pin that each one drives.

=================================  ==================  ==================  ==================
figure                             run 7               chains by leaf      run 11
=================================  ==================  ==================  ==================
hold margins, tree / GR / routed   12 / 12 / 14 ps     12 / 12 / 14 ps     13 / 8 / 8 ps
links between leaves               5,394 of 9,480      577 of 9,480        577 of 9,480
link length (cell to cell)         24,446 um           21,216 um           21,216 um
hold buffers                       2,453               772                 703
on scan inputs                     1,829               224                 187
on flop and clock gate inputs      470                 465                 461
on macro inputs                    44                  54                  42
on logic inputs                    5                   2                   3
feeding another hold buffer        105                 27                  10
added at tree / GR / routed        1,823 / 287 / 343   645 / 40 / 87       678 / 23 / 2
setup, func, SS / FF               +156.7 / +369.4 ps  +160.1 / +371.9 ps  +165.3 / +371.2 ps
hold, func, SS / FF                +30.7 / +9.8 ps     +34.0 / +11.3 ps    +27.5 / +5.6 ps
setup, shift, SS                   +949.4 ps           +957.9 ps           +951.7 ps
placed cells (cell area, um2)      47,880 (7,099)      46,203              46,126 (6,999)
power, workload, TT                105.5 mW            \-                  105.4 mW
layout time, netlist to fill       3 min 16 s          \-                  3 min 29 s
=================================  ==================  ==================  ==================

The middle column is the restitched chains with the old margins, timed by ``--only timing`` and stopped after its slack check. Run 7's layout time is that of its rebuild. Both layouts ran with the router on 4 threads beside one other job. The worst hold path at FF is still an AXI read data input, ``axi_rdata[151]`` to its capture register, at +5.6 ps. Setup TNS is 0 in every column.

The margin script run on run 11's own reports and sign-off gives 8 ps again for the routed stage (worst 6.72 ps), 7 ps for global route and 15 ps for the tree. The earlier stages' differences include what the later stages add, so their margins move with the later ones and were not iterated further.

The power check ran alone afterwards (``--only power``, 5 minutes). The project's clock report passed on the sign-off parasitics, with the registers of ``clk`` within 34.7 ps at SS.

Not run on this layout: the sign-off DRC, LVS, IR drop, the bench, the constraint audit (sdc, constrained, exceptions) and the reset check. The routing check of the sign-off command passed.
