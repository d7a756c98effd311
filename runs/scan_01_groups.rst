scan-01: chains stitched by clock group
=======================================

Release 1.0 (full-03) passed hold at FF by 4.0 ps, and 2,598 of its 24,110 routed cells were
hold buffers. This record reads where they sat, changes the scan stitch at their cause and
routes the result once with the hold margin of full-03 (12 ps).

Where the hold buffers sat
--------------------------

``make hold-classes`` sorts the worst hold path of every endpoint into classes. On full-03's
routed database in ``shift`` at FF (buffers are counted on each endpoint's worst path, so a
buffer that two paths share counts twice)::

    class                endpoints on buffers buffers worst ps
    scan inside group         1592         42      43     11.1
    scan between groups       1577       1344    1889      4.4
    scan port                    9          8      23      6.1
    data from port             186        179     518      4.0
    data from register        2953        133     179      7.3
    macro input               1367          0       0     18.0
    output port                148          0       0     34.9

A clock group is the set of flops behind one clock gate, or on one clock with no gate. The chains
were stitched by location after global placement, before the tree exists, so half of the 3,169
links between flops joined two groups. The 1,592 links inside a group carried 43 buffers and kept
+11.1 ps at the worst; the 1,577 links between groups carried 1,889, 1.2 a link. The worst paths
of full-03 at FF were a port input (``rp_wdata[23]``, +4.0 ps) and a scan link between groups
(``u_ingress.age[3]`` into ``u_ingress.dc_tick[7]``, +4.4 ps).

The same tool timed full-03's global route database as that stage estimates it. Of the endpoints
with less than 20 ps there, the scan links inside a group lost at most 3.9 ps on the way to the
routed design (a median loss of 0.5 ps), while the scan links between groups lost up to 11.7 ps, the port
inputs 11.2 ps and the paths between registers 11.0 ps. The estimate places each group's mean
arrival a few ps off, differently for each group, so a path between two groups takes the
difference and a path inside one does not.

Change
------

``flow/scan_stitch.tcl`` orders the flops of each clock group by group, the groups from west to
east by the centre of their flops and each group by nearest neighbour, and cuts the sequence into
chains of the same lengths as before (385 and 386 flops on ``clk``, 94 on ``rp_clk``). Before the
tree, a flop's group is the driver of its clock net, a clock gate or the clock port
(``flow/clock_groups.tcl``). 50 links between flops now cross groups: 1, 2, 4, 5, 6, 7, 8 and
15 on chains 0 to 7 and 2 on chain 8.

Result
------

Run scan-01 (commit de317fa) rebuilt the block from placement to the routed database with
the flow's 12 ps margin on 6 threads to global route and 8 for detailed routing, then ran the
final report and the targets script. Sign-off was not run on it, so hold at TT, power and drop
have no figure here.

======================================  ======================  ======================
figure                                  full-03                 scan-01
======================================  ======================  ======================
hold buffers, flow's report             2,598                   953
  on scan links inside a group          (not split)             71
  on other scan inputs                  1,937 on all scan       50
  on data paths from input ports        661 on all data         398
  on data paths between registers                               421
  on macro inputs                       0                       13
cells, routed                           24,110                  22,468
setup WNS at SS                         +32.7 ps                +35.9 ps
hold WNS at SS / FF, func               +12.8 / +3.4 ps         +6.6 / +7.1 ps
hold WNS at SS / FF, shift              +12.8 / +3.4 ps         +6.6 / +7.1 ps
``clk`` skew / insertion at SS          48.7 / 308.7 ps         40.9 / 300.4 ps
``clk`` skew at SS / FF, midway         45.5 / 32.7 ps          36.6 / 28.3 ps
detailed routing                        29 min                  30 min 13 s
======================================  ======================  ======================

Hold and setup are the flow's final report, which equalled sign-off's within 0.6 ps in full-03.
Skew and insertion in the first row are the targets script's (latest arrivals with the derate,
at SS), in the second the flow's clock report (midway between early and late). The first column
gives full-03's own reports, whose classes were macro, scan and data only.

The scan links inside a group kept at least +10.7 ps at FF with 71 buffers. The tree came out
tighter than full-03's (36.6 against 45.5 ps at SS in the clock report). The tree's scripts did
not change, but the placement under it did, since the stitch comes before repair and detailed
placement; which difference moved the skew was not traced.

What it left
------------

- The worst hold endpoint at SS is a scan port, ``scan_in[2]`` into ``u_csr.kill_bits[186]`` at
  +6.6 ps (+6.7 ps in ``make hold-classes``, which times each corner alone). At FF the final
  report reads +7.1 ps, and ``make hold-classes`` +7.5 ps at ``scan_in[4]`` into
  ``u_arbiter.check_quantity[46]`` in both modes. Both are paths between groups that stood above
  12 ps at global route.
- Against global route, the endpoints under 20 ps there lost at most 3.2 ps inside a group and
  up to 9.3 ps (scan between groups), 11.4 ps (scan ports), 7.1 ps (port inputs) and 9.7 ps
  (between registers) otherwise. A margin of 12 ps on the paths between groups therefore leaves
  them a few ps above zero in the worst case, not the +6 ps that the release needs at every
  corner. That is taken up in hold-01.
