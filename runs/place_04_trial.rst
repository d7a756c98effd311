place-04: trial netlist placed
==============================

Commit 8e45fc3 (RTL of 80c2cd5, ``N_CHECKERS`` = 4), flow through detailed placement on
8 threads: synthesis 59 s, floorplan 71 s, placement 293 s.

=================================  =============================
figure                             value
=================================  =============================
cells after synthesis              20,709 and 21 macros
flops, clock gates                 3,178, 50
cells as placed                    20,931 (and 4,674 taps)
cell area as placed                2,822 um2
die                                194.400 x 162.000 um (1.2 to 1)
core                               190.080 x 157.680 um
utilization, as the plan counts    51.74%
pin channels                       7.88 um
SLVT share                         5.6%
scan chains                        8 on clk (385 or 386 flops), 1 on rp_clk (94)
setup WNS / TNS at SS              -24.2 ps / -24.2 ps
=================================  =============================

The one failing endpoint is the firm checker's breach flop behind bank 0::

    u_firm0_lo.u_macro/rd_out[1] (fakeram_256x64)    239.8
    ...
    g_checker[0].u_checker.breach$_DFF_P_/D         1136.37   -24.25 (VIOLATED)
    g_checker[3].u_checker.breach$_DFF_P_/D         1117.17     1.38 (MET)

This is the one-cycle add, compare and forward loop that the plan fixes to one cycle: the
macro read, the forward select, the 33-bit add and compare, in 27 gate levels. The delay is
in the logic, not the wires (the bank sits at its channel's mouth). The bound for the trial
netlist is -59 ps (5% of the period), which this meets.

Size. The planned size was about 50,000 cells as placed. The function as specified places
at 20,931 cells at ``N_CHECKERS`` = 4, and 2 checkers give fewer cells (17,806 against
18,042 in a quick synthesis of the same RTL), so 4 is the value nearest the plan. No logic
was added to reach a size. The cell area is 2,780 um2 against the plan's estimate of about
6,000 um2, so the core at 52% is smaller than the plan's 208 by 173 um, and the pin
channels are 7.9 um wide instead of about 11.

Not run here: global route, the clock tree, hold, IR drop and DRC.
