rel-1.7: the clean-checkout build of release 1.7
================================================

Run rel-1.7 is one ``make signoff`` on 8 threads from a clean clone of commit 784bec8, with an
empty ``build/`` and an empty HOME: synthesis to GDS, views with the abstract check, sign-off at 7
threads in the background beside the project's own scripts and ``make macro-paths``, then the
hand-off check. It took 61 min 22 s (detailed routing about 33 min) and exited 2 on one sign-off
check::

    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 3221.4, recorded as 3146.3 (within 62.9)
            fail setup_slack_ns: 0.043115, recorded as 0.010182 (within 0.0235)
            fail synth_cells: 21905, recorded as 21346 (within 427)
            fail timed_endpoints: 16448, recorded as 16071 (within 321)
    SIGNOFF FAIL risk_gate (not signed off): 29 passed; failed: record; not applicable: frozen,
    antenna, levels, faults

``runs/signoff.csv`` still held rel-1.6's figures. Every other check passed, and so did every own
script and hand-off check::

    SCAN SHIFT PASS
    RESET SIM PASS                  (three reset cases)
    NO 256x128 PASS: searched build/flow, build/platform/asap7
    utilization as planned               0.5229               0.52 +- 0.005      PASS
    standard cells                       23885                21600 to 26400     PASS
    SLVT share of cells                  11.8 % (2809)        <= 35.0 %          PASS
    clk skew                             37.5 ps              <= 50.0 ps         PASS
    clk insertion delay                  289.8 ps             <= 350.0 ps        PASS
    rp_clk skew                          14.6 ps              <= 50.0 ps         PASS
    rp_clk insertion delay               166.9 ps             <= 350.0 ps        PASS
    TARGETS PASS
    ABSTRACT CHECK PASS slow
    ABSTRACT CHECK PASS fast
    HANDOFF CHECK PASS func SS
    HANDOFF CHECK PASS func FF
    HANDOFF CHECK PASS shift SS
    HANDOFF CHECK PASS shift FF

``signoff run signoff/risk_gate.toml --record`` on the same build (``--out
build/signoff/record``, 8 threads) wrote rel-1.7's figures to ``runs/signoff.csv``, committed in
806cdb2. The clone was then brought to 82f1797, which adds that file, the bench cases
``forward_limits`` and ``session_age_clear`` and the documents, and changes no input of the
flow, and ``make signoff`` ran again in 11 min 44 s. Every stage of the flow and the views were up to
date, and the abstract check, sign-off, the own scripts and the hand-off check ran again::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (three reset cases), NO 256x128 PASS, TARGETS PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

``signoff run signoff/risk_gate.toml --release`` on that build at 82f1797 (8 threads) then
gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

in 9 min 42 s, 30 checks passed and none open. Release 1.7 is commit 82f1797.

Hold
----

Hold reads +11.8 ps at SS, +7.9 ps at TT and +3.2 ps at FF, each on the port path from ``rp_we``
to ``u_regport.cross_write``, which has no hold buffer. At global route the same path read +13.0
ps at FF, under the 16 ps to which the flow repairs every port path, and routing took 9.8 ps off
it through the clock arrivals of its capture register and of the register port's reference
register. The path meets hold, but under the margin of about 6 ps that the flow keeps for the
chip top. A variant of 784bec8 that gave the slew margin to the global route stage's own repair,
ahead of its hold repair, reached global route with the same hold (+12.0 ps at FF) and 23,888
cells, and was stopped in detailed routing. It did not land.

=========================================  ====================  ====================
figure                                     rel-1.6               rel-1.7
=========================================  ====================  ====================
cells after synthesis                      21,346                21,905
cells, routed                              23,566                23,885
cell area                                  3,146.3 um2           3,221.4 um2
utilization as the plan counts it          0.5199                0.5229
setup WNS at SS, ``func``                  +10.2 ps              +43.1 ps
hold WNS at SS / TT / FF                   +30.7 / +17.9 /       +11.8 / +7.9 /
                                           +7.3 ps               +3.2 ps
trader counter read at SS (estimate)       +10.2 ps              +60.3 ps
worst pin slew against 320 ps              under the limit       under the limit
clock pin slew at TT, worst                47.4 ps               49.5 ps
``clk`` skew at SS, targets script         27.0 ps               37.5 ps
``clk`` insertion delay at SS              293.4 ps              289.8 ps
hand-off SDC against sign-off, worst       0.04 ps at SS,        1.56 ps at SS,
                                           1.35 ps at FF         0.29 ps at FF
abstract against flat, worst               4.07 ps (slow,        3.54 ps (fast,
                                           ``rp_*``)             ``rp_*``)
workload power, static drop                86.61 mW, 1.89%       86.69 mW, 1.90%
coverage, lines and branches               100%, 100%            100%, 100%
mutants caught                             30 of 30, 20 of 20    30 of 30, 20 of 20
slots lost by a saturated link             one per C mod 65,536  none
                                           mark with a waiting
                                           refresh
=========================================  ====================  ====================

Not checked in this run: ``make hold-classes``, ``make clock-arrivals``, ``make
ir-macro-power``, ``make latency-figure`` and ``make model``.
