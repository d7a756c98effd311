rel-1.3: clean checkout of 851cfc1
==================================

Release 1.3 is commit 851cfc1. A fresh clone of it, with an empty ``build/``, an empty HOME and 8
threads, ran ``make signoff`` in 153 min 1 s and exited 0. It rebuilt release 1.1 from
synthesis to GDS in 43 min, ran the ECO stage of release 1.2 on that routed database (25 min),
ran the spare stage of release 1.3 on the ECO's routed database (14 min 45 s), built the views of
all three databases with their abstract checks, and signed off the three configurations with the
project's own scripts and hand-off checks on each. CI (``.ci/run``) on a clean clone of the same
commit ran green with an empty HOME in 9 min 50 s while the release run started::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (each order of the resets), NO 256x128 PASS, TARGETS PASS
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS, NO 256x128 PASS, TARGETS PASS, FLOORPLAN CHECK PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

    spares: 111 nets routed on purpose, 32 more start nets changed, 8 of them named by the nearest violation, 0 by none
    PASS  frozen       8 of 8 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS risk_gate_spares: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS (chains 386 386 385 386 385 386 385 386 94), RESET SIM PASS, TARGETS PASS
    NO 256x128 PASS: searched build/flow, build/platform/asap7, build/eco/reserved_field/flow, build/eco/spare_cells/flow
    FLOORPLAN CHECK PASS (37 spare flops set aside)
    SPARE REPORT PASS (largest distance 24.60 um, 407 spares, 74 ties)
    spare-report rejects the four faults as expected
    check_floorplan sets aside tied spare flops only, as expected
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

The spare stage printed the same lines as spares-06 (runs, spares_01_islands), pass by pass, and
its figures equal spares-06's: 481 cells added, none removed, resized or moved, 143 nets rerouted
(74 new, 37 clk leaves, 32 start nets that a violation named), setup +39.3 ps at SS, hold +25.3 /
+17.5 / +9.4 ps at SS / TT / FF in both modes, ``clk`` skew 39.4 ps in sign-off (43.5 ps in the targets script, which counts the spare flops),
86.47 mW and 1.89% drop. The spares and ties add 0.18 uW of leakage at TT (2.74669 against
release 1.2's 2.74651 mW in the same run). The abstract LEF of release 1.3 has the same 355 pins
and the same obstructions as release 1.2's, shape for shape; only the order of the two supply
pins in the file differs. Releases 1.1 and 1.2 gave their own figures unchanged in the same run (record checks
passed against full-04's and eco-02's rows).

On that build, ``signoff run ... --release`` of the three configurations then gave::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS risk_gate_spares: 31 passed; not applicable: antenna, levels, faults

The first two ran while ``make signoff`` was still signing off the later configurations, each
with 6 cores and its own output folder; the databases they read were complete by then.

Releases 1.0 (9f64ab2), 1.1 (d801284) and 1.2 (4c2247e) stay buildable from their own commits,
and ``make`` on this commit still builds the databases of releases 1.1 and 1.2 from the released
RTL, constraints and flow and the ECO's patches.

What the release does not cover
-------------------------------

- The DRC deck runs on 68 of the die's 340 windows, as in every earlier run.
- The macro timing and power rest on typical-only fakeram views and are estimates.
- The Murphi models and ``make latency-figure`` were not run for this release.
- ``make check-own-bad``, ``make check-handoff-bad`` and ``make check-abstract-bad`` were not run
  on this build; their scripts are release 1.1's, which each of them saw fail on full-04's build.
  ``make spare-report-bad`` and ``make spare-check-floorplan-bad`` ran in the release run and
  failed on their bad inputs as they should.
