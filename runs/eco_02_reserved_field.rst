eco-02: the reserved field as an ECO on release 1.1
===================================================

From release 1.2 a gateway message with any of bits 31:28 set is rejected for format. The
change went in as an ECO on the routed database of release 1.1, which make rebuilds unchanged
from the released RTL, constraints and flow. The RTL patch adds one flop, ``in_reserved``, that
holds the OR of the four bits beside ``in_data``, and ORs it into the format check. The ECO
stage (``eco/reserved_field/eco.tcl``) builds the same logic into the routed database by adding
cells only. The run was made on the build of release 1.1's clean checkout (identical to
full-04), at commit 4743a7e, with 8 threads.

What the stage did
------------------

- It found the format error as the output of the one OR gate that kind bit 1 (``alloc_kind[1]``)
  feeds, ``_16423_`` from ``_34947_`` (OR4), whose single load is the buffer that carries it
  to the held reason about 90 um east. One OR2 (``reserved_join``) was spliced in there, and an
  inverter turns the new flop's QN into the held bit.
- Four port buffers (``BUFx2_ASAP7_75t_L``, as on every other port) sit beside the pins of
  bits 31:28 on the west edge and feed an OR4 and the new flop. The flop is clocked from
  ``clkbuf_4_0_0_u_ingress.in_clk``, a leaf of the subtree below ``u_ingress.u_in_gate``.
- The new flop went into chain 0, the shortest clk chain, between ``in_data[32]`` and
  ``in_data[36]``, which share that leaf. The chains are now 386, 386, 385, 386, 385, 386,
  385, 386 and 94 flops long.
- Hold was padded on the new paths only, with the flow's margins and placement parasitics:
  three hold buffers after the OR4 (24.6 ps at the estimate, margin 16 ps). The two new scan
  links needed none (29.5 and 18.9 ps, margin 12 ps). Setup through the splice was 527 ps at
  SS, since the format check is far from the worst path.
- The fill was taken out (237,437 fillers), the new cells were legalized with every start cell
  locked, and after routing the filler placer put back 237,563 fillers, 237,393 of them with the
  name, master and place they had.

The incremental global route covered the 18 nets whose pins changed. The detailed router then
swept the whole die: it found 248 violations in its first pass, 228 and 226 in the next two and
none after the fourth, in 17.8 minutes. It did not stop on DRT-1231.

Cells added
-----------

=====================================  =====  =============================================
cell                                   count  purpose
=====================================  =====  =============================================
``reserved_input_28`` to ``_31``       4      port buffers of ``gw_data[31:28]``
``reserved_or``                        1      OR4 of the four bits
``u_ingress.in_reserved$_DFF_P_``      1      SDFHx1, the held OR, in chain 0
``reserved_hold_0`` to ``_2``          3      hold buffers between the OR4 and the flop
``reserved_inverter``                  1      QN to the held bit
``reserved_join``                      1      OR2 of the held bit and the format error
=====================================  =====  =============================================

Sign-off figures
----------------

``signoff run signoff/risk_gate_eco.toml --record`` gave SIGNOFF PASS, 30 checks passed, with
antenna, levels, faults and record not applicable (record wrote the ECO's rows of
``runs/signoff.csv``). The frozen check read::

    PASS  frozen       5 of 5 items passed
    cells_added 11, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 199
    equiv: 3179 of 3179 registers' next states proved equal to the synthesised netlist

Of the 199 nets, 11 are new. Of the 188 start nets, 7 had their pins changed by the patch (the
four reserved ports, the format error, the scan link out of ``in_data[32]`` and the clock leaf),
and the router reworked the rest: 129 nets of the clock trees, most of them trunks with the
double-spaced rule that cross the west band, and 52 signal nets, most of them beside the new
cells. Timing and skew moved by under 1 ps.

====================================  =========================  ========================
figure                                release 1.1 full-04        release 1.2 eco-02
====================================  =========================  ========================
setup WNS at SS                       +33.1 ps                   +32.9 ps
hold WNS at SS / TT / FF, both modes  +25.3 / +18.2 / +10.4 ps   +25.3 / +18.2 / +10.0 ps
standard cells                        22,772                     22,783
cell area                             3,047.9 um2                3,049.0 um2
``clk`` skew / insertion at SS        39.2 / 301.4 ps            39.9 / 302.2 ps
``rp_clk`` skew / insertion at SS     15.0 / 168.0 ps            14.8 / 168.0 ps
port skew at SS                       19.6 ps                    20.5 ps
power (workload)                      86.44 mW                   86.44 mW
static drop VDD / VSS                 1.57% / 1.89%              1.57% / 1.89%
run time                              62 min, full make signoff  about 25 min, ECO stage
====================================  =========================  ========================

The worst hold at FF is a path between groups into the arbiter (``dc_last_slot[1]`` to
``is_last``), 10.0 ps. The new flop's own paths are not among the worst. The own scripts on the
ECO database passed: scan shift through all nine chains with the ECO's chain list, the
four-state reset of the patched RTL, the targets (22,783 cells, 8.5% SLVT, ``clk`` skew 39.9 ps)
and the 256x128 search, and the floorplan and scan check (chains 385 and 386).

Failed attempts
---------------

- The first run put the fill back by creating each old filler again and then ran the filler
  placer, which does not see fillers as occupied and filled every row a second time
  (DPL-0033). The routed database of that run was lost, so the stage now writes
  ``6_0_eco_route.odb`` after routing, and the filler placer alone fills the rows, since it
  names each filler by row and site.
- In the second run the splice gate and its output net had the same name
  (``reserved_format``). The netlist then did not read in Yosys, so sign-off failed rtl,
  structure, equiv, gatesim, power and ir, and parasitics found the net without parasitics.
  The gate is now ``reserved_join``. For this run it was renamed in the routed database, and the
  final report, GDS and sign-off were run again from it.

Not checked
-----------

- The 248 violations of the router's first pass were not read, since its report is written only
  at the end, when none were left.
- The rerouted nets were classed by name and place, not path by path. Their slack is covered by
  the sign-off as a whole.
- Hold on the new paths was judged at the placement estimate with the flow's margins, not at
  global route.
