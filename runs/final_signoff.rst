Sign-off with faults and record, and more DRC windows
=====================================================

Run 9 ran the DRC check alone three more times on run 7's GDS, with ``--seed 2``, ``3`` and ``4``, so that the deck saw other windows than the 146 of the whole run. Each draw has 146 of the die's 729 windows; the draws may overlap, and their union was not counted. All three passed with no violation outside the rules that the kit's own cells break, in 13 to 15 minutes each on 8 cores.

::

    PASS  drc          3 of 3 items passed, 884 s     (seed 2)
    PASS  drc          3 of 3 items passed, 774 s     (seed 3)
    PASS  drc          3 of 3 items passed, 934 s     (seed 4)

Run 10 is ``make signoff`` at commit 2ea52d8 on the same layout, now with the three planted faults and with the record of run 7 to compare against. It took 33 minutes on 7 cores beside the DRC runs, with 7.3 GB at most.

::

    PASS  faults       3 of 3 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's checks gave the same results as in run 7: floorplan, SLVT share (3.00%), clock report, scan shift through all eight chains and the reset check passed. Every figure equals run 7's, since the layout did not change.
