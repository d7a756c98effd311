full-02: second pass with the fixes of full-01
===============================================

Commit ca9b267, the frozen RTL of 2045c4f, 8 threads. The run took 32 minutes from synthesis to
the hand-off views, 24 of them in detailed routing.

A first start of this run was stopped after placement. It read the functional constraints with
the test controls free and a late arrival on them, so ``scan_en`` became a timed path into
every scan flop, -311 ps into the ``clk`` flops and -739 ps into the ``rp_clk`` flops as a
false crossing::

    u_regport.cross_write_data[31]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 19909.12 20648.21 -739.08 (VIOLATED)

A false path from both controls instead left 3,228 scan-enable pins as unconstrained endpoints.
The committed flow therefore reads the controls as free with a false path during placement
only, so that port buffering and repair build their trees, and the committed functional SDC
with its case analysis from the clock tree on and in the placement check.

=====================================  ===============  ===============  ===============
figure                                 clock tree       global route     final (SPEF)
=====================================  ===============  ===============  ===============
setup WNS at SS                        +16.7 ps         +12.5 ps         +29.9 ps
hold WNS at SS / FF                    +18.7 / +10.0    +18.8 / +10.0    +12.1 / +4.1
cells (taps and fill aside)            23,501           23,613           23,613
hold buffers                           1,984            2,088            2,088
global route overflow                                   0
detailed route violations                                                0
=====================================  ===============  ===============  ===============

Clock tree at the final report: ``clk`` mean insertion 252.2 ps at SS and 152.9 ps at FF, skew
61.3 ps at SS over all registers and within 16.2 ps at the port registers, macro early offset
57.6 to 82.9 ps at SS and 26.3 to 47.8 ps at FF, no hold buffer on a chain into a macro input,
and ``rp_clk`` skew 13.7 ps.

Sign-off (``signoff run --record``) gave 28 passes and one failure::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        32 of 36 items passed
          fail hold/func/FF: -0.008399 ns (at least 0), scan_in[0] to u_ingress.in_data[21]$_DFF_P_/SI; 1 of 7705 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL risk_gate (not signed off): 28 passed; failed: slack

The workload drew 86.5 mW at TT, and the static drop was 1.57% on VDD (11.0 mV) and 1.89% on
VSS (13.2 mV), both worst at the session macro, as the trial i1 of run ir-01 predicted. The
deck ran 258 rules with no marker outside the classes that stock blocks break.

The same endpoint missed hold at TT by 2.7 ps, in both modes. The flow's own final report had
it above its 10 ps hold margin, so sign-off reads this input path about 12 ps worse than the
flow. The new port buffer of ``scan_in[0]`` drives the first flop of chain 0 directly, where
full-01 had a chain of hold buffers from the port.

The own scripts passed the scan shift, the reset simulation and the 256x128 search, and missed
the cell count (23,613) and the ``clk`` skew (65.5 ps against 50 ps, latest arrival with the
derate). Insertion delay was 306.1 ps for ``clk`` and 165.9 ps for ``rp_clk``.

Fix: the hold ECO of run eco-01.

=================  ============  ============
figure             full-01       full-02
=================  ============  ============
setup WNS at SS    +35.1 ps      +29.9 ps
hold WNS at FF     +1.5 ps       +4.1 ps (flow), -8.4 ps (sign-off)
VSS drop           2.74%         1.89%
scan_en slew       54.5 ns       pass
DRC (M7.W.2)       311           0
=================  ============  ============
