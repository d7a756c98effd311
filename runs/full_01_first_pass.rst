full-01: first pass to GDS and the whole sign-off
=================================================

The RTL of commit 2045c4f (``N_CHECKERS`` = 4) went through the clock tree, routing, fill and
GDS with the flow scripts that commit 99346d2 adds, before the fixes listed below, on 8 threads, and then through every check of
``signoff run`` in both modes, with the project's own scripts on the final database. Synthesis,
floorplan and placement took 4 minutes, the clock tree 94 s, global route 229 s, detailed
route 35 minutes and the final report 2 minutes.

=====================================  ===============  ===============  ===============
figure                                 clock tree       global route     final (SPEF)
=====================================  ===============  ===============  ===============
setup WNS at SS                        +16.5 ps         +11.7 ps         +35.1 ps
hold WNS at SS / FF                    +22.6 / +10.0    +20.8 / +10.0    +15.7 / +1.5
cells (taps and fill aside)            23,552           23,635           23,635
hold buffers                           2,138            2,209            2,209
utilization                            53.3%            53.3%            53.3%
global route overflow                                   0
detailed route violations                                                0
=====================================  ===============  ===============  ===============

These are the flow's own figures, with 5% OCV, 35 ps setup and 8 ps hold uncertainty. Of the
2,209 hold buffers, 1,503 sit on scan inputs, 694 on other data inputs and 12 on chains into
macro inputs. The detailed router began at 7,856 violations and reached 0 in its later passes::

    [INFO DRT-0199]   Number of violations = 7856.
    [INFO DRT-0199]   Number of violations = 1109.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Clock tree. The project's hooks build it as the specification says. The macro clock pins leave
the net before the tree is built and hang on the register tree after it, ahead of the registers.

=========================  =================  =================
figure (final, SPEF)       SS                 FF
=========================  =================  =================
clk mean insertion delay   244.9 ps           147.8 ps
clk skew, all registers    53.1 ps            41.3 ps
clk port registers         within 16.0 ps     within 11.9 ps
rp_clk skew                14.5 ps            10.6 ps
macro early offset         39.4 to 82.6 ps    21.8 to 47.7 ps
=========================  =================  =================

Sign-off. ``signoff run`` gave 25 passes and failed ``structure``, ``electrical``, ``ir``,
``drc`` and ``record``. Timing passed in both modes at every corner, as did LVS, equivalence,
crossings, the gate-level bench and routing::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 9 constant outputs not listed under [[allow]] ...
          fail unread_input: 4 unread inputs not listed ...: gw_data[28], ...
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 3234 pins over; worst u_egress.g_verdict[2].order_id[31]$_DFF_P_/SE 54.5 ns (at most 0.32)
          fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[8], scan_out[0], ...
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.7369 % (at most 2), 19.2 mV at u_session_ram.u_macro (9.475, 58.896)
    FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 311 of 'Max. horizontal width of M7 : 640nm' at (92.16, 105.27) ...
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for risk_gate

The own scripts passed the scan shift through all nine chains, the four-state reset simulation
for each order of the resets and the search for 256x128 views. The targets script failed the
cell count (23,635 against about 50,000) and the clk skew (57.7 ps against 50 ps).

Diagnosis and fixes, all taken into full-02:

- ``structure``. The interface fixes bits 31:25 of the cancel, bit 63 and the top reason bit
  of the verdict at zero and leaves gateway bits 31:28 reserved. They are now listed under
  ``[[allow]]`` with those reasons.
- ``electrical``. The flow read the functional SDC, which holds ``scan_en`` and ``test_mode`` at
  0. Port buffering and repair leave a net under case analysis alone, so ``scan_en`` drove 3,228
  scan-enable and clock-gate pins from the port. The flow now reads a copy of the constraints
  with both controls free and a late arrival only, so their nets are buffered like any other.
  The scan ports were unconnected or tied when the ports were buffered, so the stitch step now
  puts a buffer beside each scan pin.
- ``drc``. The power via stacks from M6 to M9 left M7 pads 1.3 um wide across M7's direction,
  where M7 allows 0.64 um. Two cut columns per stack keep the pad at 0.628 um.
- ``ir``. The worst point was the session macro at the west edge. Its own connection added
  6 mV, because its supply bars reach M6 only through 0.12 um M5 straps, and the west edge lay
  35 um from the nearest VSS bump. The trials of run ir-01 chose the fix.
- ``record`` needs a first run with ``--record``, made on full-02.
- Skew. The late registers sit behind the ingress clock gates at the west edge, 57 ps after
  the early ones behind the bank 3 forward gate. The tree builder balances the clock gates'
  inputs coarsely (the top-level branch to the ingress gates is 31 ps slower) and builds each
  gated subtree on its own. ``-balance_levels`` gave exactly the same tree, so it is not used.
  This stays listed.

Not run here: the hand-off views.
