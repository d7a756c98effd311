release-1.0: clean checkout of 9f64ab2
=======================================

Release 1.0 is commit 9f64ab2. A fresh clone of it, with an empty ``build/``, ran ``make
signoff`` on 8 threads: synthesis to GDS, the views and their abstract check, every check of
``signoff/risk_gate.toml``, the project's own scripts and the hand-off SDC check. It took
53 min 20 s and exited 0. ``signoff run signoff/risk_gate.toml --release`` then ran on that build
in 8 min 53 s.

Sign-off of the build, and again with the release bars::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts::

    SCAN SHIFT PASS
    RESET SIM PASS
    NO 256x128 PASS: searched build/flow, build/platform/asap7
    standard cells                       24110                21600 to 26400     PASS
    clk skew                             48.7 ps              <= 50.0 ps         PASS
    clk insertion delay                  308.7 ps             <= 350.0 ps        PASS
    TARGETS PASS
    ABSTRACT CHECK PASS slow
    ABSTRACT CHECK PASS fast
    HANDOFF CHECK PASS func SS
    HANDOFF CHECK PASS func FF
    HANDOFF CHECK PASS shift SS
    HANDOFF CHECK PASS shift FF

The clock tree, global route, final summary, clock report and final netlist of the clean build
are identical to those of full-03, and every sign-off figure is the same to the last digit, so
the figures of full-03 stand for the release. CI (``.ci/run``) ran green on a clean clone of
9f64ab2 with an empty HOME in 6 min 53 s.

What the release does not cover:

- The DRC deck ran on 68 of the die's 340 windows, at the release too, with 24,027 markers in
  the 15 rules that stock blocks break as well. The fakeram macros are black boxes taken as
  their LEF pins, in DRC and LVS alike.
- The macro timing and power rest on typical-only fakeram views and are estimates.
- The Murphi models (``make model``) were not run for this release.
- ``make check-own-bad`` was not run on the release build. Each bad input was seen to fail on
  full-03's database, which is identical.
