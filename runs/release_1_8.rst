rel-1.8: the clean-checkout build of release 1.8
================================================

Release 1.7's window refresh was held by the slot before its own, needed the slot after its own
free to write and retried the same trader on a clash. A link with one bank in one slot of three
or of two therefore held every refresh, and a message of two or more slots, whose commit lands
after a refresh's read, had its counts written over by the refresh. The RTL of e8e5a7b issues a
refresh at any boundary edge whose slot leaves its bank free, writes at the first later such
edge, drops the write when a commit of the same trader lands in between, and never retries; an
accepted cancel moves an aged start itself (Interface of risk_gate, Checks, Trader limits).
Hold at FF was +3.24 ps from ``rp_we`` in release 1.7, since the global route stage's last
incremental routing came after its hold repair and left that path at +13.0 ps. From a1fd355 the
stage repairs the paths from the input ports again after that routing, to 20 ps, and stops when
a path from an input or to an output stays under 20 ps.

rg18-01: the port repair on a global route database
---------------------------------------------------

Before the clean build, the working build of e8e5a7b ran synthesis to global route on release
1.7's flow (9 min 30 s) and read the paths from the ports at FF in a session of their own,
routed again from the stage's database::

    u_regport.cross_write_data[24]$_DFF_P_/D   15.27 (MET)   from rp_wdata[24]
    u_regport.cross_write_data[18]$_DFF_P_/D   15.39 (MET)   from rp_wdata[18]
    u_ingress.alloc_valid$_SDFF_PN0_/D         16.10 (MET)   from gw_valid

The repair that a1fd355 adds, run in the same session on that database, gave::

    port paths: worst hold from the inputs 15.3 ps against 20 ps, round 1
    [INFO RSZ-0032] Inserted 60 hold buffers.
    port paths: worst hold from the inputs 19.7 ps against 20 ps, round 2
    [INFO RSZ-0032] Inserted 1 hold buffers.
    port paths: worst hold from the inputs 20.1 ps against 20 ps, round 3
    port paths: worst hold to the outputs 36.2 ps

Round 2 shows the incremental routing taking 0.3 ps off a path just repaired, which is why the
stage measures again after each round. A first form of the repair excluded the paths from and to
every register, and removing that exception took over 20 minutes, so the session was stopped; an
exception from every register is removed in under a second.

rel-1.8: make signoff from a clean checkout
-------------------------------------------

Run rel-1.8 is one ``make signoff`` on 8 threads from a clean clone of commit a1fd355, with an
empty ``build/``: synthesis to GDS, views with the abstract check, sign-off at 7 threads in the
background beside the project's own scripts and ``make macro-paths``, then the hand-off check. It
took 69 min 53 s (detailed routing 34 min 12 s). Global route repaired the port paths in one
round::

    port paths: worst hold from the inputs 16.0 ps against 20 ps, round 1
    [INFO RSZ-0032] Inserted 57 hold buffers.
    port paths: worst hold from the inputs 20.1 ps against 20 ps, round 2
    port paths: worst hold to the outputs 35.7 ps

