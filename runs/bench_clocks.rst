The bench's clocks, ordering and survivors
==========================================

These runs prepare the testbench for the 900 MHz grade, which will lock it. The RTL, constraints, flow and layouts are unchanged, so release 1.1's design stands. The figures below come from the team's four-state simulator and from the sign-off command's Verilator build of the bench (``signoff run signoff/rce.toml --only bench``), on the commits named. They make run 25 in the runs table, and the sign-off runs below are runs 26 and 27.

Register clock
--------------

The bench derived the register clock from the core clock (four core periods), so ``+period_ns=1.111`` ran ``reg_clk`` at 4.444 ns. It now takes ``+reg_period_ns`` (5.0 ns by default). Every minimum-length reset lasts 16 ``clk`` cycles or 4 ``reg_clk`` cycles at the nominal periods, whichever is longer, which is 20 ns for every core period from 1.0 to 1.25 ns. The power-up reset is twice that and the long core reset of ``reset`` three times. Each clock edge is placed at its exact time and rounded once, so that 1.111 ns keeps its mean period. The sweep's register clock, 0.71% slow before, is now 36 ps slow, which gives the same edges at 1.25 ns. No other wait, time-out or delay of the bench assumed 1.25 ns: the watchdog is 200 us, which every run at a shorter core period also meets, and the remaining delays are fractions of one clock's period.

At commit afb4498 every run at 1.25 ns gave the same cycle, completion, beat, lookup and ID counts as before in both simulators (12 runs and the alternating R workload in the four-state simulator, 16 items of the sign-off bench). At ``+period_ns=1.111`` all 13 runs passed in both simulators, for example:

::

    run workload seed 1, clk 1.111 ns, reg_clk 5.000 ns
    FIGURE axi_gbps 57.43
    10977 clk cycles, 280 completions (280 OK, 0 failed since the last core reset), 9142 R and 9331 W beats
    run reset seed 1, clk 1.111 ns, reg_clk 5.000 ns
    16895 clk cycles, 131 completions (16 OK, 0 failed since the last core reset), 5551 R and 4896 W beats
    run resetsweep seed 1, clk 1.111 ns, reg_clk 5.036 ns
    27714 clk cycles, 42 completions (1 OK, 0 failed since the last core reset), 2093 R and 2049 W beats

These lines are from the final bench (commit 52b5d38), and both simulators print them identically. The 57.43 GB/s of the workload is 99.7% of 57.6 GB/s, against the grade's 54.73. All 13 runs also pass at 1.0 ns in both simulators.

Order of blocks on one edge
---------------------------

The simulator's Verilator front end reports a possible race at the core driver (``always @(negedge clk)``): the driver stores by ``=`` values that logic passes on to a block on the same edge (the message is kept in tools/README.rst). The results did depend on the order of blocks. With the driver delayed to the inactive region (``#0`` at its start, in a copy of the bench), the four-state simulator gave other cycle counts with the same verdicts (``grow`` 7,784 to 7,920 cycles, ``order`` 7,524 to 7,580, ``workload`` unchanged), and the two simulators gave different counts in every one of the 12 runs. Four causes were found and each was fixed in the bench:

* The test thread woke on the same falling edge as the drivers and read or wrote their state (the send queue, completions, requests) in either order. It now waits for an event that each driver triggers at the end of its edge, so it always runs after the driver. A test step that resumes from a register transfer waits for the next core edge, and a transfer posted at a register edge starts at the next one.
* ``$urandom`` gives each process its own stream in one simulator and shares one in the other, so one seed gave other numbers. Every draw now comes from the bench's own generator, and queues are shuffled with it instead of ``shuffle()``.
* Where one call or concatenation drew twice, the simulators evaluated the draws in different orders. Each draw is now its own statement.
* Both clocks started as X in the four-state simulator, whose change to 0 at time 0 ran the drivers once more. They now start at 0 in their declarations.

An asynchronous reset pin is also never changed on a clock edge now (a change that would land on one moves 2 ps later), because the bench's edge counters and the synchronizers read it there. After these changes all 12 runs give the same counts in both simulators at 1.25, 1.111 and 1.0 ns, and the bench with the delayed driver gives the same counts as the bench itself (``workload``, ``grow``, ``order``, ``contexts``, ``registers`` and ``reset`` compared).

