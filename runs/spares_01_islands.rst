spares-01: spare islands on the release 1.2 database
====================================================

Release 1.3 adds 37 islands of spare cells to the routed database of release 1.2, so that a later
fix can be a change of metal and vias only (Specification, Release 1.3 spare cells). The stage is
``eco/spare_cells``. From spares-06 on, ``place.tcl`` places the islands with every start cell
locked, ``route.tcl`` routes the new nets and the spare flops' clk leaves in the router's
incremental passes with every start wire held, then runs DRC passes only, ``changed.py`` lists
each start net that the router changed with the violation that named it, ``splice.py`` puts the
routed and changed nets into the placed DEF, and ``finish.tcl`` fills, sets ``dont_touch`` again
and writes the chain list. spares-01 to spares-05 routed in a scratch session with every other
net held as special wires, and checked the spliced routing over the die. spares-01 to spares-05
ran on a copy of the clean release 1.2 build (rel-1.2), spares-06 on a fresh build of the same
commits' release 1.2 database, all with 8 threads. The attempts and their causes follow.

Placement
---------

Every attempt placed the same islands: nine columns and three rows over the band and one island
halfway down each of the ten pin channels, 407 spares and 74 tie cells, with the fill (237,563
cells) taken out. The free-running ``clk`` tree has only 290 flops, in 20 leaves in the middle of
the band. On their nearest ungated leaf, eight spare flops at the west end and in the channels
read 343 to 358 ps at the placement estimate, after a latest start flop of 342.5 ps, and the four
spare flops on one leaf slowed all of its flops by about 10 ps. The stage therefore gives each
leaf one spare flop, and takes a gated ``clk`` leaf where the wire from an ungated one would leave
the window (29 of 37 spare flops)::

    spares: clk window 294.1 to 329.4 ps at the placement estimate, 338 leaves, 20 of them ungated
    spares: spare flops arrive from 300.8 to 322.2 ps, latest start flop 329.4 ps

Attempts
--------

=========  =======  ===============================================  ==========================================
run        commit   what changed                                     result
=========  =======  ===============================================  ==========================================
spares-01  56652c5  islands placed by the detailed placer, held      route clean in round 2 with 17 nets
                    nets released where the router's violations      released; sign-off LVS: 32 shorts
                    name them                                        between held M2 wires and spare flops
spares-02  f29d101  each spare flop on the nearest site within 3 um  LVS clean with 20 nets released;
                    whose M2 pins and obstruction clear the start's  sign-off routing and drc: 31 corner
                    M2 wires                                         spacing and 4 end-of-line violations
spares-03  859690f  the spliced routing checked over the die, and    the releases cascaded: 49 nets after
                    every held net it names released; flop search    round 2, 65 after round 3; stopped
                    widened to 4.5 um (committed in 1d5da6a)
spares-04  1d5da6a  a check violation against a held wire becomes a  31 blockages after round 2; round 3 left
                    routing blockage, a track wide, for the next     8 shorts, 4 of them against blockages
                    round                                            beside spare pins; stopped
spares-05  8c7ec5e  blockages cut to the violation's own marker      round 2 check: 31 blockages, 1 net
                                                                     released; round 3 stayed at 8 shorts for
                                                                     17 passes, 7 against blockages; stopped
spares-06  13b30d7  start wires stay regular and are held by the     no violation after the first DRC pass;
                    router's incremental passes; DRC passes only,    32 start nets changed; sign-off routing
                    which change a start net only where a            and drc pass
                    violation names it; no die check in the stage
=========  =======  ===============================================  ==========================================

``SDFHx1`` is the only cell of the mix with pins and an obstruction on M2, where the start's
wires run, and the router never checks a held special wire against a cell, so spares-01's flops
sat under start wires. The router also skips corner spacing and end-of-line rules between its own
wires and special wires, which sign-off's routing check and the KLayout deck found in spares-02
(``M2.S.6`` and ``M3.S.6``, 20 nm corner to corner). Releasing the held net of each such
violation reroutes it whole, and a long rerouted net meets other held wires, so spares-03 did not
converge. spares-04 keeps those held nets and blocks the spot for the routed wire, but a blockage a track wide
beside a spare's pin left the tie net no way in. In spares-05 even a blockage the size of the
marker sat on the only way of the routed net (three on ``spare_i16_lo``, three on ``net5205``,
one on ``spare_i04_lo``), so the router shorted into it::

    srcs: obstruction:  net:spare_i16_lo   (3)
    srcs: obstruction:  net:net5205        (3)
    srcs: obstruction:  net:spare_i04_lo
    srcs: net:alloc_trader\[1\] net:spare_i15_lo

