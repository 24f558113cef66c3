Whole sign-off passed
=====================

Run 7 is the layout rebuilt from the unchanged netlist with the three fixes that run 6 called for: the spare flops' clocks, twice as many M8 and M9 straps, and hold repaired to 12 ps in the tree and global route and 14 ps after routing. ``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off and the project's own checks in 22 minutes on 8 cores, with 9.3 GB at most, at commit a668eca (the documents and this record followed it). It wrote ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1283 s
            note: the deck ran on 146 of the die's 729 windows; --seed draws others
    SIGNOFF PASS rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FLOORPLAN PASS
    cells 47898, SLVT 1437 (3.00%), limit 25.00%
    CLOCKS PASS
    scan-shift: PASS 8 chains, 9488 flops, 3915 shifts a chain, 21840 scan_out bits compared
    reset-xcheck: PASS 10 control outputs known over 2000 clk and 500 reg_clk cycles after release, req_ready at clk edge 259

The hold margin cost 2,453 hold buffers against 998 in run 5. Of these, 1,829 sit on scan inputs, where a chain link is a flop's output wired to its neighbour's scan input, 469 on data inputs and 105 in chains of hold buffers. The worst hold path at FF is now a port input, ``axi_rdata[4]`` to its capture register, at +9.8 ps. Setup came out 61 ps better, with the worst path at SS now from the register file's ``active`` configuration to a context's AR length register. The cause of the gain was not analysed; the layout differs from run 5 in the grid, the spare flops' clocks and the hold repair.

============================  =====================  ========================
figure (sign-off)             run 6                  run 7
============================  =====================  ========================
setup, func, SS / TT / FF     +95.9 / +263 / +334    +156.7 / +312 / +369 ps
hold, func, SS / TT / FF      +17.7 / +12.4 / +3.7   +30.7 / +21.8 / +9.8 ps
setup, shift, SS              +957 ps                +949 ps
clock arrival, clk, SS        239 ps                 253 ps
clock skew, port skew         37.5, 16.7 ps          30.5, 14.2 ps
clock-pin slew, TT            40.9 ps                40.3 ps
static drop, VDD / VSS        2.14% / 3.87%          1.28% / 2.03%
power, workload, TT           105.3 mW               105.5 mW
placed cells                  46,405                 47,880
spare flops without a clock   27                     0
mutants, all / control        86.7% / 90%            96.7% / 95%
coverage, lines / branches    100% / 99.8%           100% / 100%
============================  =====================  ========================

The mutant and branch figures also reflect the sharper testbench, which was in place for this run. The project's clock report reads the registers' skew of ``clk`` as 31.6 ps at SS, 22.6 ps at TT and 20.2 ps at FF, with insertion from 217 to 288 ps at SS, and the macros' clock pins within that spread. The worst clock slew at TT is 61.7 ps at the input of a tree buffer, and 40.3 ps at a register's clock pin, where the limit of 60 ps applies.

Not judged: antennas (the kit has no antenna rules), DRC outside the 146 windows the command drew, and device-level LVS (the kit has no LVS deck, so metal and vias were traced to the cells' pins).
