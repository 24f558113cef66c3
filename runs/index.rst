Runs
====

Every run that decided something has a record beside this table. Timing is at the SS corner in ``func`` with 5% OCV and 40 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is only indicative.

====  ==========  ====================  ===========  ==========  =========  ========  =====  ==============  =================================
run   commit      stage reached         WNS (ps)     TNS (ps)    hold (ps)  overflow  DRC    area (um2)      record
====  ==========  ====================  ===========  ==========  =========  ========  =====  ==============  =================================
1     b1cfe09     synthesis, MOVES 2-6  \-           \-          \-         \-        \-     5,717 cells     :doc:`synthesis_moves`
2     583e283     synthesis             \-32 (est.)  \-122       \-22       \-        \-     5,744 cells     :doc:`reset_bypass`
3     26c561f     detailed placement    +10.1        0           \-8.6      \-        \-     55,652 die L    :doc:`first_placement`
4     2e39119     fill, GDS             +67.8        0           +3.1 (FF)  0         2      55,652 die L    :doc:`first_route`
5     bef0362     fill, GDS             +95.9        0           +3.7 (FF)  0         0      55,652 die L    :doc:`pin_clearance`
6     9a97594     whole sign-off: FAIL  +95.9        0           +3.7 (FF)  0         0      55,652 die L    :doc:`first_signoff`
7     a668eca     whole sign-off: PASS  +156.7       0           +9.8 (FF)  0         0      55,652 die L    :doc:`whole_signoff`
8     f3bf6ba     workload, MOVES = 2   \-           \-          \-         \-        \-     34.08 GB/s      :doc:`moves2_limit`
9     2ea52d8     DRC, three more draws \-           \-          \-         \-        0      55,652 die L    :doc:`final_signoff`
10    2ea52d8     whole sign-off: PASS  +156.7       0           +9.8 (FF)  0         0      55,652 die L    :doc:`final_signoff`
====  ==========  ====================  ===========  ==========  =========  ========  =====  ==============  =================================
