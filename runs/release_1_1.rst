full-04 and release 1.1: hold margin for the chip top
=====================================================

Run full-04 is one ``make signoff`` on 8 threads from a clean clone of commit da6512d, with an
empty ``build/`` and an empty HOME: synthesis to GDS, the views and their abstract check, every
check of ``signoff/risk_gate.toml``, the project's own scripts and the hand-off SDC check. It
took 55 min 52 s (detailed routing 26 min 24 s), while a trial routing ran beside it for its
first 20 minutes, together with its reports.

Sign-off passed every check but one::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 3047.9, recorded as 3144.7 (within 62.9)
    SIGNOFF FAIL risk_gate (not signed off): 29 passed; failed: record; not applicable: frozen,
    antenna, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``, which still held full-03's.
The cell area fell with the hold buffers. ``signoff run signoff/risk_gate.toml --record`` on the
same build (9 min 49 s) renewed ``runs/signoff.csv``, which this record's commit carries, and
gave ``SIGNOFF PASS risk_gate: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The own scripts and hand-off checks of full-04::

    SCAN SHIFT PASS                 (nine chains, 0 mismatches)
    RESET SIM PASS
    NO 256x128 PASS: searched build/flow, build/platform/asap7
    standard cells                       22772                21600 to 26400     PASS
    SLVT share of cells                  8.5 % (1935)         <= 35.0 %          PASS
    clk skew                             39.2 ps              <= 50.0 ps         PASS
    clk insertion delay                  301.4 ps             <= 350.0 ps        PASS
    TARGETS PASS
    ABSTRACT CHECK PASS slow        (within 3.73 ps per port group)
    ABSTRACT CHECK PASS fast        (within 4.79 ps)
    HANDOFF CHECK PASS func SS, func FF, shift SS, shift FF (within 1.83 ps of sign-off)

On full-04's build, ``make check-own-bad``, ``make check-handoff-bad`` and ``make
check-abstract-bad`` then saw each check reject its bad input: the cut chain, the lost reset, the
SLVT-heavy and buffer-heavy copies, the stray 256x128 macro, the damaged hand-off SDC and the
shifted Liberty arc.

Against release 1.0
-------------------

===========================================  =====================  =====================
figure                                       full-03 (release 1.0)  full-04 (release 1.1)
===========================================  =====================  =====================
hold WNS at SS, ``func`` / ``shift``         +12.8 / +12.8 ps       +25.3 / +25.3 ps
hold WNS at TT, ``func`` / ``shift``         +9.2 / +9.2 ps         +18.2 / +18.2 ps
hold WNS at FF, ``func`` / ``shift``         +4.0 / +4.0 ps         +10.4 / +10.4 ps
hold buffers                                 2,598                  1,259
  on chains into macro inputs                0                      13
  on scan inputs (inside a group)            1,937 (not split)      136 (75)
  on paths from input ports                  661 on all data        465
  on paths between registers                 inputs                 645
cells, routed                                24,110                 22,772
cell area                                    3,144.7 um2            3,047.9 um2
setup WNS at SS                              +32.7 ps               +33.1 ps
``clk`` skew / insertion at SS, latest       48.7 / 308.7 ps        39.2 / 301.4 ps
``clk`` skew / mean at SS, midway            45.5 / 258.5 ps        35.0 / 256.2 ps
``clk`` skew / mean at FF, midway            32.7 / 156.8 ps        27.1 / 155.3 ps
``rp_clk`` skew / insertion at SS            13.7 / 167.1 ps        15.0 / 168.0 ps
``clk`` skew / insertion at FF, latest       35.1 / 193.3 ps        29.9 / 187.5 ps
``rp_clk`` skew / insertion at FF, latest    10.7 / 101.4 ps        11.7 / 101.6 ps
port skew at SS, sign-off                    25.5 ps                19.6 ps
workload power                               86.4 mW                86.4 mW
VDD / VSS drop                               1.57% / 1.89%          1.57% / 1.89%
wire length                                  307,514 um             309,598 um
``make signoff``, clean checkout, 8 threads  53 min 20 s (rel-1.0)  55 min 52 s
===========================================  =====================  =====================

Hold and setup are sign-off's. The hold buffers and their classes are the flow's stage report;
full-03's report split them into macro, scan and data only. The latest-arrival skew and insertion
are the targets script's, at SS with the derate; the midway figures are the flow's clock report,
which has no TT corner. The latest-arrival figures at FF come from run clock-03 (below), which
was made after the release and reads both releases' routed databases.

