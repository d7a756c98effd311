cancel-01: the order cancel fix from two spares
===============================================

Run cancel-01 is the first build of the cancel stage (``eco/cancel_reserved``) on the routed
database of release 1.3 as the dev build holds it, which is rel-1.3's own build. It is a
working run of the uncommitted tree that the landing commit holds; it is not a release.

What the stage did
------------------

The edit found the splice and both taps by query and took two spares of island ``i09``, the
nearest island to the taps and the splice (stage log, 6_0_cancel_edit)::

    cancel: 236097 fill and decap cells in the start
    cancel: splice reserved_join/B on reserved_held, from u_ingress.in_reserved$_DFF_P_ QN through reserved_inverter
    cancel: inverted kind bit 0 is _01759_, QN of u_ingress.in_data\[0\]$_DFF_P_, 2 loads
    cancel: tap reserved_held on M1 M2 M3 M4 V1 V2 V3
    cancel: tap _01759_ on M1 M2 M3 V1 V2
    cancel: candidate spare_i09_nand2_1 and spare_i09_inv_1, 27.22 um of estimated wire
    cancel: candidate spare_i09_nand2_0 and spare_i09_inv_1, 28.19 um of estimated wire
    cancel: fix path setup 718.0 ps at SS, hold 99.6 ps at FF (placement estimate)
    cancel: spare_i09_nand2_1/A adds 0.924899 fF of pin load
    cancel: spare_i09_nand2_1/B adds 0.924352 fF of pin load

The pair with the shortest estimated wire was taken. Island ``i09`` keeps ``nand2_0`` and
``inv_0`` free, so it stays complete.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - inputs
     - drives
     - function
   * - ``spare_i09_nand2_1`` (NAND2x1, R)
     - 13.39, 81.00
     - A ``reserved_held`` (``in_reserved``), B ``_01759_`` (kind bit 0 inverted)
     - ``spare_i09_inv_1/A``
     - NAND of ``in_reserved`` and the inverted kind bit 0
   * - ``spare_i09_inv_1`` (INVx1, R)
     - 13.39, 80.73
     - A ``cancel_reserved_n``
     - ``reserved_join/B``
     - ``in_reserved & ~in_kind[0]`` into the format check

Six nets changed their pins and were rerouted whole: both taps, both tie nets of ``i09`` and the
two new nets. The global route took only those six, with M5 to M7 at no capacity (47 um of
guide, no overflow). Its demand does not count the start's own wires, so the guides see an
empty die; the router's first pass met 8 violations between the new and held wires, which its
next pass cleared. The router writes no report of its first pass, so those 8 were not read::

    cancel: pass 0 (incremental, offset 0) 8 violations
    cancel: pass 1 (incremental, offset -2) 0 violations
    cancel: pass 2 (incremental, offset -5) 0 violations
    cancel: report 1 0 violations
    cancel: report 2 0 violations
    cancel: 6 nets routed on purpose, 0 more start nets changed

The layer check compares each changed net's wiring with its start, layer by layer::

    cancel: reserved_held changes M1 V1 M2 V2 M3 V3 M4
    cancel: _01759_ changes M1 V1 M2 V2 M3
    cancel: spare_i09_hi changes M1 V1 M2 V2 M3 V3 M4
    cancel: spare_i09_lo changes M1 V1 M2 V2 M3
    cancel: cancel_reserved_n changes M1 V1 M2 V2 M3
    cancel: cancel_reserved changes M1 V1 M2 V2 M3 V3 M4
    cancel: 6 nets changed, masks changed M1 V1 M2 V2 M3 V3 M4
    cancel: no net changes a layer from V4 up
    cancel: 236097 fill and decap cells, 236097 in the start

The masks that change are M1, V1, M2, V2, M3, V3 and M4: seven of the metal and via masks, none
from V4 up, and no base layer. The stage ran in about 16 minutes, most of it the router's pin
access over the whole die.

Sign-off and own scripts
------------------------

