First whole sign-off run
========================

Run 6 is the first whole ``signoff run signoff/rce.toml``, made at commit 9a97594 on the layout of run 5 (flow and RTL unchanged since bef0362). It took 23 minutes on 8 cores and 8.6 GB. The verdict was ``SIGNOFF FAIL`` with 25 checks passed and four failed:

::

    FAIL  structure    fail undriven: 27 undriven nets and pins not listed under [[allow]] what = "undriven":
                       spare_hazard_0_sdfhx1_0.CLK, spare_hazard_0_sdfhx1_1.CLK, ...
    FAIL  ir           fail drop/VSS: 3.8677 % (at most 3), 27.1 mV at u_svc.g_tag[1].u_sram.u_macro (149.185, 234.624)
    FAIL  constrained  fail registers: 27 registers are clocked in no mode: spare_hazard_0_sdfhx1_0/CLK, ...
    ERROR record       runs/signoff.csv has no row for rce: run once with --record, and commit it
    SIGNOFF FAIL rce (not signed off): 25 passed; failed: structure, ir, constrained, record

Timing, clocks, electrical, routing, DRC, LVS, gate-level simulation, coverage, mutants, equivalence with the synthesized netlist and with the RTL, crossings and power passed. DRC ran on 146 of the die's 729 windows, as the command draws them, and found no violation outside the rules that the kit's own cells break. The LVS check traces metal and vias to the cells' pins, since the kit has no LVS deck.

Causes and fixes
----------------

The 27 spare flops had no clock. The spare stage skipped every pin whose use is ``CLOCK`` before it reached the line that connects ``CLK`` to the core clock, so the clock pins stayed open through the tree and routing. The stage now connects clock pins first and stops if a spare flop is left without a clock. The spare flops then join the tree as ordinary sinks.

The VSS drop peaked under the tag macros at the north end of the west arm. The VSS bump column at x = 160 um ends at the notch, at y = 143 um, so the strip between that column and the notch's west edge is fed from the column at x = 117 um, 33 um away, through 1.6 um straps on M8 and M9 (0.4 ohm a square on M9). VDD, whose column at x = 136 um runs the full height, dropped 2.14%. Both top layers have a width limit of 2 um, so the fix is twice as many straps, 1.8 um wide each 10.8 um, which raises the share of each layer that carries a rail from 15% to 33%. The bumps stay where they were.

The record check wants the figures of a recorded run in ``runs/signoff.csv``. The next whole run is made with ``--record``.

==========================  ================
figure (run 6)              value
==========================  ================
setup, func, SS / TT / FF   +95.9 / +263.1 / +333.8 ps
hold, func, SS / TT / FF    +17.7 / +12.4 / +3.7 ps
setup, shift, SS            +957.1 ps
clock arrival, clk, SS      239 ps
port skew, clk, SS          16.7 ps
clock-pin slew, TT          40.9 ps
power, workload, TT         105.3 mW (macros 91.3 mW)
static drop, VDD / VSS      2.14% / 3.87%
coverage, lines / branches  100% / 99.8%
mutants, all / control      86.7% / 90% (6 survivors)
placed cells                46,405
==========================  ================

The one uncovered branch is the ``else`` at ``rtl/rce_slot.sv`` line 612.
