Where a move's cycles go at MOVES = 2
=====================================

The project test at MOVES = 2 measures 34.08 GB/s against the 48.6 GB/s that the workload must reach. ``make phases-moves2`` runs the same workload on a copy of the slot with a counter of the cycles that each context spends in each phase, and divides them by the moves. It was run on the RTL of commit f3bf6ba, with the target added in the commit that follows it.

::

    FIGURE axi_gbps 34.08
    4 contexts, 280 moves; cycles a move in each phase
      PHASE_IDLE              12.9
      PHASE_LOOKUP             7.5
      PHASE_LOOKUP_WAIT        3.4
      PHASE_FILL_R            10.9
      PHASE_OFFSETS            4.0
      PHASE_MACRO              8.3
      PHASE_DRAIN             12.5
      PHASE_READ             109.7
      PHASE_WRITE             52.8
      tail (beside)            6.2
      all phases             224.6

The B responses are not the limit, since the tail takes them beside the next move (6 cycles a move). A move holds its context for 225 cycles, of which the read phase, with the 64-cycle latency and 32.7 beats on average, takes 110, and the write phase, with 33.3 beats, 53.

To keep the read channel 95% busy, four contexts must finish a move each 4 x 32.7 / 0.95 = 137 cycles. The least a move can take is the HZ_DRAIN wait (16 at reset), the latency and its beats on both channels, 16 + 64 + 32.7 + 33.3 = 146 cycles, so no shortening of lookup, fill, offsets or macro waits can reach the figure. The plan's own structure, one reading move a slot, bounds the read channel at 2 x 32.7 / (64 + 32.7) = 68% at MOVES = 2. Meeting the figure needs more than two moves in flight a slot, and with them more hazard entries than the plan's 4 x MOVES. The item stays in ``signoff/pending``, and review case C4 gives the same reasoning.

Unchecked: the probe counts cycles only, and the division by moves averages over the steady state and the ramps at both ends of the run.
