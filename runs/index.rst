Runs
====

Every run that decided something has a record beside this table. Timing is at the SS corner in ``func`` with 5% OCV and 40 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is only indicative.

The cells of a synthesis row are those of its synthesized netlist (at MOVES = 4 for run 1), and its area is that netlist's standard-cell area without the macros. The cells of a layout row are the placed cells, and its area is the die's L. Rows 14, 17, 21, 33 to 36, 41 and 47 give the router's own timing (rows 14, 17 and 21 also its marker count); the others give the sign-off command's. A dash marks a figure that the run did not give.

====  =======  ===============================  ===========  ========  ==========  ========  ====  ======  ==========  ======================
run   commit   stage reached                    WNS (ps)     TNS (ps)  hold (ps)   overflow  DRC   cells   area (um2)  record
====  =======  ===============================  ===========  ========  ==========  ========  ====  ======  ==========  ======================
1     b1cfe09  synthesis, MOVES 2-6             \-           \-        \-          \-        \-    38,601  \-          :doc:`synthesis_moves`
2     583e283  synthesis                        \-32 (est.)  \-122     \-22        \-        \-    38,664  5,744       :doc:`reset_bypass`
3     26c561f  detailed placement               +10.1        0         \-8.6       \-        \-    \-      55,652      :doc:`first_placement`
4     2e39119  fill, GDS                        +67.8        0         +3.1 (FF)   0         2     46,647  55,652      :doc:`first_route`
5     bef0362  fill, GDS                        +95.9        0         +3.7 (FF)   0         0     \-      55,652      :doc:`pin_clearance`
6     9a97594  whole sign-off: FAIL             +95.9        0         +3.7 (FF)   0         0     46,405  55,652      :doc:`first_signoff`
7     a668eca  whole sign-off: PASS             +156.7       0         +9.8 (FF)   0         0     47,880  55,652      :doc:`whole_signoff`
8     f3bf6ba  workload, MOVES = 2: 34.08 GB/s  \-           \-        \-          \-        \-    \-      \-          :doc:`moves2_limit`
9     2ea52d8  DRC, three more draws            \-           \-        \-          \-        0     47,880  55,652      :doc:`final_signoff`
10    2ea52d8  whole sign-off: PASS             +156.7       0         +9.8 (FF)   0         0     47,880  55,652      :doc:`final_signoff`
11    feeee8c  fill, sign-off timing            +165.3       0         +5.6 (FF)   0         \-    46,126  55,652      :doc:`scan_by_leaf`
12    8d80ef4  synthesis, MOVES 2-6, rebuilt    \-           \-        \-          \-        \-    60,574  8,788       :doc:`synthesis_rebuilt`
13    f35f151  workload, rebuilt slot           \-           \-        \-          \-        \-    \-      \-          :doc:`moves2_rebuilt`
14    40b1cda  fill, flow timing                +27.4        0         +8.3 (FF)   0         236   70,091  55,652      :doc:`placement_by_slot`
15    e2a0766  whole sign-off: FAIL             +64.7        0         +7.5 (FF)   0         0     \-      55,652      :doc:`rebuilt_signoff`
16    a64923d  whole sign-off: PASS             +42.2        0         +7.5 (FF)   0         0     70,091  55,652      :doc:`rebuilt_signoff`
17    4396341  ECO on run 16, GDS               +27.4        0         +8.3 (FF)   \-        236   70,070  55,652      :doc:`eco_signoff`
18    cb783dc  whole sign-off: PASS, frozen     +42.2        0         +7.5 (FF)   0         0     70,073  55,652      :doc:`eco_signoff`
18    cb783dc  whole sign-off: PASS, ECO        +42.2        0         +6.8 (FF)   0         0     70,070  55,652      :doc:`eco_signoff`
19    cb783dc  release sign-off: PASS, frozen   +42.2        0         +7.5 (FF)   0         0     70,073  55,652      :doc:`eco_signoff`
19    cb783dc  release sign-off: PASS, ECO      +42.2        0         +6.8 (FF)   0         0     70,070  55,652      :doc:`eco_signoff`
20    f382588  whole sign-off: FAIL (record)    +81.1        0         +2.2 (FF)   0         0     70,536  62,411      :doc:`second_outline`
21    f382588  ECO on run 20, GDS               +68.1        0         +9.0 (FF)   \-        236   \-      62,411      :doc:`second_outline`
22    023249d  slack, clocks, electrical        +83.5        0         +6.7 (FF)   0         \-    \-      62,411      :doc:`second_outline`
23    023249d  whole sign-off: PASS, frozen     +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`second_outline`
23    023249d  whole sign-off: PASS, ECO        +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`second_outline`
24    57d4d70  release sign-off: PASS, frozen   +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`second_outline`
24    57d4d70  release sign-off: PASS, ECO      +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`second_outline`
25    52b5d38  bench at 1.25, 1.111, 1.0 ns     \-           \-        \-          \-        \-    \-      \-          :doc:`bench_clocks`
26    52b5d38  whole sign-off: PASS, frozen     +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`bench_clocks`
26    52b5d38  whole sign-off: PASS, ECO        +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`bench_clocks`
27    9aab91e  release sign-off: PASS, frozen   +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`bench_clocks`
27    9aab91e  release sign-off: PASS, ECO      +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`bench_clocks`
28    5b27559  900 MHz: fill, sign-off timing   +47.8        0         +5.0 (FF)   0         \-    70,308  62,411      :doc:`grade_900`
29    23af0a5  900 MHz: whole sign-off: FAIL    +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`grade_900`
30    b13715a  whole sign-off: PASS, frozen     +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`grade_900`
30    b13715a  whole sign-off: PASS, ECO        +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`grade_900`
30    b13715a  whole sign-off: PASS, 900 MHz    +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`grade_900`
31    b94740d  release sign-off: PASS, frozen   +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`grade_900`
31    b94740d  release sign-off: PASS, ECO      +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`grade_900`
31    b94740d  release sign-off: PASS, 900 MHz  +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`grade_900`
32    0c3a71d  power of the delivered layouts   \-           \-        \-          \-        \-    \-      \-          :doc:`low_power`
33    5a4a050  low power: gated synthesis, GDS  +67.5        0         +12.2 (FF)  0         \-    \-      62,411      :doc:`low_power`
34    a171411  low power: leaf gates, GDS       +88.3        0         +12.2 (FF)  0         \-    62,888  62,411      :doc:`low_power`
35    60806f1  low power: gate a bank, GDS      +44.1        0         +12.1 (FF)  0         \-    62,850  62,411      :doc:`low_power`
36    60806f1  low power: power sizing, GDS     +44.5        0         +12.2 (FF)  0         \-    62,464  62,411      :doc:`low_power`
37    60806f1  low power: whole sign-off: FAIL  +56.3        0         +10.2 (FF)  0         0     62,464  62,411      :doc:`low_power`
38    58e30f9  whole sign-off: PASS, frozen     +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`low_power`
38    58e30f9  whole sign-off: PASS, ECO        +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`low_power`
38    58e30f9  whole sign-off: PASS, 900 MHz    +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`low_power`
38    58e30f9  whole sign-off: PASS, low power  +56.3        0         +8.8 (FF)   0         0     63,124  62,411      :doc:`low_power`
39    1140f0b  release: PASS, low power         +56.3        0         +8.8 (FF)   0         0     63,124  62,411      :doc:`low_power`
39    1140f0b  release sign-off: PASS, frozen   +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`low_power`
39    1140f0b  release sign-off: PASS, ECO      +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`low_power`
40    8bbca7c  release sign-off: PASS, 900 MHz  +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`low_power`
41    d392d82  MOVES = 2: synthesis             \-           \-        \-          \-        \-    42,669  6,258       :doc:`moves2`
41    2edd96f  MOVES = 2: detailed placement    \-14.0       \-14.0    \-8.6       \-        \-    \-      42,958      :doc:`moves2`
42    a8bcccf  throughput by MOVES and R order  \-           \-        \-          \-        \-    \-      \-          :doc:`moves2`
43    a8bcccf  MOVES = 2: whole sign-off: FAIL  +79.0        0         +11.3 (FF)  0         0     49,385  42,958      :doc:`moves2`
44    d02e50b  whole sign-off: PASS, frozen     +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`moves2`
44    d02e50b  whole sign-off: PASS, ECO        +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`moves2`
44    d02e50b  whole sign-off: PASS, 900 MHz    +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`moves2`
44    d02e50b  whole sign-off: PASS, low power  +56.3        0         +8.8 (FF)   0         0     63,124  62,411      :doc:`moves2`
44    d02e50b  whole sign-off: PASS, MOVES = 2  +79.0        0         +11.3 (FF)  0         0     49,385  42,958      :doc:`moves2`
45    0ead894  release: PASS, MOVES = 2         +79.0        0         +11.3 (FF)  0         0     49,385  42,958      :doc:`moves2`
45    0ead894  release: PASS, low power         +56.3        0         +8.8 (FF)   0         0     63,124  62,411      :doc:`moves2`
45    0ead894  release: PASS, frozen            +83.5        0         +6.7 (FF)   0         0     70,602  62,411      :doc:`moves2`
45    0ead894  release: PASS, ECO               +83.6        0         +5.5 (FF)   0         0     70,592  62,411      :doc:`moves2`
45    0ead894  release: PASS, 900 MHz           +47.8        0         +5.0 (FF)   0         0     70,308  62,411      :doc:`moves2`
46    403ad13  throughput, 12 seeds a order     \-           \-        \-          \-        \-    \-      \-          :doc:`core_reset`
47    a814453  fill, GDS, frozen                +51.6        0         +12.2 (FF)  0         \-    \-      62,411      :doc:`core_reset`
47    a814453  ECO, GDS                         +41.0        0         +12.3 (FF)  0         \-    \-      62,411      :doc:`core_reset`
47    a814453  fill, GDS, 900 MHz               +44.7        0         +12.1 (FF)  0         \-    \-      62,411      :doc:`core_reset`
47    a814453  fill, GDS, low power             +52.0        0         +12.2 (FF)  0         \-    \-      62,411      :doc:`core_reset`
47    a814453  fill, GDS, MOVES = 2             +45.3        0         +12.5 (FF)  0         \-    \-      42,958      :doc:`core_reset`
48    a814453  whole sign-off: PASS, frozen     +65.9        0         +8.1 (FF)   0         0     69,837  62,411      :doc:`core_reset`
48    a814453  whole sign-off: PASS, ECO        +65.9        0         +8.4 (FF)   0         0     69,870  62,411      :doc:`core_reset`
48    a814453  whole sign-off: PASS, 900 MHz    +57.2        0         +8.3 (FF)   0         0     69,601  62,411      :doc:`core_reset`
48    a814453  low power: reset-path FAIL       +71.0        0         +2.8 (FF)   0         0     63,860  62,411      :doc:`core_reset`
48    a814453  whole sign-off: PASS, MOVES = 2  +53.4        0         +10.0 (FF)  0         0     49,172  42,958      :doc:`core_reset`
49    22ddfec  whole sign-off: PASS, low power  +58.1        0         +9.6 (FF)   0         0     62,465  62,411      :doc:`core_reset`
50    bcf152e  release: PASS, frozen            +65.9        0         +8.1 (FF)   0         0     69,837  62,411      :doc:`core_reset`
51    cff921d  workload, R orders, 1000 seeds   \-           \-        \-          \-        \-    \-      \-          :doc:`throughput_seeds`
52    406bbd6  workload, fixed acknowledges     \-           \-        \-          \-        \-    \-      \-          :doc:`throughput_seeds`
53    406bbd6  workload, R orders at 1.111 ns   \-           \-        \-          \-        \-    \-      \-          :doc:`throughput_seeds`
54    3fe90e2  workload, R orders, frozen RTL   \-           \-        \-          \-        \-    \-      \-          :doc:`throughput_seeds`
55    6d70a5a  workload, R orders, write pass   \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
56    6d70a5a  workload, fixed acknowledges     \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
57    6d70a5a  workload, R orders at 1.111 ns   \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
58    6d70a5a  workload, R orders, frozen RTL   \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
59    5a7f6f2  whole sign-off, rce only         +44.2        0         +9.2 (FF)   0         0     \-      76,113      :doc:`write_order`
60    41ebfe8  whole sign-off, rce, ECO, grade  +70.1        0         +8.8 (FF)   0         0     71,687  76,113      :doc:`write_order`
61    41ebfe8  workload, R orders               \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
62    41ebfe8  workload, fixed acknowledges     \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
63    41ebfe8  workload, R orders at 1.111 ns   \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
64    41ebfe8  workload, R orders, frozen RTL   \-           \-        \-          \-        \-    \-      \-          :doc:`write_order`
====  =======  ===============================  ===========  ========  ==========  ========  ====  ======  ==========  ======================
