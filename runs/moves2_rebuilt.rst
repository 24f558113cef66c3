Throughput of the rebuilt slot
==============================

The rebuilt slot (lookup contexts ahead, four move contexts a slot, one hazard entry a move, a pool of 128 beats a slot) was run on the stated workload at commit f35f151, in the team's simulator unless the row says otherwise. ``make throughput-moves2`` builds a copy of the top with MOVES = 2, and MOVES = 6 was built the same way by hand.

======================================  ===============  ========
run                                     axi_gbps (GB/s)  required
======================================  ===============  ========
MOVES = 2, ``make throughput-moves2``   49.74            48.6
MOVES = 4, ``test=workload``            51.04            48.6
MOVES = 4, sign-off bench (Verilator)   51.05            48.6
MOVES = 6, ``test=workload``            51.11            \-
MOVES = 4, R alternating at every beat  50.63            \-
======================================  ===============  ========

Before the rebuild MOVES = 2 gave 34.08 GB/s (run 8). At MOVES = 4 and 6 the W channel is the limit, and more contexts add nothing.

``make phases-moves2`` counts the cycles of each context in each phase at MOVES = 2:

::

    move context cycles a move in each phase
      MOVE_DRAIN              41.8
      MOVE_READ              138.3
      MOVE_ORDER               1.0
      MOVE_WRITE              78.9
      MOVE_RESPONSE            4.0
      MOVE_RELEASE             1.2
      MOVE_COMPLETE            1.0
      life                   266.2
      move contexts busy on average 6.8 of 8
    lookup context cycles a move in each phase
      LOOK_READY             107.9
    staging beats reserved on average 172.0 of 256
    cycles with a full R write queue 0

A move context lives 266 cycles, more than the 207 of the plan's estimate, because the W channel is the limit: moves queue for it, so the write phase (78.9 cycles for 33 beats) and the read phase, which ends when the slot's older moves have started writing, both stretch. Drain includes the wait for pool space. 6.8 of the 8 contexts are busy and the lookup contexts wait 108 cycles for one, so MOVES = 2 stands 1.14 GB/s over the figure with little slack. The R write queue was never full.

Not met outside the stated workload: with R beats interleaved at random across IDs, MOVES = 2 reached 44.17 GB/s and MOVES = 4 50.44 GB/s, and with R alternating at every beat MOVES = 2 reached 48.49 GB/s. Interleaving spreads each move's read over more cycles, and at MOVES = 2 the eight contexts are then too few. The requirement is stated on the workload without interleaving, so this stays a listed weakness. These three figures come from runs of the RTL before commit f35f151 whose bench differed only in test names, and were not repeated.
