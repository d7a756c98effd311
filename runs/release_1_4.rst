rel-1.4: clean checkout of 51b0d0a
==================================

Release 1.4 is commit 51b0d0a. A fresh clone of it, with an empty ``build/``, an empty HOME and 8
threads, ran ``make signoff`` in 157 min 16 s and exited 0. It rebuilt release 1.1 from
synthesis to GDS in 46 min, ran the ECO stage of release 1.2 on that routed database (25 min),
the spare stage of release 1.3 on the ECO's routed database (14 min) and the cancel stage of
release 1.4 on the spare database (12 min), built the views of all four databases with their
abstract checks, and signed off the four configurations with the project's own scripts and
hand-off checks on each. Two sign-off runs at a time ran in the background at 7 threads: release
1.1's and 1.2's while the own scripts and the spare and cancel stages ran (they ended 97 and 107
min in), release 1.3's and 1.4's while the hand-off checks and the own scripts of releases 1.3
and 1.4 ran (144 and 154 min). The issue asked for about 3 hours; the three configurations of
release 1.3 took 153 min in series, so the fourth configuration cost 4 minutes::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (each order of the resets), NO 256x128 PASS, TARGETS PASS
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS, NO 256x128 PASS, TARGETS PASS, FLOORPLAN CHECK PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

    spares: 111 nets routed on purpose, 32 more start nets changed, 8 of them named by the nearest violation, 0 by none
    SIGNOFF PASS risk_gate_spares: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS, NO 256x128 PASS, TARGETS PASS, FLOORPLAN CHECK PASS
    SPARE REPORT PASS; spare-report rejects the four faults as expected
    check_floorplan sets aside tied spare flops only, as expected
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

    cancel: splice reserved_join/B on reserved_held, from u_ingress.in_reserved$_DFF_P_ QN through reserved_inverter
    cancel: inverted kind bit 0 is _01759_, QN of u_ingress.in_data\[0\]$_DFF_P_, 2 loads
    cancel: spare_i09_nand2_1 (NAND2x1_ASAP7_75t_R) at 13.39 81.00, spare_i09_inv_1 (INVx1_ASAP7_75t_R) at 13.39 80.73
    cancel: fix path setup 718.0 ps at SS, hold 99.6 ps at FF (placement estimate)
    cancel: pass 0 (incremental, offset 0) 8 violations
    cancel: pass 1 (incremental, offset -2) 0 violations
    cancel: pass 2 (incremental, offset -5) 0 violations
    cancel: 6 nets routed on purpose, 0 more start nets changed, 0 of them named by the nearest violation, 0 by none
    cancel: 6 nets changed, masks changed M1 V1 M2 V2 M3 V3 M4
    cancel: no net changes a layer from V4 up
    cancel: dont_touch set again on 481 spare and tie cells
    cancel: 236097 fill and decap cells, 236097 in the start
    PASS  frozen       17 of 17 items passed
    PASS  goals        13 of 13 items passed   (cells added, removed, moved, resized 0 0 0 0; nets
                                                rerouted 6 of at most 26; setup +39.3 ps; hold
                                                +9.4 ps; clk skew 39.4 ps; IR drop 1.89%)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS risk_gate_cancel: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS (chains 386 386 385 386 385 386 385 386 94), RESET SIM PASS, TARGETS PASS
    NO 256x128 PASS: searched build/flow, build/platform/asap7, build/eco/reserved_field/flow,
        build/eco/spare_cells/flow, build/eco/cancel_reserved/flow
    FLOORPLAN CHECK PASS (37 spare flops set aside)
    SPARE REPORT PASS (used spares 2, free spares 405, 37 of 37 islands complete, largest
        distance 24.60 um from hold6475)
    spare-report rejects the four faults as expected
    spare-report rejects the unlisted spare as expected
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

The cancel stage printed the same lines as cancel-01 (runs, cancel_01_fix), and its netlist and
DEF are byte for byte those of cancel-01's working build; the extracted SPEF differs only in its
date line. Its sign-off figures equal cancel-02's: setup +39.3 ps at SS, hold +25.3 / +17.5 /
+9.4 ps at SS / TT / FF in both modes, ``clk`` skew 39.4 ps in sign-off (43.5 ps in the targets
script), 86.467 mW, 1.89% drop, and the record check of the cancel configuration passed against
cancel-02's rows. The fix path's routed slack of cancel-03 (+749.0 ps setup at SS, +80.5 ps hold
at FF) and the latency run latency-1.4 (seven cycles on the patched RTL and the cancel netlist)
therefore hold for this build too. The abstract LEF of release 1.4 is byte for byte release
1.3's. Releases 1.1, 1.2 and 1.3 gave their own figures unchanged in the same run (record checks
passed against their recorded rows).

On that build, ``signoff run ... --release`` of the four configurations then gave::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults         (23 min 9 s)
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults             (23 min 53 s)
    SIGNOFF PASS risk_gate_spares: 31 passed; not applicable: antenna, levels, faults          (24 min 9 s)
    SIGNOFF PASS risk_gate_cancel: 31 passed; not applicable: antenna, levels, faults          (24 min 58 s)

Each ran with 3 threads and its own output folder, all four side by side once ``make signoff``
had ended; each report says release true, verdict PASS, no check left unrun.

Releases 1.0 (9f64ab2), 1.1 (d801284), 1.2 (4c2247e) and 1.3 (851cfc1) stay buildable from
their own commits, and ``make`` on this commit still builds the databases of releases 1.1, 1.2
and 1.3 from the released RTL, constraints and flow, the ECO's patches and the spare stage.

What the release does not cover
-------------------------------

- The DRC deck runs on 68 of the die's 340 windows, as in every earlier run.
- The macro timing and power rest on typical-only fakeram views and are estimates.
- The Murphi models were not run for this release.
- ``make cancel-fix-timing``, ``make cancel-latency-figure`` and ``make cancel-line-mutants``
  (with its bad case) are targets of later commits and ran on the working build (cancel-03),
  whose cancel database and patched sources are this build's, not on this build.
- The own scripts' bad cases of release 1.1 ran on this build after ``make signoff``, as they did
  on the working build in cancel-03, and each bad input failed as it should: ``make
  check-own-bad`` (the cut scan chain, the lost reset, the SLVT-heavy and cell-heavy netlists,
  the stray 256x128 macro), ``make check-handoff-bad`` (the damaged hand-off SDC) and ``make
  check-abstract-bad`` (the abstract with a shifted arc). ``make spare-report-bad``,
  ``make spare-check-floorplan-bad`` and the cancel configuration's two spare-report bad cases
  ran inside ``make signoff``.