spares-06 holds the start wires another way. They stay regular wires, so the router applies
every rule between them and the new wires, and the router runs pass by pass
(``detailed_route -single_step_dr`` and ``drt::step_dr``). Its stock schedule rips up every net of
a window in some passes (ALL and NEARDRC), which is how a plain ECO route reworked 188 start nets
in release 1.2. Here the three first passes run in its incremental mode, which routes only the
nets without wires, and every later pass in DRC mode, which rips up a net only inside a window
where a violation names it. On a small routed block (the flow's own ``gcd``) the first incremental
pass named the clock root at four pins, since the router reads a clock net's pin vias back
without their taper and then finds its non-default rule's spacing broken there; with the rules
off for the session the block had no violation, so the stage takes them off every net for the
routing session and puts them back before writing. The router writes every net back and drops
the taper marks of nets with a non-default rule, so ``changed.py`` compares each start net's
wiring without those marks, and only the routed and changed nets are spliced.

spares-06's first run (7350831) still checked the spliced routing over the die with the router's
own check, which flagged 6 spots on new or changed wires and 249 among untouched start wires.
Sign-off's routing and drc checks passed on the same database (its routing check reads the wires
back from its own DEF and checks in strips), so the stage now gates on the router's last pass and
leaves the judgement to sign-off (13b30d7); the database is the same.

The router's violations by pass, as the stage prints them (spares-02)::

    spares: round 1 pass 1 28 violations Short 21 Lef58SpacingEndOfLine 1 Lef58EolKeepOut 3 Recheck 3
    spares: round 1 pass 4 17 violations Short 17
    spares: round 1 ends with 17 violations, 16 held nets to release
    spares: round 2 pass 1 15 violations Lef58SpacingEndOfLine 1 Lef58EolKeepOut 6 Short 4 {Metal Spacing} 1 Recheck 3
    spares: round 2 pass 3 0 violations

Each released net is listed in ``build/eco/spare_cells/released_nets.txt`` with the violation that
released it, such as::

    _00669_ round 1 Short on M2 at (97.1050, 57.6180) - (97.1910, 57.6360) with _00669_ and spare_i04_hi
    net5252 round 0 M2 wire within 20 nm of the M2 shapes of spare_i05_sdfh_0

spares-06
---------

The router's passes, as the stage prints them (pass 0's violations are counted but not written
to a report; report N holds the violations after pass N)::

    spares: 111 nets to route, wires of 37 start nets among them removed
    spares: non-default rule taken off 118 nets for the session
    spares: pass 0 (incremental, offset 0) 365 violations
    spares: pass 1 (incremental, offset -2) 26 violations
    spares: pass 2 (incremental, offset -5) 35 violations
    spares: pass 3 (DRC, offset 0) 0 violations
    spares: report 1 26 violations Short 18 Lef58SpacingEndOfLine 2 Lef58EolKeepOut 6
    spares: report 2 35 violations Short 19 Lef58SpacingEndOfLine 4 Lef58EolKeepOut 12
    spares: 111 nets routed on purpose, 32 more start nets changed, 8 of them named by the nearest violation, 0 by none

The 111 nets routed on purpose are the 74 tie nets and the 37 clk leaves that gained a spare
flop. The one DRC pass changed 32 start nets, which ``build/eco/spare_cells/released_nets.txt``
lists with their reasons: 23 are named by a violation of report 1 or 2, almost all a short between
a start wire on M2 and a spare island's tie net beside its pins (islands i02 to i06, i12, i13,
i15, i22 and i23), one (``net5252``) crosses the M2 shapes of ``spare_i05_sdfh_0``, the one spare
flop without a clear site, and 8 were moved inside the window of a violation, which names them
by the nearest one::

    _00669_ report 1: Short on M2 at (97.1590, 57.5820) - (97.2680, 57.6000) with net:_00669_ and net:spare_i04_hi
    net5195 report 1: Lef58SpacingEndOfLine on M2 at (139.1990, 57.6180) - (139.2280, 57.6360) with net:net5195 and inst:spare_i06_sdfh_0
    net5252 placement: M2 wire within 20 nm of the M2 shapes of spare_i05_sdfh_0
    _10984_ moved 2.93 um from report 2: Short on M2 at (96.9430, 104.4000) - (97.0430, 104.4180) with net:counter_write_data\[125\] and net:spare_i22_lo

The stage took 14 min (placement 1.5, routing 12.4, fill and chains 0.2). ``signoff run
signoff/risk_gate_spares.toml --record`` on it (commit 851cfc1 holds the rows) gave::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS risk_gate_spares: 30 passed; not applicable: antenna, levels, faults, record

====================================  =========================  ========================
figure                                release 1.2 eco-02         spares-06
====================================  =========================  ========================
setup WNS at SS                       +32.9 ps                   +39.3 ps
hold WNS at SS / TT / FF, both modes  +25.3 / +18.2 / +10.0 ps   +25.3 / +17.5 / +9.4 ps
standard cells (spares apart)         22,783                     22,783 and 481 spare
cell area                             3,049.0 um2                3,098.7 um2
utilization (cells, taps, macros)     53.1%                      53.3%
``clk`` skew at SS, sign-off          35.8 ps                    39.4 ps
``clk`` skew / insertion at SS,       39.9 / 302.2 ps            43.5 / 305.9 ps
targets script, all flops
power (workload)                      86.44 mW                   86.47 mW
leakage at TT                         2.74651 mW                 2.74669 mW (+0.18 uW)
static drop, worst rail               1.89%                      1.89%
nets rerouted                         199                        143 (74 new, 37 leaves, 32 changed)
run time of the stage                 18 min (ECO stage)         14 min
====================================  =========================  ========================

