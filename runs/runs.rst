Runs
====

One row per flow run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the macros (1.60 late and 0.66 early from release 1.5 on) and 35 ps
setup uncertainty, ideal clocks and estimated parasitics until the clock tree exists. Hold is not
timed before the tree.

=========  ========  ==============  =======  ========  =====  ===========  ====  ============  ===========================================
run        commit    stage reached   WNS ps   TNS ps    hold   overflow     DRC   cell area     result
=========  ========  ==============  =======  ========  =====  ===========  ====  ============  ===========================================
place-01   (none)    power grid      n/a      n/a       n/a    n/a          n/a   n/a           stopped after 25 min in pdngen, see record
place-02   (none)    global place    n/a      n/a       n/a    n/a          n/a   2,867 um2     GPL-0305 divergence at density 0.38 and up
place-03   (none)    detailed place  -3,143   -257,496  n/a    n/a          n/a   2,853 um2     written SDC copies lost cell exceptions
place-04   8e45fc3   detailed place  -24.2    -24.2     n/a    1.31% est.   n/a   2,822 um2     trial netlist placed, WNS within -59 ps
full-01    99346d2   GDS, sign-off   +35.1    0         +1.5   0            311   3,113 um2     routed clean; scan_en unbuffered, VSS drop
                                                                                                2.74%, M7 pad width; see record
ir-01      99346d2   IR trials       n/a      n/a       n/a    n/a          n/a   n/a           mesh and bump trials on full-01's layout
full-02    ca9b267   GDS, sign-off   +29.9    0         -8.4   0            0     3,111 um2     one hold miss at FF in sign-off, IR met
eco-01     a647506   GDS, sign-off   +34.8    0         +1.0   0            0     3,111 um2     SIGNOFF PASS; hold ECO at global route
full-03    34ffcab   GDS, sign-off   +32.7    0         +4.0   0            0     3,145 um2     SIGNOFF PASS; clk skew 48.7 ps, flow and
                                                                                                sign-off hold within 0.6 ps
clock-02   34ffcab   clock tree      +19.0    0         n/a    n/a          n/a   3,143 um2     two balance trials, skew 42.2 and 41.9 ps
                                                                                                at CTS against 36.7, not taken
rel-1.0    9f64ab2   GDS, sign-off   +32.7    0         +4.0   0            0     3,145 um2     clean checkout, make signoff and
                                                                                                --release: SIGNOFF PASS, own scripts pass
scan-01    de317fa   routed, final   +35.9    0         +6.6   0            n/a   3,026 um2     chains by clock group, 12 ps margin: 953
           report                                                                               hold buffers, clk skew 40.9 ps; flow figures
hold-01    (none)    global route    n/a      n/a       n/a    0            n/a   see record    margins 16 on all, 14, 16 and 18 between
                                                                                                groups: 1,683, 1,081, 1,247, 1,429 buffers
hold-02    (none)    routed, slack   +35.9    0         +0.5   0            n/a   3,047 um2     16 ps between groups: 1,247 buffers, scan
                     sign-off                                                                   port path lost 18.2 ps; see record
hold-03    (none)    routed, final   +26.4    0         +2.9   0            n/a   3,036 um2     14 ps between groups: 1,081 buffers, port
                     report                                                                     inputs +4.1 ps at FF; flow figures
