rel-1.5: the clean-checkout build of release 1.5
================================================

Run rel-1.5 is one ``make signoff`` on 8 threads from a clean clone of commit 1ab8baf, with an
empty ``build/`` and an empty HOME, synthesis to GDS, views, sign-off, own scripts and the
hand-off check. It took 97 minutes of wall time in three parts, and it is not a release:

- after 2,341 s a stray kill, meant for a working build's make, stopped this make during
  detailed routing. The router's own process ran on, met 0 violations and wrote
  ``5_2_route.odb``. The rest of that make rule, fill and the routed copy
  (``do-5_3_fillcell do-5_route do-5_route.sdc``), was run by hand with the same command, and
  ``make signoff`` was started again and went on from the final stage;
- after 475 s more it stopped at the fast abstract check, which read ``scan_out[3]`` 5.28 ps
  apart from flat timing against 5 ps. Commit f732597 lists that difference in
  ``signoff/pending`` and lets the check report a listed miss. The clone was brought to
  f732597, which changes no build input, and ``make signoff`` ran the rest in 913 s.

Sign-off::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.639 ps (at most 60), u_arbiter.firm_we_low[0]$_SDFF_PN0_/CLK; 1 of 5264 pins over
            fail slew/shift/TT: 60.639 ps (at most 60), u_arbiter.firm_we_low[0]$_SDFF_PN0_/CLK; 1 of 5264 pins over
    PASS  goals        4 of 4 items passed
    FAIL  record       13 of 17 items passed
            fail cell_area_um2: 4805.8, recorded as 3047.9 (within 61), and three more
    SIGNOFF FAIL risk_gate (not signed off): 28 passed; failed: clocks, record

``signoff run signoff/risk_gate.toml --record`` on the same build, at commit 45e0e4d with the
clock pin listed, renewed ``runs/signoff.csv`` for ``risk_gate`` and gave::

    OPEN  clocks       14 of 16 items passed
    SIGNOFF OPEN risk_gate (not signed off): 28 passed; open: clocks; not applicable: frozen,
    antenna, levels, faults, record

Own scripts and hand-off checks::

    SCAN SHIFT PASS                 (nine chains)
    RESET SIM PASS                  (three reset cases)
    NO 256x128 PASS: searched build/flow, build/platform/asap7
    utilization as planned               0.5652               0.52 +- 0.005      MISS (listed)
    standard cells                       33532                29700 to 36300     PASS
    SLVT share of cells                  9.0 % (3016)         <= 35.0 %          PASS
    clk skew                             63.9 ps              <= 50.0 ps         FAIL
    clk insertion delay                  315.6 ps             <= 350.0 ps        PASS
    ABSTRACT CHECK PASS slow
    ABSTRACT CHECK OPEN fast: 1 listed in signoff/pending
    FAIL: gw_ready max slack 23.73 ps, sign-off 26.17 ps   (hand-off func SS, all 249 clk ports 2.43 to 2.45 ps off)

The skew and the hand-off difference were then listed in ``signoff/pending`` (45e0e4d), and
``make check-targets`` on the same build at that commit ended ``TARGETS OPEN: 2 listed in
signoff/pending`` (utilization and ``clk`` skew). The
clock pin's slew, the skew and the hand-off difference all sit on the ungated clock tree, which
the next layout is to mend.

=========================================  ====================  ====================
figure                                     rg15-02               rel-1.5
=========================================  ====================  ====================
cells, routed                              32,828                33,532
cell area                                  4,759.7 um2           4,805.8 um2
setup WNS at SS                            +5.1 ps               +13.4 ps
hold WNS at SS / TT / FF                   +32.0 / +16.5 / +7.1  +27.7 / +18.0 / +10.2
``clk`` skew at SS, sign-off               54.6 ps               60.1 ps
clock pin slew at TT, worst                58.0 ps               60.6 ps
pins over the data slew limit at SS        19                    0
hold buffers                               1,376                 1,473
workload power, static drop                86.85 mW, 1.90%       86.87 mW, 1.90%
=========================================  ====================  ====================

Memory paths of rel-1.5 (``make macro-paths``, estimates on typical-only views)::

    func   slow  setup trader_counters   +30.4 ps  u_trader0_lo.u_macro/rd_out[36] -> u_trader_lane.forward_restart
    func   slow  setup firm_positions    +21.9 ps  u_firm3_lo.u_macro/rd_out[44] -> u_arbiter.g_bank[3].entry[50]
    func   slow  setup trader_limits    +567.8 ps
    func   slow  setup session          +247.0 ps
    func   fast  hold  trader_counters   +21.1 ps  -> u_trader3_lo.u_macro/wd_in[55]
    func   fast  hold  firm_positions    +18.8 ps  -> u_firm2_lo.u_macro/wd_in[39]
    func   fast  hold  trader_limits     +95.0 ps
    func   fast  hold  session           +15.7 ps  -> u_session_ram.u_macro/wd_in[1]

Shift gives the same hold figures and over 8.8 ns of setup slack. No ``--release`` was run, and
``make check-own-bad`` was not run on this build.