Run cancel-02 is sign-off of the cancel configuration on cancel-01's database after the bench
went back to twelve runs (the cancel case and release 1.2's ``reserved_field`` case share the run
``reserved_bits``, with a core reset between them). ``signoff run signoff/risk_gate_cancel.toml
--record``::

    PASS  frozen       17 of 17 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        13 of 13 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS risk_gate_cancel: 30 passed; not applicable: antenna, levels, faults, record

cancel-01's own sign-off run, with the cancel case as a thirteenth run, failed ``design`` on the
run count (``13 runs (at most 12)``) and ``record`` for want of a row, and passed every other
check. The combined run fails with 180 errors on release 1.2's RTL (151 of the cancel case, 28
of the ``reserved_field`` case, one of the model's comparison) and ``random +seed=1`` with one;
both pass on release 1.4's RTL, its synthesized netlist and the cancel netlist. Coverage stays at
100% of lines and branches, and 30 of 30 and 20 of 20 mutants are caught; none of the drawn
mutants lands on the changed line, so the fix's loss is shown by the bench's failure on release
1.2's RTL.

Own scripts on the cancel database (make cancel-own): scan shift through all nine chains
(386, 386, 385, 386, 385, 386, 385, 386, 94, 0 mismatches), the four-state reset simulation of
the patched RTL, targets (clk skew 43.5 ps, insertion 305.9 ps, 22,783 standard cells, SLVT
8.5%), no 256x128, the floorplan and scan check, the spare report with the list of used spares
(37 of 37 islands complete, 405 free spares, largest distance 24.60 um from ``hold6475``), its
release 1.3 bad case (five FAIL lines) and the unlisted-spare bad case (its one FAIL line).

Before and after
----------------

=========================================  ====================  ====================
figure                                     release 1.3           cancel-02
=========================================  ====================  ====================
setup WNS at SS (``func``)                 +39.3 ps              +39.3 ps
hold WNS SS / TT / FF (``func``)           +25.3 / +17.5 / +9.4  +25.3 / +17.5 / +9.4
hold WNS SS / TT / FF (``shift``)          +25.3 / +17.5 / +9.4  +25.3 / +17.5 / +9.4
``clk`` skew, sign-off / targets script    39.4 / 43.5 ps        39.4 / 43.5 ps
static IR drop                             1.89%                 1.89%
power on the workload                      86.46649 mW           86.46654 mW
leakage at TT                              2.74669 mW            2.74669 mW
wire length, vias                          310,430 um, 259,447   310,442 um, 259,470
run time of the stage                      15 min                about 16 min
=========================================  ====================  ====================

Not done in cancel-01 and cancel-02
-----------------------------------

- the latency figure on the patched RTL and the cancel netlist, the release's clean-checkout
  ``make signoff`` and ``--release`` runs, and the record of the cancel configuration's figures
  (``--record`` wrote them from cancel-02, on the working build, not from a clean checkout);
- the fix path's slack on the extracted routing: the figures above are the stage's placement
  estimate; sign-off's worst paths lie elsewhere and are unchanged.

Run cancel-03: the fix path routed, and the verdict latency
-----------------------------------------------------------

Run cancel-03 (commit d8d403b) read cancel-01's database again, on the same working build.
``make cancel-fix-timing`` times the fix path on the routed database with the flow's extracted
wires, read for each corner, and the functional constraints (OCV derates and uncertainty
included); it reports the worst path through each used spare's output. In OpenSTA::

    setup slow through spare_i09_nand2_1/Y    slack   749.0 ps  endpoint u_ingress.dc_reason_held[2]$_DFF_P_/D
    hold  fast through spare_i09_nand2_1/Y    slack    80.5 ps  endpoint u_ingress.dc_reason_held[0]$_DFF_P_/D
    setup slow through spare_i09_inv_1/Y      slack   749.0 ps  endpoint u_ingress.dc_reason_held[2]$_DFF_P_/D
    hold  fast through spare_i09_inv_1/Y      slack    80.5 ps  endpoint u_ingress.dc_reason_held[0]$_DFF_P_/D