The clone's bench was still release 1.7's, whose cases ``refresh_bank_load`` and
``refresh_retry`` expect the refreshes that the new rule no longer holds, so the four checks that
run the bench failed on that case and everything else passed::

    FAIL  bench        15 of 16 items passed
            fail run/test=limits: BENCH FAIL limits: window start of trader 15, refreshed after
            the bank load: read 0x203d returned 0x80000001, expected 0x80000003
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL risk_gate (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

    ABSTRACT CHECK PASS slow, fast
    SCAN SHIFT PASS, RESET SIM PASS (three reset cases), NO 256x128 PASS
    utilization as planned               0.5230               0.52 +- 0.005      PASS
    standard cells                       23967                21600 to 26400     PASS
    SLVT share of cells                  6.3 % (1498)         <= 35.0 %          PASS
    clk skew                             36.8 ps              <= 50.0 ps         PASS
    clk insertion delay                  300.6 ps             <= 350.0 ps        PASS
    rp_clk skew                          14.8 ps              <= 50.0 ps         PASS
    rp_clk insertion delay               172.2 ps             <= 350.0 ps        PASS
    TARGETS PASS
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

``signoff run signoff/risk_gate.toml --record`` on the same build, with the clone brought to
a932e65, which adds the bench of the new rule and changes no input of the flow (``--out
build/signoff/record``, 8 threads, 11 min 17 s), passed every check, the four that run the bench
included, and wrote rel-1.8's figures to ``runs/signoff.csv``, committed in 6860635::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (lines 626 of 626, branches 242 of 242)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (30 of 30 and 20 of 20 caught)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS risk_gate: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutant 101 of the control draw (``u_arbiter.reg_reserved`` stuck at 1) counts as caught because
the ``contention`` run hung. ``make bench-checkers`` passed at 2 and 3 firm checkers on the same
clone, and ``make bench-checkers-bad`` saw both fail on release 1.7's trader lane::

    N_CHECKERS 2: BENCH PASS
    N_CHECKERS 3: BENCH PASS
    N_CHECKERS 2: BENCH FAIL multi_slot_refresh: counts of trader 64 after a two-slot order met
    its refresh: read 0x2100 returned 0x00000000, expected 0x00010001
    bench-checkers rejects release 1.7's trader lane as expected

The clone was then brought to 3993a89, which adds the record and the documents, and
``make signoff`` ran again in 14 min 56 s. Every stage of the flow and the views were up to date, and
the abstract check, sign-off, the own scripts and the hand-off check ran again::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN SHIFT PASS, RESET SIM PASS (three reset cases), NO 256x128 PASS, TARGETS PASS
    ABSTRACT CHECK PASS slow, fast
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF

``signoff run signoff/risk_gate.toml --release`` on that build at 3993a89 (8 threads, ``--out
build/signoff/release``) then gave, in 11 min 28 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.8 is commit 3993a89.

Hold
----

Sign-off reads hold +29.6 ps at SS, +19.2 ps at TT and +9.7 ps at FF in both modes. The worst at
FF is a scan link inside one clock group (``u_csr.kill_bits[61]`` into ``kill_bits[124]``), which
the flow repairs to 12 ps, and the worst at TT another (``u_egress.g_verdict[3]``). By sign-off's
port slacks at FF, every port group keeps 19.96 ps or more (hand-off check, columns hand-off SDC,
sign-off and their difference)::

    func   FF     hold    gw_*      22.00      21.74       0.26   (127 ports)
    func   FF     hold    vd_*      25.72      25.46       0.26   (64 ports)
    func   FF     hold    cx_*      21.24      20.98       0.26   (43 ports)
    func   FF     hold    rp_*      19.80      20.00       0.20   (82 ports)
    func   FF     hold  scan_*      19.76      19.96       0.26   (18 ports)

The register port's worst hold went from +3.24 to +20.00 ps at FF, and the routed design kept the
20 ps of global route on these ports, against the 9.8 ps that ``rp_we`` lost in rel-1.7. The 1,031
hold buffers (911 from the tree's repair and 120 from global route's, 57 of them in the port
repair) are 4.3% of the routed cells.

=========================================  ====================  ====================
figure                                     rel-1.7               rel-1.8
=========================================  ====================  ====================
cells after synthesis                      21,905                21,934
cells, routed                              23,885                23,967
cell area                                  3,221.4 um2           3,228.9 um2
utilization as the plan counts it          0.5229                0.5230
setup WNS at SS, ``func``                  +43.1 ps              +23.1 ps
hold WNS at SS / TT / FF                   +11.8 / +7.9 /        +29.6 / +19.2 /
                                           +3.2 ps               +9.7 ps
worst port hold at FF, sign-off            +3.24 ps (``rp_*``)   +19.96 ps (``scan_*``)
trader counter read at SS (estimate)       +60.3 ps              +23.1 ps
firm position read at SS (estimate)        +55.5 ps              +30.7 ps
clock pin slew at TT, worst                49.5 ps               56.2 ps
SLVT share                                 11.8%                 6.3%
``clk`` skew at SS, targets script         37.5 ps               36.8 ps
``clk`` insertion delay at SS              289.8 ps              300.6 ps
hand-off SDC against sign-off, worst       1.56 ps at SS,        1.01 ps at SS,
                                           0.29 ps at FF         0.26 ps at FF
abstract against flat, worst               3.54 ps (fast,        3.65 ps (slow,
                                           ``rp_*``)             ``rp_*``)
workload power, static drop                86.69 mW, 1.90%       86.75 mW, 1.89%
=========================================  ====================  ====================

Setup at SS fell by 20 ps on the trader counter read, from ``u_trader3_lo`` into
``u_trader_lane.counter_address[28]``: the refresh's age test on the read word decides at the
same edge whether the refresh writes, and so the address select of each bank. The path had the
same form in release 1.7. The firm position read fell by as much with no change of its logic, so
the difference is placement's as much as the refresh's.

Hold classes and clock arrivals
-------------------------------

``make hold-classes`` and ``make clock-arrivals`` ran on the rel-1.8 build (4 threads), beside
the record run below. At FF in ``func``::

    class                endpoints on buffers buffers worst ps
    scan inside group         3266         98     101      9.7  u_csr.kill_bits[61] -> u_csr.kill_bits[124]/SI
    scan between groups         51         38      47     12.9  u_egress.g_verdict[0].order_id[24] -> u_egress.g_cancel[3].record[9]/SI
    scan port                    9          8      22     20.0  scan_in[8] -> u_regport.rp_rdata[2]/SI
    data from port             185        185     679     20.0  rp_wdata[23] -> u_regport.cross_write_data[23]/D
    data from register        3103        156     205     12.2  u_ingress.in_data[83] -> u_ingress.dc_leg_quantity[16]/D
    macro input               1388          0       0     18.9  u_ingress.session_write_data[11] -> u_session_ram.u_macro/wd_in[11]
    output port                148          0       0     33.7  u_egress.vd_data[27] -> vd_data[27]

Against the script's own global route estimate of the same database, the three paths from the ports
under 20 ps there gained 2.2 ps or more once routed (median 2.8 ps), the scan links inside a group
lost up to 4.9 ps and the paths between registers up to 5.7 ps. The late clock arrivals::

    corner  clock   flops  earliest    latest      skew      mean
    slow    clk      3232     263.8     300.6      36.8     280.8
    slow    rp_clk     94     157.4     172.2      14.8     164.6
    fast    clk      3232     157.0     183.9      26.8     168.3
    fast    rp_clk     94      93.2     104.9      11.8      98.5

Not checked in this run: ``make ir-macro-power``, ``make latency-figure`` and ``make model``.
