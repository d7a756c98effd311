eco-01: hold buffers on the first scan input of chain 0
=======================================================

Sign-off of full-02 failed one endpoint, at FF and TT in both modes::

    fail hold/func/FF: -0.008399 ns (at least 0), scan_in[0] to u_ingress.in_data[21]$_DFF_P_/SI; 1 of 7705 endpoints miss

``flow/eco_hold.tcl`` names the pin, the number of buffers and the sign-off line. Two
``BUFx2_ASAP7_75t_R`` in front of the pin give about 20 ps at FF. The path starts at the port
with 40% of the cycle of input budget, so its setup is not at risk.

First attempt, on the routed database. The script read ``5_3_fillcell.odb``, removed the fill,
inserted the buffers, destroyed the wires of the touched nets and ran an incremental global
route and ``detailed_route``. The router re-checked the whole block and stayed at the same count
for its first two passes, 15 minutes in::

    [INFO DRT-0199]   Number of violations = 218.
    [INFO DRT-0199]   Number of violations = 218.

The full route of full-02 had needed 24 minutes from 8,168 violations to none, so the attempt was
stopped rather than left to run on. The violations were not located, since the router writes
its report only at the end.

Fix. The same edit runs at global route instead, from ``flow/route_global.tcl`` after the
stage's own repair, in the session that holds the global routes, so that detailed routing
takes the two buffers like any other cell. This reroutes the block from global route on, with
the clock tree of full-02 unchanged.

Result. Commit a647506 rebuilt the block from global route in 27 minutes, with detailed
routing again from 8,179 violations to none. ``signoff run --record`` then gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS risk_gate: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================  ==============  ==============
figure             full-02         eco-01
=================  ==============  ==============
setup WNS at SS    +29.9 ps        +34.8 ps
hold WNS at FF     -8.4 ps         +1.0 ps
hold WNS at TT     -2.7 ps         +5.1 ps
cells              23,613          23,615
VDD / VSS drop     1.57% / 1.89%   1.57% / 1.89%
workload power     86.5 mW         86.5 mW
=================  ==============  ==============

The worst hold endpoint is now ``rp_wdata[4]`` into ``u_regport.cross_write_data[4]``, at
+1.0 ps at FF. The margin is thin, and sign-off still reads input-port hold paths some ps worse
than the flow's own timer, which we have not explained.

Every check of sign-off ran on this database. The project's own scripts (``make check-own``)
passed the scan shift (0 mismatches on each of the nine chains), the reset simulation for each
order of the resets and the 256x128 search, and the targets script gave::

    targets of 6_final.odb
    target                               measured             limit              verdict
    utilization as planned               0.5168               0.52 +- 0.005      PASS
    utilization now (cells and macros)   0.5285               -                  REPORT
    standard cells                       23615                45000 to 55000     FAIL
    SLVT share of cells                  8.3 % (1953)         <= 35.0 %          PASS
    clk skew                             66.3 ps              <= 50.0 ps         FAIL
    clk insertion delay                  306.4 ps             <= 350.0 ps        PASS
    rp_clk skew                          14.2 ps              <= 50.0 ps         PASS
    rp_clk insertion delay               166.0 ps             <= 350.0 ps        PASS
    Error: targets.tcl, 169 targets: 2 of 8 targets missed

A clean checkout of commit 61891ce, which holds the flow of a647506, then ran ``make signoff``
as one command in 47 minutes 48 seconds. It rebuilt every stage, gave
``SIGNOFF PASS risk_gate: 30 passed``, with the record check comparing its figures to those of
full-02, and the own scripts ended on the same two target misses, so the target failed as it
must while they stand.
