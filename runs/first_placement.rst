First placement of the full netlist
===================================

The netlist of run 2 (38,664 cells, 9,492 flops, 47 clock gates, SLVT 2.1%) was placed on the L floorplan in the stages of ``flow/``, with scan flops swapped in and 8 chains stitched by location.

=============================  ================================================
item                           value
=============================  ================================================
bounding box                   260.442 x 260.550 um, notch 104.166 x 117.180 um
die L area                     55,652 um2
starting utilization           45.98% over the L core (cells 5,744, macros 18,817 um2)
placed utilization             48.10% with taps and repair buffers
chains                         7 x 1,304 or 1,305 flops on clk, 359 on reg_clk
worst setup slack, clk         +10.1 ps (``u_axi.aw_span_q``)
worst setup slack, reg_clk     +921 ps
total negative setup slack     0
worst hold slack               -8.6 ps, ideal clocks, before the tree
=============================  ================================================

The first repair put buffers over the staging macros, and legalizing moved them up to 35 um, which left 10 pins over the slew limit (worst 399 ps against 320). A second ``repair_design`` after the first legalization cleared them, so ``detail_place.tcl`` now repairs twice. ``repair_design`` also needs ``-case_ports``, because the functional constraints hold ``scan_en`` at 0 and its net would otherwise get no buffer tree.

The placer clusters the logic in the west arm at a density of 0.6, and slot 1's staging channel is nearly empty. That setting is to be judged again after the clock tree. The early sign-off run passed lock and taps on the placed DEF, and the placed netlist proved equivalent to the RTL with the scan outputs removed and ``scan_en`` held at 0.
