rg17-01: the window refresh beside the slots
============================================

Release 1.6's window refresh took a boundary at which no slot issued and, once a C mod 65,536
mark passed, held ``gw_ready`` low for one boundary, so a saturated link lost a slot at every
mark at which a refresh still waited. A refresh issued in the last cycles of ``test_mode`` read
a disabled macro and wrote its unknown word back. The RTL now runs the refresh in the trader
lane beside the message pipe: it reads its bank at an odd edge and writes the low half of the
entry at the next odd edge, only when no slot around it uses the bank, and a flag taken at the
read edge drops the write of a read taken with ``test_mode`` high (Specification of risk_gate,
Pipeline, Window refresh). Every run below is on 8 threads.

rg17-01: the first layout (bcd33f3, db9dbd7)
--------------------------------------------

The first layout of the new RTL ran in the working build from synthesis to the views, with the
flow of release 1.6 unchanged. Synthesis gave 22,168 cells and 0.5232 of the frozen core as the
plan counts it. Routing finished with no violation, and the final report read::

    setup slow worst     26.5 ps     hold fast worst      8.7 ps
    cells 24446, cell area 3250.7 um2

The fast timing abstract failed its own check on one port::

    FAIL: cx_ready max slack 395.52 ps in the abstract, 390.39 ps flat

The worst flat path runs through an XNOR2 whose A to Y fall arc under ``~B`` takes 33.75 ps,
against 28.85 ps on the arc without a condition. The views' derated SDF kept the writer's order,
in which that condition stands before the pin pair's unconditional entry, and the reader gives
the unconditional entry to every arc of the pair. The view therefore timed the arc 5.14 ps
short (28.85 x 1.05 against 33.75 x 1.05). With each pair's unconditional entry moved ahead of
its conditions (db9dbd7), every matched condition keeps its own delay and the fast abstract lies
within 1.05 ps on ``cx_*``. A first trial that gave the unconditional entry the envelope of the
pair moved the fast view's worst setup slack by 1.70 ps, over the views' own 1 ps bound, since
the reader then overwrote conditions that it could not match with the envelope, and was dropped.

Sign-off of the working build (``--out build/signoff/dev17``, 4 threads) then failed
``electrical`` besides ``record``::

    fail slew/func/SS: 6 pins over; worst u_csr.core_read_data[1]$_DFF_P_/SI 0.3472 ns (at most 0.32)
    fail slew/func/FF: 7 pins over; worst _38433_/B 0.3231 ns (at most 0.32)

Two nets carried them. ``u_trader_lane.is_limit_bank[0]`` (SDFHx1) drives the limit word's
select beside it and the scan input of ``u_csr.core_read_data[1]`` 95 um away. ``net5871``, a
BUFx10 with 72 loads, carried the new refresh select, ``refresh_trader[9:8]`` into a 4:1
choice of the four banks' low halves, across the whole north macro row.

We tried a post-route stage that sized the drivers up on the routed database and routed their
nets again. Sizing took ``is_limit_bank[0]`` to SDFHx2 and cleared its net, but the BUFx10 was
bound by its wire and read 315.9 ps at FF even as BUFx16f. The stage's incremental detailed
route then reported 415,601 violations at 30% of its first pass on a database in which only 7
nets were to be routed again, with or without a buffer added, and was stopped. It was not kept.

The causes were mended instead:

- the refresh's bank is decoded into four select flops a cycle ahead, as the message path's
  is, and the entry is an AND-OR of whole bank words, so no select net crosses the macro row.
  The part-select of a packed array in the first form had also stopped the four-state reset
  simulation in Icarus (found by the first clean-checkout attempt at db9dbd7);
- on rg17-01's global route, the estimate put the scan link at 314.6 ps and the bank select's
  worst load at 268.3 ps, against 347.2 and 323.1 ps routed, so routed wires load a long net
  10 to 20% more than the estimate. A trial repair to 80% of the limit on that database found
  69 violations, resized 22 cells and added 91 buffers on 56 nets (+0.1% area). 784bec8 runs
  that repair in the global route session after the stage's own hold repair, before the repair
  between clock groups.

Release 1.7 was built from 784bec8 (runs, release_1_7).
