Reset bypass and the crossings check
====================================

The first netlist built the ``test_mode`` bypass of each reset synchronizer as a glitch-free mux, with a consensus term that joins the raw reset pin to the synchronized reset. Case analysis on ``test_mode = 0`` does not cut that term, so the sign-off crossings check, run on a trial copy, reported about 3,190 paths from ``rst_n`` into data pins under the reset scheme. A false path from the reset pins to every data pin hid it from timing but not from the crossings check, and seven wordings of the constraints were tried without effect.

The bypass is now the kit's AO22 cell inside ``rce_reset_sync``, fed by ``test_mode`` and its inverse, which synthesis keeps as drawn. On the trial copy the crossings check then passed all 8 items and the early check passed, and the endpoints covered by exceptions fell from 10,308 to 608. The false path was removed from the functional constraints.

Figures from synthesis's own timing with ideal clocks and wires by fan-out (run 2): worst setup slack -32 ps through ``rce_offsets``, total -122 ps, worst hold -22 ps on port paths. The layout estimate that synthesis aims at met 1250 ps with 4 ps to spare.