full-04    da6512d   GDS, sign-off   +33.1    0         +10.4  0            0     3,048 um2     clean checkout: all passed but the record
                                                                                                check (full-03's figures); 1,259 buffers
rel-1.1    d801284   GDS, sign-off   +33.1    0         +10.4  0            0     3,048 um2     clean checkout, make signoff and
                                                                                                --release: SIGNOFF PASS, own scripts pass
clock-03   35fee49   report only     n/a      n/a       n/a    n/a          n/a   n/a           clk skew at FF by latest arrivals on the
                                                                                                releases' builds: 35.1 (1.0), 29.9 ps (1.1)
eco-02     4743a7e   ECO, sign-off   +32.9    0         +10.0  0            0     3,049 um2     reserved bits ECO on release 1.1's
                                                                                                database: 11 cells, 199 nets rerouted
rel-1.2    4c2247e   GDS, ECO,       +32.9    0         +10.0  0            0     3,049 um2     clean checkout, make signoff and --release
                     sign-off                                                                   of both configurations: SIGNOFF PASS
spares-01  56652c5   spare stage,    +34.1    0         +9.1   0            n/a   3,099 um2     37 islands, 17 nets released; sign-off
                     sign-off                                                                   lvs: 32 shorts under spare flops
spares-02  f29d101   spare stage,    +34.4    0         +8.7   0            19    3,099 um2     flop sites clear of M2, 20 nets released;
                     sign-off                                                                   routing and drc fail on 35 spacings
spares-03  859690f   spare stage     n/a      n/a       n/a    n/a          n/a   n/a           die check releases cascaded: 65 nets after
                                                                                                round 3, stopped
spares-04  1d5da6a   spare stage     n/a      n/a       n/a    n/a          n/a   n/a           blockages a track wide cut pin access,
                                                                                                round 3 stopped on 8 shorts
spares-05  8c7ec5e   spare stage     n/a      n/a       n/a    n/a          n/a   n/a           marker-sized blockages still on the
                                                                                                routed nets' way: 8 shorts, stopped
spares-06  13b30d7   spare stage,    +39.3    0         +9.4   0            0     3,099 um2     start wires held by incremental passes,
                     sign-off                                                                   DRC passes: 32 start nets changed;
                                                                                                SIGNOFF PASS, recorded in 851cfc1
rel-1.3    851cfc1   GDS, ECO,       +39.3    0         +9.4   0            0     3,099 um2     clean checkout, make signoff and --release
                     spares,                                                                    of three configurations: SIGNOFF PASS
                     sign-off
cancel-01  bb77ad4   cancel stage,   +39.3    0         +9.4   0            0     3,099 um2     release 1.4 fix from two spares of i09: 6
                     own scripts                                                                nets, masks M1 to M4; design failed on 13 runs
cancel-02  bb77ad4   sign-off        +39.3    0         +9.4   0            0     3,099 um2     12-run bench: SIGNOFF PASS, 30 checks,
                                                                                                figures recorded
cancel-03  d8d403b   fix timing,     +39.3    0         +9.4   0            0     3,099 um2     fix path routed: +749.0 ps setup SS,
                     latency,                                                                   +80.5 ps hold FF; latency 7 cycles on
                     line mutants                                                               patched RTL and cancel netlist; 9 of 9
                                                                                                line mutants caught; bad cases fail
rel-1.4    51b0d0a   GDS, ECO,       +39.3    0         +9.4   0            0     3,099 um2     clean checkout, make signoff (157 min) and
                     spares,                                                                    --release of four configurations:
                     cancel,                                                                    SIGNOFF PASS
                     sign-off
rg15-01    (none)    GDS, sign-off   +45.6    0         +6.9   0            0     4,531 um2     release 1.5 from synthesis: die grew to
                                                                                                202.176 x 168.480 um; clk skew 64.0 ps,
                                                                                                clock pin slew 63.2 ps at TT
gp-01      (none)    global place    n/a      n/a       n/a    n/a          n/a   n/a           frozen outline: timing-driven placement
                                                                                                diverged at 0.37 to 0.60, converged without
rg15-02    (none)    GDS, sign-off   +5.1     0         +7.1   0            0     4,760 um2     frozen outline: all but electrical (19 slew
                                                                                                pins) and record passed; clk skew 54.6 ps
cts-03     (none)    clock tree      n/a      n/a       n/a    n/a          n/a   n/a           leaves of the ungated tree balanced: 50.7
                                                                                                and 71.8 ps at the tree, not taken
rel-1.5    1ab8baf,  GDS, sign-off   +13.4    0         +10.2  0            0     4,806 um2     clean checkout, interrupted once: all but
           f732597                                                                              clocks (one pin 60.64 ps at TT) and record;
                                                                                                clk skew 63.9, hand-off 2.44 ps off
rg16-01    (none)    global route    +10.6    0         +12.1  0            n/a   3,135 um2     window refresh, 0.5204; release 1.4's
                                                                                                settings: clk skew 29.0 ps at the tree
rg16-02    (none)    global route    +13.5    0         +12.0  0            n/a   3,127 um2     release 1.5's tree settings: 41.1 ps skew,
                                                                                                56.7 ps slew at the tree; not taken
rg16-03    65e6c44   GDS, sign-off   +25.4    0         +10.7  0            0     3,153 um2     clean checkout: abstract 5.03 ps at rp_ack
                                                                                                (port net 110 um); sign-off by hand: all
                                                                                                but record; hand-off within 0.72 ps
rg16-04    (none)    global route    n/a      n/a       n/a    0            n/a   n/a           tree trials: sink clusters of 25 um, leaf
                                                                                                splits at 40 um
rg16-05    821d01b   global route    +10.5    0         +12.1  0            n/a   n/a           clean checkout, port buffers moved, 14
                                                                                                splits: skew 44.0 ps at global route
rg16-06    (none)    global route    +12.5    0         +12.0  0            n/a   3,146 um2     leaf splits at 60 um: skew 30.0 ps at
                                                                                                global route
rel-1.6    43c9ead,  GDS, sign-off   +10.2    0         +7.3   0            0     3,146 um2     clean checkout (90 min): all but record;
           e052e96                                                                              --record, then make signoff and --release:
                                                                                                SIGNOFF PASS, own scripts pass
rg17-01    bcd33f3,  GDS, sign-off   +26.5    0         +8.7   0            0     3,251 um2     refresh beside the slots: fast abstract
           db9dbd7                                                                              5.14 ps off at cx_ready (SDF order, mended);
                                                                                                electrical: two nets over the slew limit
rg17-02    (none)    global route    +35.9    0         +12.0  0            n/a   3,222 um2     slew margin in the stage's own repair: same
                                                                                                hold as 784bec8, stopped in detailed route
rel-1.7    784bec8,  GDS, sign-off   +43.1    0         +3.2   0            0     3,221 um2     clean checkout (61 min): all but record;
           82f1797                                                                              --record, then make signoff and --release:
                                                                                                SIGNOFF PASS, own scripts pass
rg18-01    (none)    global route    +16.9    0         +12.1  0            n/a   3,225 um2     e8e5a7b's RTL on release 1.7's flow: ports
                                                                                                15.3 ps at FF; the new port repair in a
                                                                                                session took them to 20.1 ps
rel-1.8    a1fd355,  GDS, sign-off   +23.1    0         +9.7   0            0     3,229 um2     clean checkout (70 min): all but the bench
           3993a89                                                                              of release 1.7; --record, then make signoff
                                                                                                and --release: SIGNOFF PASS, own scripts pass
=========  ========  ==============  =======  ========  =====  ===========  ====  ============  ===========================================

Records: ``place_01_grid_stall.rst``, ``place_02_density.rst``, ``place_03_sdc_copies.rst``,
``place_04_trial.rst``, ``full_01_first_pass.rst``, ``ir_01_mesh.rst``,
``full_02_second_pass.rst``, ``eco_01_hold.rst``, ``full_03_closure.rst``,
``clock_02_balance_trials.rst``, ``release_1_0.rst``, ``scan_01_groups.rst``,
``hold_01_margins.rst``, ``release_1_1.rst``, ``eco_02_reserved_field.rst``, ``release_1_2.rst``,
``spares_01_islands.rst`` (spares-01 to spares-06), ``release_1_3.rst``,
``cancel_01_fix.rst`` (cancel-01 to cancel-03), ``release_1_4.rst``,
``rg15_01_new_layout.rst`` (rg15-01, gp-01, rg15-02, cts-03), ``release_1_5.rst``,
``rg16_01_refresh_layout.rst`` (rg16-01 to rg16-06), ``release_1_6.rst``,
``rg17_01_refresh_beside.rst`` (rg17-01), ``release_1_7.rst`` (rel-1.7, rg17-02),
``release_1_8.rst`` (rg18-01, rel-1.8).
From full-01 on, WNS is sign-off's setup slack at SS and hold its worst hold slack over every
corner and mode, on the routed SPEF with propagated clocks. The DRC count is the sign-off deck's
count of rules that stock blocks do not break, over the windows it drew. rg16-01, rg16-02,
rg16-05, rg16-06, rg17-02 and rg18-01 give the flow's global route figures. The overflow figure of place-04 is the placer's routability estimate
(1.31% of its tiles), not a global route. scan-01 ran no sign-off: its WNS and hold are the
flow's final report. hold-02 ran sign-off's slack and clock checks alone, hold-03 no sign-off. spares-01's WNS and
hold are the flow's final report, since its sign-off report was overwritten by spares-02's.