The setup path runs from ``in_reserved`` through ``reserved_inverter``, the NAND, the inverter
and ``reserved_join`` to a reason register (the two spares add 46.8 ps); the hold path from
``in_data[0]`` (kind bit 0) through the same gates. The placement estimate before routing gave
+718.0 ps and +99.6 ps; the routed setup slack is 31 ps better and the hold slack 19 ps
smaller, both far from any limit. The script reports figures and judges no limit (sign-off's
setup and hold checks judge the whole block); it fails when the list of spares does not hold
two, a spare is missing or has no path.

``make cancel-latency-figure`` builds release 1.1's latency figure and table from the patched
RTL and bench of release 1.4 and from the cancel database's netlist (run bench latency-1.4)::

    +test=workload on the rtl bench
    FIGURE cycles_per_message 2.000
    FIGURE latency_cycles 7
    workload: 7500 messages, 7500 verdicts, 69 mass cancels, 425 register accesses, 0 core resets, 45797 cycles
    BENCH PASS
    +test=backpressure on the rtl bench
    BENCH PASS
    +test=workload on the netlist bench
    FIGURE latency_cycles 7
    BENCH PASS
    netlist window of accept #0: same levels as the RTL at every edge from t-2 to t+10
    netlist verdicts: same latencies and causes as the RTL for all 7500 messages

    verdict                  messages  to vd_valid  to transfer      (workload, RTL and netlist alike)
    one slot, nothing ahead  7388      7            8
    two or more slots        112       9            10
    all                      7500      7 to 9       8 to 10

The verdict latency of release 1.4 is seven cycles, as release 1.3's, on the patched RTL and the
routed cancel netlist.

``make cancel-line-mutants`` then built nine hand-made mutants of the changed line, each in a
copy of the patched sources with Verilator, and ran each through the 12 runs of the patched
bench; the unmutated copy passed all 12, and every mutant failed at least one::

    unmutated: passes all 12 runs
    caught release_1_2 (format_error = in_kind[1] | in_reserved): fails 2 of 12 runs: reserved_bits, random
    caught kind0_true (format_error = in_kind[1] | (in_reserved & in_kind[0])): fails 2 of 12 runs
    caught and_for_or (format_error = in_kind[1] & (in_reserved & ~in_kind[0])): fails 5 of 12 runs
    caught bit0_for_bit1 (format_error = in_kind[0] | (in_reserved & ~in_kind[0])): fails 10 of 12 runs
    caught reserved_inverted (format_error = in_kind[1] | (~in_reserved & ~in_kind[0])): fails 12 of 12 runs
    caught reserved_dropped (format_error = in_kind[1] | ~in_kind[0]): fails 12 of 12 runs
    caught term_dropped (format_error = in_kind[1]): fails 2 of 12 runs
    caught xor_for_or (format_error = in_kind[1] ^ (in_reserved & ~in_kind[0])): fails 2 of 12 runs
    caught or_for_and (format_error = in_kind[1] | (in_reserved | ~in_kind[0])): fails 12 of 12 runs
    LINE MUTANTS PASS: 9 mutants of the changed line caught

``make cancel-line-mutants-bad`` adds a tenth mutant equivalent to the line (its terms swapped),
which survives, and the script then fails as it should (``SURVIVED terms_swapped``, ``LINE
MUTANTS FAIL``). Its first version, with relative folders, found no result in any run and
failed on every mutant, which showed that a run without a result fails the script.

On the same working build (whose release 1.1 database is rel-1.3's), ``make check-own-bad``,
``make check-handoff-bad`` and ``make check-abstract-bad`` ran for the first time since full-04
and each bad input failed as it should: the cut scan chain (SCAN SHIFT FAIL, 1 of 9 chains), the
lost reset (RESET SIM FAIL), the SLVT-heavy and cell-heavy netlists (TARGETS FAIL on the SLVT
share, 54.2%, and the cell count, 27,772), the stray 256x128 macro, the damaged hand-off SDC
(a port not found, and a slack 8.2 ps off sign-off's) and the abstract with a shifted arc
(442.78 ps against 428.29 ps flat).
