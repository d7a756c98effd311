rel-1.2: clean checkout of 4c2247e
==================================

Release 1.2 is commit 4c2247e. A fresh clone of it, with an empty ``build/`` and 8 threads, ran
``make signoff`` in 80 min 16 s and exited 0. It rebuilt release 1.1 from synthesis to GDS in
33 min 15 s, ran the ECO stage on that routed database in 18 min 1 s (19 min 50 s to the ECO's
GDS), built the views of both databases with their abstract checks, and signed off both
configurations with the project's own scripts and hand-off checks on each. CI (``.ci/run``) on
a clean clone of 4743a7e, whose sources, bench and ECO stage are those of 4c2247e, ran green with
an empty HOME in 7 min 13 s, while the release run started::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (each order of the resets), NO 256x128 PASS, TARGETS PASS
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

    PASS  frozen       5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults
    SCAN SHIFT PASS (chains 386 386 385 386 385 386 385 386 94), RESET SIM PASS, TARGETS PASS
    NO 256x128 PASS: searched build/flow, build/platform/asap7, build/eco/reserved_field/flow
    FLOORPLAN CHECK PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

The ECO figures equal eco-02's: 11 cells added, none removed, resized or moved, 199 nets
rerouted, setup +32.9 ps at SS, hold +25.3 / +18.2 / +10.0 ps at SS / TT / FF in both modes,
``clk`` skew 39.9 ps, 86.44 mW and 1.57% / 1.89% drop, and the ECO's final netlist is byte for
byte eco-02's. Release 1.1's sign-off in the same run gave its own figures unchanged (record
check passed against full-04's rows, 22,772 cells, ``clk`` skew 39.2 ps).

On that build, ``signoff run signoff/risk_gate.toml --release`` and ``signoff run
signoff/risk_gate_eco.toml --release`` then ran side by side and gave::

    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS risk_gate_eco: 31 passed; not applicable: antenna, levels, faults

Both releases before it stay buildable from their own commits: release 1.1 (d801284) and release
1.0 (9f64ab2) carry their own make files and configuration, and make on this commit still builds
release 1.1's database from the released RTL, constraints and flow.

A bad start is refused: the ECO stage run on the ECO's own database, whose reserved ports are
already read, stopped with ``eco: gw_data[28] is already read, so the start is not release
1.1``.

What the release does not cover
-------------------------------

- The DRC deck runs on 68 of the die's 340 windows, as in every earlier run.
- The macro timing and power rest on typical-only fakeram views and are estimates.
- The Murphi models and ``make latency-figure`` were not run for this release. The latency of
  the patched RTL is the bench's (7 cycles in the workload run of both configurations).
- ``make check-own-bad``, ``make check-handoff-bad`` and ``make check-abstract-bad`` were not run
  on the ECO build. Their scripts are release 1.1's, which each of them saw fail on full-04's
  build.