Hold by class
-------------

``make hold-classes`` on full-04, at FF in ``func`` (``shift`` reads the same, but for the 21 macro
chip enables that ``test_mode`` holds low), with each endpoint's loss from global route::

    class                endpoints on buffers buffers worst ps  below 20: n  lost most  median
    scan inside group         3119         66      75     10.4           1765      -3.3    -0.6
    scan between groups         50         39      59     14.6              8      -3.2     0.3
    scan port                    9          8      21     14.6              0         -       -
    data from port             186        182     603     12.9             58      -6.7     4.2
    data from register        2953        166     243     11.0             90      -8.5    -0.3
    macro input               1388        235     315     17.6             20      -2.3     4.7
    output port                148          0       0     34.7              0         -       -

The worst endpoint at FF is a scan link inside a group, ``u_arbiter.g_bank[3].entry[95]`` into
``entry[113]``, at +10.4 ps, the same in the flow and in sign-off. At SS it is a port input,
``rp_wdata[31]`` into ``u_regport.cross_write_data[31]`` (+25.3 ps), and at TT a scan link inside a
group (+18.2 ps).

rel-1.1: clean checkout of d801284
----------------------------------

Release 1.1 is commit d801284, which carries full-04's figures in ``runs/signoff.csv``. A fresh
clone of it, with an empty ``build/`` and an empty HOME, ran ``make signoff`` on 8 threads in
62 min 1 s and exited 0; CI (``.ci/run``) on another clean clone of d801284, and the bad-input
runs on full-04's build, ran beside it for part of that time. ``signoff run
signoff/risk_gate.toml --release`` then ran on that build in 9 min 2 s. Both gave::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS risk_gate: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make signoff`` went on to ``SCAN SHIFT PASS``, ``RESET SIM PASS`` (each order of the
resets), ``NO 256x128 PASS``, ``TARGETS PASS`` and ``HANDOFF CHECK PASS`` in both modes at SS
and FF. The synthesized netlist, the final database and the final netlist of the clean build are
byte for byte those of full-04, as are the final summary and clock report; the SPEF differs in
its date line alone. So full-04's figures stand for the release. CI (``.ci/run``) ran green on a
clean clone of d801284 with an empty HOME in 8 min 4 s.

What the release does not cover
-------------------------------

- The DRC deck ran on 68 of the die's 340 windows, with 23,901 markers in the 14 rules that stock
  blocks break as well. The fakeram macros are black boxes taken as their LEF pins, in DRC and
  LVS alike.
- The macro timing and power rest on typical-only fakeram views and are estimates.
- The Murphi models (``make model``) and ``make latency-figure`` were not run for this release;
  the RTL and the bench are unchanged since release 1.0.
- The margins rest on the losses seen in four routed runs (full-03, scan-01, hold-02, hold-03).

clock-03: skew and insertion at FF by latest arrivals
------------------------------------------------------

The targets script judges ``clk`` and ``rp_clk`` skew and insertion at SS, and no script of
release 1.1 gave them at FF by the same measure. ``make clock-arrivals`` (commit 35fee49, after
the release; it changes no result of the flow) reads the routed database and SPEF in one
session per corner, with that corner's Liberty alone and the ``func`` SDC, and reports the late
rise arrivals at the flops' clock pins, macros left out as in the targets script. It ran on the
clean-checkout builds of release 1.0 (9f64ab2) and of release 1.1 (d801284, identical to
full-04)::

    release 1.0   corner  clock   flops  earliest    latest      skew      mean
                  slow    clk      3084     260.0     308.7      48.7     280.6
                  slow    rp_clk     94     153.4     167.1      13.7     160.9
                  fast    clk      3084     158.2     193.3      35.1     169.2
                  fast    rp_clk     94      90.6     101.4      10.7      96.0
    release 1.1   slow    clk      3084     262.2     301.4      39.2     278.0
                  slow    rp_clk     94     153.0     168.0      15.0     161.1
                  fast    clk      3084     157.6     187.5      29.9     167.5
                  fast    rp_clk     94      89.8     101.6      11.7      95.7

At SS both equal the targets script's figures of their runs, which loads both corners in one
session. The report was seen to fail on a bad input: with empty Liberty lists it stopped with
``clock arrivals: ... lists no Liberty`` and ``make`` exited non-zero. It judges nothing; the
FF figures are given for the chip top and have no target of their own.
