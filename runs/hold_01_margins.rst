hold-01 to hold-03: hold margins by class
=========================================

scan-01 left the paths between clock groups a few ps above zero in the worst case once routed,
since from global route to the routed design they lost up to 11.7 ps at FF (full-03) while the
scan links inside a group lost at most 3.9 ps. These runs raise the margin where the loss is and
keep the 12 ps margin where it is not.

Every run here started from the placement of scan-01's stitch (the same chains, rebuilt from
synthesis with the stitch of commit de317fa), ran the tree and global route on 4 or 6 threads
and, for hold-02 and hold-03, detailed routing on 8 and 6 threads. They ran from the working
tree between commits de317fa and da6512d: ``flow/hold_groups.tcl`` as committed in da6512d but
without its scan port margin.

hold-01: margins judged at global route
---------------------------------------

A uniform margin raises every endpoint, the scan links inside a group too, whose intrinsic hold
at FF (about 11 to 14 ps with no buffer) then needs a buffer on hundreds of links. The pass of
``flow/hold_groups.tcl`` instead repairs every path but the scan links inside a group to its own
margin after the stage's repair to 12 ps, with a hold exception on those links that lives only
in its session. Hold buffers after global route, from the stage report:

=================================  =======  ========================================================
margin                             buffers  where they sit
=================================  =======  ========================================================
12 ps on all (scan-01)             953      13 macro inputs, 121 scan (71 inside a group), 398 port
                                            inputs, 421 between registers
16 ps on all                       1,683    43 macro inputs, 631 scan, 1,009 other data inputs
12 inside, 14 between (hold-03)    1,081    13 macro inputs, 129 scan (74 inside), 426 port
                                            inputs, 513 between registers
12 inside, 16 between (hold-02)    1,247    13 macro inputs, 135 scan (75 inside), 457 port
                                            inputs, 642 between registers
12 inside, 18 between              1,429    13 macro inputs, 139 scan (73 inside), 504 port
                                            inputs, 773 between registers
=================================  =======  ========================================================

The uniform 16 ps run used the stage report of commit de317fa's parent, which did not split the
data inputs. In the 18 ps run the global route stage ended its hook before the stage report (the
hook had lost its last two lines in an edit), so its figures come from the same stage report
run in a session of its own on that run's global route database.

hold-02: 16 ps between groups, routed
-------------------------------------

The flow's final report gave setup +35.9 ps at SS and hold +5.8 ps at SS and +0.5 ps at FF in
both modes; ``signoff run --only slack,clocks`` on the same database passed both checks, with
setup +35.9 ps at SS and hold +6.0 ps at SS, +5.1 ps at TT and +0.5 ps at FF, all three at one
endpoint. ``make hold-classes``, at FF in ``func``:

    class                endpoints on buffers buffers worst ps  below 20: n  lost most
    scan inside group         3119         66      75     10.6           1759      -3.4
    scan between groups         50         39      59     14.7              9      -3.4
    scan port                    9          7      14      0.5              2     -18.2
    data from port             186        182     601     12.3             58      -7.2
    data from register        2953        160     236     10.2             93      -9.2
    macro input               1388        235     315     18.9             17       0.0

Every class met +10 ps at FF but the scan ports. ``scan_in[4]`` reaches the first flop of chain
4 (``u_arbiter.check_quantity[46]``) from its port buffer beside the pin over a long wire,
which the global route estimate gave 21.8 fF and the extraction 11.1 fF, so the path had +18.7 ps
at global route and +0.5 ps routed. Its setup has nanoseconds to spare in both modes. Fix, in
commit da6512d: during the pass the nine flops that take a scan port get the clock uncertainty
of a 28 ps margin (6 ps routed above the 18.2 ps lost, and 4 ps more). At the tree this added 10
hold buffers.

========================================  ============================  ============================
figure                                    full-03                       hold-02
========================================  ============================  ============================
hold WNS at SS / TT / FF, sign-off        +12.8 / +9.2 / +4.0 ps        +6.0 / +5.1 / +0.5 ps
hold buffers                              2,598                         1,247
cells, routed                             24,110                        22,760
setup WNS at SS                           +32.7 ps                      +35.9 ps
``clk`` skew at SS / FF, midway           45.5 / 32.7 ps                34.5 / 26.1 ps
detailed routing                          29 min                        34 min 33 s, beside
                                                                        another run
========================================  ============================  ============================

hold-03: 14 ps between groups, routed
-------------------------------------

The same flow with 14 ps between groups, routed on 6 threads beside hold-02 (detailed routing
44 min 14 s). No sign-off ran on it. The flow's final report gave setup +26.4 ps at SS and hold
+8.3 ps at SS and +2.9 ps at FF in both modes, with 1,081 hold buffers and 22,599 cells; the
targets script read ``clk`` skew 41.9 ps. ``make hold-classes`` at FF in ``func``::

    class                endpoints on buffers buffers worst ps  below 20: n  lost most
    scan inside group         3119         67      74     10.9           1749      -5.5
    scan between groups         50         39      54      7.5             14     -10.0
    scan port                    9          6      12      3.8              4     -14.9
    data from port             186        180     564      4.1             87     -10.6
    data from register        2953        140     183      8.5            137     -11.1

Here the port inputs lost up to 10.6 ps and ``rp_wdata[24]`` ended at +4.1 ps, so 14 ps leaves
too little between groups, while hold-02's 16 ps kept every class but the scan ports at +10.2 ps
or more. The setup of +26.4 ps at SS (``u_arbiter.rd_forward_hit[3]`` into
``u_csr.core_read_data[21]``) shows how far the setup of one routing can move from another's:
scan-01, hold-02 and full-04 read +33.1 to +35.9 ps.

Choice
------

16 ps between groups, 12 ps on the scan links inside a group and 28 ps on the scan ports, in
commit da6512d. Run full-04 built it from a clean checkout (runs, release_1_1).

ASAP7's delay cells (HB1xp67 to HB4xp67), which the platform's don't-use list bars by its
``*xp*`` pattern, were not freed: after the stitch the scan links between groups carry 59
buffers, so a delay cell would save little there. On the paths from input ports, about three
buffers an endpoint, one delay cell might replace two or three; that was not tried.