The own scripts passed on spares-06: scan shift through the nine chains with their release 1.2
lengths, the four-state reset, targets with the spares counted apart, no 256x128, the floorplan
and scan check with 37 spare flops set aside, the spare report (largest distance 24.60 um, from
``hold6475``) and the hand-off SDC check against this sign-off. ``spare-report-bad`` (four
faults: a loaded output, an input on another island's tie, a spare without ``dont_touch``, an
incomplete island) and ``spare-check-floorplan-bad`` (an unstitched flop that is not a spare,
and one named as a spare whose SE is not tied) failed as they should on this stage database.
The targets script's ``clk`` skew counts the spare flops and reads 43.5 ps against sign-off's
39.4 ps; both are within 50 ps.

spares-02 against release 1.2
-----------------------------

``signoff run signoff/risk_gate_spares.toml`` on spares-02 passed 28 checks and failed three::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  routing      5 of 9 items passed
        fail rules/Corner_Spacing/M2: 11 ... fail rules/Corner_Spacing/M3: 20
    FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 5 ... fail rule/M3.S.6: 14
    SIGNOFF FAIL risk_gate_spares (not signed off): 28 passed; failed: routing, drc, record

``record`` fails because ``runs/signoff.csv`` has no rows for the configuration yet.

====================================  =========================  ========================
figure                                release 1.2 eco-02         spares-02
====================================  =========================  ========================
setup WNS at SS                       +32.9 ps                   +34.4 ps
hold WNS at SS / TT / FF, both modes  +25.3 / +18.2 / +10.0 ps   +25.3 / +16.9 / +8.7 ps
standard cells (spares apart)         22,783                     22,783 and 481 spare
cell area                             3,049.0 um2                3,098.7 um2
utilization (cells, taps, macros)     53.1%                      53.3%
``clk`` skew / insertion at SS        39.9 / 302.2 ps            39.9 / 303.9 ps
power (workload)                      86.44 mW                   86.47 mW
leakage at TT                         2.74651 mW                 2.74669 mW (+0.18 uW)
static drop, worst rail               1.89%                      1.89%
nets rerouted                         199                        131 (74 new, 37 leaves, 20 released)
run time of the stage                 18 min (ECO stage)         about 20 min
====================================  =========================  ========================

The own scripts passed on spares-02: scan shift through the nine chains with their release 1.2
lengths, the four-state reset, targets with the spares counted apart, no 256x128, the floorplan
and scan check with 37 spare flops set aside, and the spare report (largest distance 24.60 um,
from ``hold6475``). The hand-off views were built; the hand-off check against the spare
configuration's sign-off was not run, since that sign-off failed. ``spare-report-bad`` and
``spare-check-floorplan-bad`` were run by hand on a throw-away spared copy while the scripts were
written, and not yet on a stage database.

.. image:: spares_06_routed.png

The picture is the routed die of the release run (rel-1.3, the same database as spares-06) with
its M1 and M2 wiring and the 37 islands highlighted, drawn by ``eco/spare_cells/spares_image.tcl``
from the release build. Layers above M2 are left out, since they cover the islands at this scale.

The router's own die check, read again
--------------------------------------

We repeated the router's whole-die check (``drt::check_drc``) on the spliced DEF of spares-06 and
on release 1.2's routed database, DEF and database alike, and read ten of the flagged places,
three of them among the six on new or changed nets. All 249 flags among start wires appear at the
same places, with the same rules and nets, on release 1.2, and at each place read the wiring is
continuous or at the spacing that the LEF allows: an 8 nm gap between two via landings that the
wire fills, a 9 nm patch that abuts a landing and a wire, a corner of a via landing taken without
its wire. The flags follow the checker's own windows and not the layout. Every flag lies within
30 nm of a line about 4.0 um beyond a window's edge, where the window reads a via but not the
wire or patch beside it, so the checker sees false line ends, gaps, corners and narrow pieces.
With the gcells at 0.60 um, 2.428 um or moved by half a gcell every flag moves, and none survives
across three grids, which also accounts for the four flags on the new tie net ``spare_i36_hi``.
The kit's deck, run in 3 x 3 um windows around all 255 places, judged no metal rule there.

A metal-only fix therefore goes by sign-off's routing check, which runs the same checker at two
window sizes and keeps only flags found at both, together with the kit's deck. Not established:
why the reach is 4.0 um (inferred from the marker shapes, the tool's source is not on the
machine), whether such a window line can hide a real violation, and the deck at the macro pins of
one place, which the small windows do not draw.
