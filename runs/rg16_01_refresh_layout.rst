rg16-01 to rg16-06: the window refresh at the planned utilization
=================================================================

Release 1.5's 2,048 trader age flops, each with its own update and a 1,024-way read, filled the
frozen outline to 0.5652 as the plan counts it. The window refresh that replaces them keeps its
state in the trader counter macros (Specification of risk_gate, Pipeline, Window refresh), so
synthesis gives::

    Number of cells:  21475   (21 macros)
    utilization as the plan counts it: 0.5204 (15,596.8 um2 over 29,971.8 um2)

against 29,297 cells and 0.5652 for release 1.5 and 20,567 cells and 0.5168 at RTL freeze. The
refresh, the tick counter of the refill fix and the register port's reset gating add 887 cells
to the frozen RTL. Every run below is on 8 threads.

rg16-01 and rg16-02: placement and tree settings
------------------------------------------------

Both runs took the same netlist and floorplan to global route. rg16-01 used release 1.4's
placement and tree settings: timing-driven global placement and the tool's own sink clusters,
with slew and capacitance repaired to the Liberty limits. rg16-02 kept release 1.5's settings,
sink clusters of at most 25 um and a 20% slew and capacitance margin, with timing-driven
placement on. At 0.52 the placer converged in both.

===================================  ===============  ===============
figure                               rg16-01          rg16-02
===================================  ===============  ===============
``clk`` skew at SS after the tree    29.0 ps          41.1 ps
``clk`` skew at FF after the tree    26.3 ps          31.3 ps
clock pin slew, worst of SS and FF   48.8 ps          56.7 ps
port registers within the mean       17.1 ps          12.9 ps
clock tree buffers                   731              681
setup WNS at SS, global route        +10.6 ps         +13.5 ps
hold WNS at SS / FF, global route    +35.1 / +12.1    +34.8 / +12.0
global route overflow                0                0
cells at global route                23,294           23,224
===================================  ===============  ===============

Release 1.4's settings were taken. A clean build from commit 4344c2d repeated rg16-01 to the
figure and was stopped during routing, when the bench found that a refresh forced at the
C mod 65,536 mark cost two slots. Admission now stays open for the boundary that the refresh
takes (commit 65e6c44).

rg16-03: the first full build
-----------------------------

rg16-03 is a clean build of 65e6c44. It routed in 2,012 s and stopped in ``make views``::

    FAIL: rp_ack max slack 5763.30 ps in the abstract, 5758.26 ps flat
    slow   setup   rp_*    5666.92    5666.92       5.03   (83 ports)
    ABSTRACT CHECK FAIL slow: 1 failures

Flat timing of the path reads 38.9 ps of wire from rp_ack's output buffer to its pin::

    17.055  116.402   52.700  298.428 ^ output247/Y (BUFx2_ASAP7_75t_L)
            157.918   38.947  337.375 ^ rp_ack (out)

The buffer stood at (130.7, 81.5), 80 um inside the band, and the pin at (97.7, 161.8) on the
north edge, beyond the macro row, so the port net ran 110 um. The abstract lumps that net into a
pin capacitance and gives 332.3 ps, 5.0 ps early. ``flow/port_buffers.tcl`` now moves every
buffer of a north or south pin that lies deeper in the band than its edge to the edge, in line
with its pin, after global placement (86 buffers), which leaves rp_ack about 46 um of port net.

Sign-off, run by hand on the build with the views that had been written, passed every check but
``record``, which compared against release 1.5's figures. Its clock pin slew at TT was 47.9 ps
at ``u_arbiter.is_check_side[2]``, the pin that the global route estimate had put at 65.5 ps at
SS. ``make check-handoff`` against that sign-off run passed in both modes at SS and FF, with
every port within 0.72 ps. A session of the database and a session of the hand-off netlist read
the same clock arrival at every one of the 3,251 register clock pins at SS.

rg16-04 to rg16-06: long clock leaves
-------------------------------------

The tree builder lays each gated group's H-tree over the group's bounding box, and on rg16-03
one leaf of ``u_ingress.dc_clk`` spanned 98 um for six flops. Trials of the tree and global
route stages (4 threads) on rg16-03's and then rg16-05's placement:

=========  =========================  ===========  ============  =============  =============
run        tree stage                 splits       skew, tree    skew, global   clock pin
                                                                 route          slew, global
                                                                                route
=========  =========================  ===========  ============  =============  =============
rg16-03    as built                   none         26.8 ps       34.6 ps        65.5 ps
rg16-04    sink clusters of 25 um     none         28.3 ps       30.9 ps        67.8 ps
rg16-04    leaves split at 40 um      20           28.7 ps       32.6 ps        51.4 ps
rg16-05    leaves split at 40 um,     14           41.5 ps       44.0 ps        52.1 ps
           port buffers moved
rg16-06    leaves split at 60 um,     3            29.5 ps       30.0 ps        63.8 ps
           port buffers moved
=========  =========================  ===========  ============  =============  =============

The slew column is the flow's estimate at SS. Sink clusters left the 98 um leaf as it was.
``flow/cts_leaves.tcl`` splits a leaf whose register pins span more than a set distance and
hangs the far half on a buffer of its own beside the leaf buffer's input. rg16-05, a clean build
of 821d01b, was stopped after global route: its 14 splits loaded the nets above them and spread
the ``dc_clk`` group from 282.9 to 310.0 ps, against the project's skew target of 50 ps. At 60
um only the longest leaves are split, and rel-1.6 was built from commit 43c9ead with that
span.
