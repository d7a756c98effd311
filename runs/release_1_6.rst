rel-1.6: the clean-checkout build of release 1.6
================================================

Run rel-1.6 is one ``make signoff`` on 8 threads from a clean clone of commit 43c9ead, with an
empty ``build/`` and an empty HOME: synthesis to GDS, views with the abstract check, sign-off at 7
threads in the background beside the project's own scripts and ``make macro-paths``, then the
hand-off check. It took 89 min 40 s (detailed routing 2,947 s, with a local CI run of a later commit beside
the flow for its first 14 minutes) and exited 2 on one sign-off check::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 3146.3, recorded as 4805.8 (within 96.1)
            fail synth_cells: 21346, recorded as 29297 (within 586)
            fail timed_endpoints: 16071, recorded as 24209 (within 484)
            fail wire_length_um: 3.1399e+05, recorded as 4.0138e+05 (within 8.03e+03)
    SIGNOFF FAIL risk_gate (not signed off): 29 passed; failed: record; not applicable: frozen,
    antenna, levels, faults

``runs/signoff.csv`` still held rel-1.5's figures. Every other check passed, and so did every own
script and hand-off check::

    SCAN SHIFT PASS
    RESET SIM PASS                  (three reset cases)
    NO 256x128 PASS: searched build/flow, build/platform/asap7
    utilization as planned               0.5199               0.52 +- 0.005      PASS
    standard cells                       23566                21600 to 26400     PASS
    SLVT share of cells                  6.2 % (1459)         <= 35.0 %          PASS
    clk skew                             27.0 ps              <= 50.0 ps         PASS
    clk insertion delay                  293.4 ps             <= 350.0 ps        PASS
    rp_clk skew                          20.3 ps              <= 50.0 ps         PASS
    rp_clk insertion delay               165.5 ps             <= 350.0 ps        PASS
    TARGETS PASS
    ABSTRACT CHECK PASS slow
    ABSTRACT CHECK PASS fast
    HANDOFF CHECK PASS func SS
    HANDOFF CHECK PASS func FF
    HANDOFF CHECK PASS shift SS
    HANDOFF CHECK PASS shift FF

``signoff run signoff/risk_gate.toml --record`` on the same build (``--out
build/signoff/record``, 7 threads) wrote rel-1.6's 15 figures to ``runs/signoff.csv``, committed
in 1f916f5. The clone was then brought to e052e96, which adds that file and the documents and
changes no build input, and ``make signoff`` ran again in 16 min 13 s. Every stage of the flow and
the views were up to date, and the abstract check, sign-off, the own scripts and the hand-off
check ran again::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (three reset cases), NO 256x128 PASS, TARGETS PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

``signoff run signoff/risk_gate.toml --release`` on that build at e052e96 (8 threads) then gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

in 11 min 9 s, 30 checks passed and none open. Release 1.6 is commit e052e96.

=========================================  ====================  ====================
figure                                     rel-1.5               rel-1.6
=========================================  ====================  ====================
cells after synthesis                      29,297                21,346
cells, routed                              33,532                23,566
cell area                                  4,805.8 um2           3,146.3 um2
utilization as the plan counts it          0.5652                0.5199
setup WNS at SS, ``func``                  +13.4 ps              +10.2 ps
hold WNS at SS / TT / FF                   +27.7 / +18.0 /       +30.7 / +17.9 /
                                           +10.2 ps              +7.3 ps
clock pin slew at TT, worst                60.64 ps              47.4 ps
``clk`` skew at SS, targets script         63.9 ps               27.0 ps
``clk`` insertion delay at SS              315.6 ps              293.4 ps
hand-off SDC against sign-off, worst       2.44 ps (func SS;     0.04 ps at SS,
                                           FF and shift not      1.35 ps at FF, both
                                           run)                  modes
abstract against flat, worst               5.28 ps (fast,        4.07 ps (slow,
                                           ``scan_out[3]``)      ``rp_*``)
workload power, static drop                86.87 mW, 1.90%       86.61 mW, 1.89%
coverage, lines and branches               99.5%, 99.6%          100%, 100%
mutants caught                             28 of 30, 20 of 20    30 of 30, 20 of 20
=========================================  ====================  ====================

Hold at FF, +7.3 ps, is the lowest of the releases and about the 6 ps that the flow's margins
keep for the chip top. ``make hold-classes`` and ``make clock-arrivals`` were not run on this
build.
