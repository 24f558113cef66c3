Sign-off of the rebuilt slot
============================

Two whole sign-off runs took the frozen RTL of commit 8d80ef4 from a clean build to GDS in the outline of the first freeze, each with ``make signoff`` (the layout, the whole ``signoff run signoff/rce.toml`` and the project's checks).

Run 15, commit e2a0766, placement from pins and macros alone: ``SIGNOFF FAIL``, 28 checks passed. The faults check and the project's scan-shift and reset checks failed for one cause, the gate-level benches' 4-bit AXI ID signals against the rebuilt design's 5-bit ports:

::

    error output_without_reset: the command fails without the fault: tb/gate/rce_reset_tb.sv:70:
      error: the implicit connection of port axi_arid would cut or pad
    scan-shift: FAIL the simulator stopped without a verdict (exit 1)

The record check failed because ``runs/signoff.csv`` still held run 7's figures. Every other check passed, setup at +64.7 ps at SS.

The gate benches took the 5-bit IDs (commit a64923d), and the placement regions of run 14 were taken in. Run 16, commit a64923d, ``make signoff SIGNOFF_ARGS=--record``: ``SIGNOFF PASS``, 29 checks passed, none failed (frozen, antenna, rebuilt, levels and record not applicable; record because the run renewed ``runs/signoff.csv``), in 35 minutes on 8 cores. The project's checks passed: floorplan (utilization open in ``signoff/pending``), SLVT share, the clock report, the scan shift through all 8 chains and the four-state reset check.

::

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup/func/SS : 0.042205 ns, u_axi.aw_ptr_q[1] to u_axi.aw_span_q
    hold/func/FF : 0.00745 ns, scan_in[4] to u_intake.ack_page_q[39]/SI
    drop/VSS : 2.0316 % (at most 3), 14.2 mV at u_svc.g_tag[1].u_sram.u_macro
    scan-shift: PASS 8 chains, 13569 flops, 5664 shifts a chain, 31751 scan_out bits compared
    reset-xcheck: PASS 10 control outputs known over 2000 clk and 500 reg_clk cycles after release

=============================  ========================  =======================
figure                         run 7 (first)             run 16 (rebuilt)
=============================  ========================  =======================
synthesized cells              38,664                    60,574
placed cells                   47,880                    70,091
cell area (um2)                7,099                     10,467
starting utilization of the L  45.98%                    51.67%
setup SS / TT / FF (ps)        +156.7 / +311.9 / +369.4  +42.2 / +260.7 / +336.0
hold SS / TT / FF (ps)         +30.7 / \- / +9.8         +28.5 / +18.0 / +7.5
shift setup SS (ps)            +949.4                    +960.5
clk skew SS (ps)               30.5                      36.8
clk insertion SS (ps)          \-                        212 to 290
clock-pin slew TT (ps)         40.3                      45.8
port skew SS (ps)              14.2                      15.8
hold buffers                   2,453                     866
on scan inputs                 1,829                     267
SLVT share                     3.0%                      4.0%
power, workload at TT (mW)     105.5                     110.8
IR drop VDD / VSS              1.28% / 2.03%             1.29% / 2.03%
coverage lines / branches      100% / 100%               99.7% / 99.6%
mutants all / control          96.7% / 95%               93.3% / 95%
bench_axi_gbps                 49.73                     51.05
=============================  ========================  =======================

The worst setup path lies inside the AW arbiter, a chain of adders from ``aw_ptr_q`` to ``aw_span_q`` with short wires, so its slack rests on the repair's choices. Hold at FF is 7.5 ps with the margins that scripts/hold_margin.py derived (run 11), and the hold buffers fell to 866 with the chains ordered by clock-tree leaf. The router leaves the same 236 markers between notch-edge ports and the notch as in run 7, which the sign-off DRC and routing checks do not count (0 violations in the windows drawn, seed 1).

Not checked: DRC on other window draws than seed 1, and the union of the windows is not the whole die. Coverage misses four lines: a lookup context's unreachable case default and a slot's unreachable branch. Mutant survivors are listed in the specification's verification section.
