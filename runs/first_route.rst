First routed layout
===================

The placed design of run 3 was taken through spare cells, the clock tree, global and detailed routing and fill (``make gds``, about 3 minutes), and judged by the sign-off command's slack, electrical, clocks, placement, grid, macros and routing checks (``--only``, no parasitics of the flow's own).

=====================================  =====================================
figure (sign-off, extracted)           value
=====================================  =====================================
setup slack, func, SS / TT / FF        +67.8 / +270.6 / +345.8 ps
hold slack, func, SS / TT / FF         +9.9 / +8.6 / +3.1 ps
setup slack, shift, SS                 +964.7 ps
clock latency, skew, port skew         245 ps, 37.5 ps, 24.1 ps
clock-pin slew at TT                   40.8 ps (limit 60)
placed cells                           46,647 (cell area 7,014 um2)
wire length                            664,706 um on M2 to M7, none on M8 and M9
=====================================  =====================================

The tree is built in LVT buffers with a skew bound of 40 ps, and each SRAM hangs on a leaf buffer of the register tree, arriving at 252 to 285 ps against registers at 209 to 289 ps at SS. Setting the clock wires to M5's resistance in the estimate made the tree balanced at placement fall apart at global route (113 ps of skew against 78 without it), so the extraction rules' estimate is kept. Hold repair touches only ends that miss, which kept the hold buffers at 1,133 where an earlier setting inserted over 4,000. Hold at FF rests on a margin of 3.1 ps.

Routing failed on two markers, both at ``req_written_id[5]`` (164.46, 143.24 um): the pin sat on the track of a VDD M5 strap that runs up to the notch edge, 72 nm short of it.

::

    FAIL  routing      5 of 7 items passed, 361 s
            fail rules/Metal_Spacing/M5: 1 ...: VDD and req_written_id[5] at 164.460 143.242 um

The pin stage now keeps M5 pins clear of the M5 strap pairs (run 5).

The sign-off command reports the die and core area of the bounding box (67,858 and 65,626 um2) and a utilization of 39.7% against it; the utilization of the L is the floorplan check's figure. Power and IR could not be judged, because the workload run of the testbench fails in Verilator. An own estimate at TT with vectorless activity 0.2 gave 1.61% drop on VDD and 1.67% on VSS; it is not a sign-off figure.