The front end still reports the race at the driver's line, on the final bench too. It does not name the reader. One path from a driver store to a block on the same edge was found: ``axi_wready`` reaches the enable of the clock gate of the W output registers, whose latch is open while ``clk`` is low, so whichever value it reads first at the falling edge, it holds the driver's value at the rising edge. Driving the three READY inputs by ``<=`` was tried, and the report stayed, so that change was not kept. The report stays listed.

Mutant survivors
----------------

* ``rce_slot.sv:234`` (the compare that marks a move context's last read burst, stuck at 1) let a move give up the read address port after its last home-frame burst, so that another move's span read came between its home and overflow bursts. The interface now states that a move's span ARs come without a break (only fills between), unless a read error of that move has arrived. Every run checks it on every AR, and ``contexts`` adds every context reading a span across H at once. The mutant, made by hand in one context, fails ``contexts``, ``workload``, ``errors`` and ``registers`` with ``span AR of page ... between the span ARs of page ...``. It is caught.
* ``rce_slot.sv:243`` (the write-done flag held at 1 outside reset) lets a move leave its write phase one cycle after it starts, but the next phase still waits for the vector write's AW and for every B response, and an AXI4 slave sends a B only after its W beat. With the mutant made by hand in one context every run printed the same lines as without it. A formal comparison of the slot with its mutant on smtbmc z3 reached step 12 of 60 in 20 minutes and was stopped, so this rests on the simulation alone. It stays a survivor.
* ``rce_regs.sv:269`` (the status reload without its acknowledge term) keeps reloading the status until the register side takes it, so reads return newer values. The interface now states the bound as values that the core held at some ``clk`` edge at most 20 ``reg_clk`` cycles before ``reg_ack``, and that no master may depend on their age. ``registers`` reads ``MOVES_DONE`` 40 times during 300 requests and fails on a count ahead of the completions or older than the bound. The largest lag seen is 40 ``clk`` cycles, and the mutant is only fresher, so it passes. It stays a survivor.
* The new draws left a survivor that the old bench caught: ``rce_intake.sv:254``, bit 5 of one context's page stuck at 1 where the completing page enters the written-acknowledge table. A page whose frame has that bit at 0 then has its next grow dispatched before the acknowledge. ``contexts`` now repeats its early-follower part on pages whose frame numbers are 0 from bit 5 up. The mutant, made by hand in that context, fails with ``AR at 000000e6e0 for page 000000e, which has no move that may run``, and passes the bench of the commit before.

Counts before and after
-----------------------

Each cell gives clk cycles, completions and R plus W beats. Before is the bench of release 1.1 (commit 6eec2d5) at 1.25 ns. After is the final bench (commit 52b5d38), whose counts are the same in both simulators. ``contexts`` and ``registers`` grew by the new tests, and every other change comes from the new draws and orders.

=================  =======================  =======================  =======================  =======================
run                before, Verilator        before, four-state       after, both              after, both, 1.111 ns
=================  =======================  =======================  =======================  =======================
``workload``       10,908 / 280 / 18,473    10,912 / 280 / 18,473    10,921 / 280 / 18,473    10,977 / 280 / 18,473
``random,seed=1``  12,584 / 300 / 14,755    11,912 / 300 / 13,595    12,565 / 300 / 14,446    11,616 / 300 / 13,037
``random,seed=2``  11,804 / 200 / 7,935     12,976 / 200 / 8,704     10,977 / 200 / 8,094     12,903 / 200 / 9,548
``grow``           7,416 / 153 / 7,116      7,784 / 153 / 8,013      7,729 / 153 / 7,618      7,588 / 153 / 7,076
``hazard``         9,544 / 71 / 4,362       9,883 / 71 / 4,298       9,646 / 71 / 3,974       9,556 / 71 / 3,767
``cache``          11,520 / 148 / 8,139     10,884 / 148 / 7,181     12,145 / 148 / 8,627     10,496 / 148 / 7,550
``order``          7,444 / 35 / 2,631       7,524 / 35 / 2,659       7,129 / 35 / 2,205       7,530 / 35 / 2,723
``errors``         15,920 / 645 / 19,648    14,752 / 645 / 18,013    15,661 / 645 / 19,406    15,194 / 645 / 18,453
``registers``      38,472 / 5,315 / 30,654  37,212 / 5,315 / 28,352  44,629 / 5,615 / 33,490  44,910 / 5,615 / 31,806
``reset``          16,788 / 138 / 10,306    16,368 / 137 / 9,612     16,401 / 136 / 9,910     16,895 / 131 / 10,447
``resetsweep``     27,074 / 42 / 4,402      26,993 / 42 / 4,366      26,970 / 42 / 4,397      27,714 / 42 / 4,142
``contexts``       44,588 / 504 / 23,589    43,036 / 504 / 22,212    50,285 / 664 / 30,090    50,253 / 664 / 30,131
=================  =======================  =======================  =======================  =======================

ECO bench patch
---------------

``eco/tb.patch`` was taken again against the final bench by applying the old patch, joining its tail-line test with the new tasks, changing its edge waits to the driver's event, and writing the difference. It applies without offsets or fuzz. The patched bench passes on the patched RTL in both simulators (``make eco-function``, 16 items, and ``hazard`` with the same counts in both), and on the frozen RTL ``tailwrite`` fails with a lost write:

::

    ERROR 1631.250 ns, clk edge 1305: read lookup of block 10e9e9c8f at edge 1304 answered 0 inside a held window
    ERROR 1631.250 ns, clk edge 1305: processor read of line 30 of page 43a7a72 passed at edge 1304: sector 120 reads 3f3baa853a03130b, expected 8cad52b89639f8f5
    BENCH FAIL

Other checks
------------

``make throughput-moves2`` gives 49.74 GB/s, as before, because the workload draws none of the numbers that changed. At MOVES = 6 the contexts run made more pages than the bench's table of 224 held, once the new tests were in. The table now holds 320, and the run passes in the four-state simulator (57,865 cycles).

Sign-off again
--------------

Run 26 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 52b5d38, beside the locked limits, in 90 minutes on 8 cores. Synthesis and the layout stages rebuilt the routed DEF of the frozen design and of the ECO byte for byte as in run 23, so every layout figure is unchanged. The command printed:

::

    PASS  mutants      2 of 2 items passed, 2242 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 29 (all): rtl/rce_slot.sv:243: ... g_slot[0].u_slot.g_context[3].w_done_q
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 95 (control): rtl/rce_regs.sv:269: u_regs.xfer_ack stuck at 0 in '!xfer_ack' ...
    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks passed on both layouts (floorplan, SLVT 3.71%, clocks, ``scan-shift: PASS 8 chains, 13569 flops``, ``reset-xcheck: PASS 10 control outputs known``, and ``eco-instances: PASS 19 moved or resized, 0.02% of 77916 against 3%``).

===========================  ================  ================
figure                       run 23            run 26
===========================  ================  ================
mutants, all                 93.3% (28 of 30)  96.7% (29 of 30)
mutants, control             95% (19 of 20)    95% (19 of 20)
coverage, lines / branches   99.7% / 99.6%     99.7% / 99.6%
``bench_axi_gbps``           51.05             51.05
power (workload)             110.68 mW         110.67 mW
IR drop VDD / VSS            1.26% / 1.34%     1.26% / 1.34%
setup SS / hold FF           +83.5 / +6.7 ps   +83.5 / +6.7 ps
===========================  ================  ================

The ECO configuration gives the same mutant scores with the same two survivors on the patched copies.

Run 27 is ``signoff run --release`` on run 26's build, from the clone moved on to commit 9aab91e (which adds only the renewed ``runs/signoff.csv`` and documents). It printed ``SIGNOFF PASS rce: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` in 27 minutes and ``SIGNOFF PASS rce_eco: 31 passed; not applicable: antenna, rebuilt, levels`` in 28 minutes, both with ``release`` true in their reports, the lock and the record compared.

Not run here: the ECO configuration's DRC with other seeds (the layout is the one of run 23, whose seeds 2 to 4 passed), a formal proof for ``rce_slot.sv:243``, and the 900 MHz grade itself.
