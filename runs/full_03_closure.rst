full-03: clock gates balanced, port references after parasitics
=================================================================

Run full-03 rebuilt the block from synthesis with three changes to the flow: the clock gates
are balanced on the built tree (``flow/cts_balance.tcl``), every session reads its parasitics
before the SDC, and the hold margin is 12 ps with the hold ECO of eco-01 dropped. Sign-off then
gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

Clock skew
----------

eco-01 read 66.3 ps of ``clk`` skew at SS. We walked its tree from the ``clk`` pin at the middle
of the south edge. The tree builder splits the net in two, since the macro clock pins are off it
during the build: a tree for its 48 clock gates and one for the 290 ungated flops
(``clk_regs``), and balances them with 26 delay buffers by its own delay model. The register
tree hangs on a chain of six delay buffers (``delaybuf_20_clk`` to ``delaybuf_25_clk``) that
runs north from the pin. The gate tree has two top branches, east at (148, 82) and west at (87,
85), and the west one carries 1,478 flops against 1,316, so its leaves are driven 23 ps later.

Every group of registers behind one gate was tight (median spread 0.6 ps, at most 12.7 ps), but
the group means lay 273 to 325 ps apart at SS on the tree's estimate:

- the bank 3 forward gate and the arbiter read gate hang directly on an east leaf net (273 and
  281 ps);
- the trader limit, issue and update gates and the settings gate sit behind the delay buffers
  ``delaybuf_14_clk`` and ``delaybuf_15_clk`` (314 to 325 ps);
- ``u_ingress.u_dc_gate`` stands 30 um from the centre of its 123 flops, so its own subtree
  takes 124 ps against 108 ps for the age gate beside it.

The estimate read every group 24 to 30 ps later than the routed design, a spread of 6 ps, so
the balance can be judged on the built tree. ``flow/cts_balance.tcl`` moves each gate whose
group is more than 4 ps off the mean arrival to the net of the ungated tree that brings it
closest, chosen by trial from three candidates ranked by arrival and distance, in three passes.
On the tree's estimate the skew went from 65.2 to 36.7 ps. Routed, the spread of the group
offsets grew to 13 ps (22.6 to 35.4 ps), since some gates now reach their nets over longer
wires, and the skew came out at 48.7 ps.

=====================================  ====================  ====================
figure                                 eco-01                full-03
=====================================  ====================  ====================
``clk`` skew at SS, all flops          66.3 ps               48.7 ps
``clk`` skew at FF, all flops          47.7 ps               35.1 ps
port registers, spread at SS / FF      31.9 / 25.0 ps        39.3 / 31.8 ps
port skew at SS, sign-off              28.9 ps               25.5 ps (at most 58.8)
insertion delay at SS / FF             306.4 / 189.7 ps      308.7 / 193.3 ps
macro early offset at SS               57.5 to 82.9 ps       64.3 to 89.9 ps
macro early offset at FF               26.3 to 47.9 ps       31.0 to 52.5 ps
``rp_clk`` skew at SS                  14.2 ps               13.7 ps
hold buffers                           2,088                 2,598
cells, routed                          23,615                24,110
setup WNS at SS                        +34.8 ps              +32.7 ps
hold WNS at SS / TT / FF               +8.8 / +5.1 / +1.0    +12.8 / +9.2 / +4.0
VDD / VSS drop                         1.57% / 1.89%         1.57% / 1.89%
workload power                         86.5 mW               86.4 mW
=====================================  ====================  ====================

Skew and insertion are the latest and earliest late arrivals at the flops' clock pins, each
corner timed alone on the final SPEF. The macro offsets are the flow's clock report, midway
between early and late. The port-register spread is wider, since the ingress flops now sit
later than the egress flops, and it stays well inside sign-off's port skew limit.

Hold correlation
----------------

Sign-off of full-02 read ``scan_in[0]`` 12 ps worse than the flow's final report, and eco-01
read ``gw_valid`` at FF so::

    sign-off, FF:  0.1410 ^ u_trader_lane.counter_write_data[12]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0000    0.1410 v input external delay
                                     0.0042   slack (MET)
    flow, FF:      4.3  154.4 ^ u_trader_lane.is_op[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0  154.4 v input external delay
                           17.6   slack (MET)

Term by term, the driver and port buffer, the wires, the derates and the capture clock agreed to
0.1 ps, and the flow's SPEF was the same file as sign-off's apart from its date. Only the
reference register differed, by 13.4 ps. The port budgets take the register nearest the mean
clock arrival when the SDC is read, and the final report read the SDC before the SPEF, so the
reference came from arrivals without wires. The same held for the views and, with the stage SDC
copies read ahead of any parasitics, for every stage after the tree. A session with the fast
corner alone picked the same wrong register, so the number of corners was not the cause.

Fix. The final report and the views read the SPEF before the SDC, and the stage SDC copies
estimate parasitics before they source the committed SDC. The final report also times
``shift``, on Liberty copies whose ICG clock arc has no ``when`` condition, since with SE held
at 1 that condition stops the gated registers' clock in OpenSTA, while sign-off times them.

================  ======================  ======================  ==========
mode, corner      flow's final report     sign-off                difference
================  ======================  ======================  ==========
func, SS setup    +32.7 ps                +32.685 ps              0.0 ps
func, SS hold     +12.8 ps                +12.815 ps              0.0 ps
func, FF setup    +252.0 ps               +251.14 ps              0.9 ps
func, FF hold     +3.4 ps                 +3.957 ps               0.6 ps
shift, SS setup   +819.9 ps               +819.87 ps              0.0 ps
shift, SS hold    +12.8 ps                +12.815 ps              0.0 ps
shift, FF setup   +998.4 ps               +998.35 ps              0.0 ps
shift, FF hold    +3.4 ps                 +3.957 ps               0.6 ps
================  ======================  ======================  ==========

``gw_valid`` into ``u_ingress.alloc_valid`` at FF now reads +15.0 ps in the flow and +15.48 ps
in sign-off. The flow has no TT corner, so TT (+9.2 ps hold in sign-off) has no flow figure to
compare. The remaining 0.6 ps at FF comes from the reference register, which the flow picks
with both corners loaded and sign-off with one.

Hold margin
-----------

From global route to the routed design the worst FF hold endpoint lost 8.6 ps in this run
(``rp_wdata[23]``, +12.0 ps at global route and +3.4 ps routed), and about 6 ps in eco-01. The
sign-off tool's help on closing (asap7) reports block hold 4 to 6 ps worse in flat timing at a
chip top than alone. A margin of 12 ps covers the first, and the routed +4.0 ps at FF covers most
of the second. A margin that also held the full chip-top allowance after routing would need
about 15 ps; it was not run.

Not checked
-----------

The per-gate offsets of the routed tree were read from the final SPEF with a script outside the
repository. The skew of the flow's clock report (midway between early and late) and that of the
targets script (late arrivals) differ by the derate, 45.5 against 48.7 ps at SS.
