# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is closed flat on
ASAP7 at 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/cancel_01_routed.png)

The picture is the routed design of run cancel-01, the release 1.4 fix on release 1.3's
database (byte for byte the database of release 1.4's clean build, rel-1.4), whose die it shows
unchanged to the eye: macro rows on the north (trader
limits and counters) and south (trader limits and firm positions) edges, the pipeline in the band
between them, the gateway pins on the west edge, verdict and cancel pins on the east edge and the
register port on the north edge.

## Status

The installed sign-off gives **SIGNOFF PASS** on the routed design of release 1.4 (commit
51b0d0a, run rel-1.4) in all four of its configurations: release 1.1's database, the ECO of
release 1.2 on it, the spare cells of release 1.3 on that, and release 1.4's metal-only fix on
the spare database. For release 1.1 (commit d801284,
whose clean build is identical to run full-04): every check of both modes at every corner passed,
30 checks, and the rest had nothing to judge. The project's own scripts pass as well on each
database: the scan shift through all nine chains, the four-state reset simulation, the search for
256x128 views, and every target that sign-off does not measure (utilization, cell count, SLVT
share, clock skew and insertion delay), and so do the hand-off checks. `signoff/pending` is empty.

| release | commit | what it brought | clean-checkout run |
|---|---|---|---|
| 1.0 | 9f64ab2 | the block signed off at its targets | release-1.0: 53 min, SIGNOFF PASS, `--release` PASS |
| 1.1 | d801284 | hold margin for the chip top, the scan hold buffers recovered at their cause | rel-1.1: 62 min, SIGNOFF PASS, `--release` PASS |
| 1.2 | 4c2247e | a gateway message with reserved bits 31:28 set is rejected for format, as an ECO on release 1.1's routed database | rel-1.2: 80 min for both configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.3 | 851cfc1 | 37 islands of spare cells on release 1.2's routed database, for metal-only fixes | rel-1.3: 153 min for three configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.4 | 51b0d0a | an order cancel is no longer rejected for its reserved bits, as a metal-only fix from two spares of release 1.3 | rel-1.4: 157 min for four configurations, SIGNOFF PASS for each, `--release` PASS for each |

**Release 1.4 is commit 51b0d0a (order cancel and reserved bits).** Its fix, `eco/cancel_reserved`, makes an order cancel be
checked as if bits 31:28 were zero, while a new order with any of them set stays a format reject
and kinds 2 and 3 stay rejects (Interface of risk_gate, Gateway message). It is a change of metal
and vias only on release 1.3's routed database: one NAND2 and one inverter of spare island
`i09` now form `in_reserved & ~in_kind[0]` into `reserved_join/B`, no cell is added, moved or
resized, and the fill stays. Six nets changed (both taps, both tie nets of the island and two new
nets), and the masks that change are M1, V1, M2, V2, M3, V3 and M4. One `make signoff` from a
clean checkout of 51b0d0a, with an empty HOME and 8 threads, rebuilt releases 1.1 to 1.3 and
signed them off unchanged, ran the cancel stage (12 minutes) and signed it off, in 157 minutes:
SIGNOFF PASS for all four configurations, with every own script and hand-off check passing on
each, and `signoff run ... --release` gave SIGNOFF PASS for each (runs, release_1_4). The cancel
database of that build is byte for byte that of runs cancel-01 (the stage and own scripts),
cancel-02 (sign-off with the 12-run bench) and cancel-03 (the fix path routed, the latency
figure and the line mutants) on the working build (runs, cancel_01_fix), and its sign-off
figures are cancel-02's. The second picture shows the fix's cells and wiring (runs,
cancel_01_fix.png).

| figure (release 1.4 target) | release 1.3 (spares-06, rel-1.3) | release 1.4 (rel-1.4; cancel-01 to cancel-03) | state |
|---|---|---|---|
| sign-off of the cancel configuration, same locked limits | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks passed, both modes, every corner, `frozen` (17 items, layers V4 to M9 held), `equiv` and `record` (against cancel-02's rows) included; `--release` PASS | met |
| `frozen`: cells added / removed / moved / resized | 481 / 0 / 0 / 0 | 0 / 0 / 0 / 0; base layers, fill and clock tree kept | met |
| layers changed | every layer (new cells) | M1, V1, M2, V2, M3, V3, M4; none from V4 up | met |
| nets rerouted (the nets whose pins change and at most 20 more) | 143 | 6: both taps, both tie nets of `i09`, two new nets; no start net released | met |
| setup WNS at SS (at least +25 ps), and the fix path | +39.3 ps | +39.3 ps; the fix path +749.0 ps routed, with extracted wires (cancel-03; +718.0 ps at the placement estimate before routing) | met |
| hold WNS at SS / TT / FF, both modes (at least +6.0 ps) | +25.3 / +17.5 / +9.4 ps | +25.3 / +17.5 / +9.4 ps; the fix path +80.5 ps at FF routed (cancel-03; +99.6 ps at the placement estimate) | met |
| `clk` skew at SS, all flops (within 50 ps) | 39.4 ps sign-off, 43.5 ps targets script | 39.4 ps sign-off, 43.5 ps targets script | met |
| static IR drop (within 2%) | 1.89% | 1.89% | met |
| power on the workload | 86.47 mW | 86.47 mW (+0.05 uW) | stated |
| spares | 407 free in 37 complete islands, 24.60 um | 2 used (`spare_i09_nand2_1`, `spare_i09_inv_1`), 405 free, 37 of 37 islands complete, 24.60 um | met |
| own scripts on the cancel netlist | pass | scan shift through all nine chains (release 1.3's lengths), four-state reset of the patched RTL, targets, no 256x128, floorplan and scan check, spare report with the list and its two bad cases, abstract and hand-off checks (abstract LEF identical to release 1.3's) | met |
| verdict latency | 7 cycles | 7 cycles on the patched RTL and the cancel netlist (`make cancel-latency-figure`, run latency-1.4 in cancel-03: all 7,500 verdicts of the workload with the RTL's latencies), and in sign-off's gatesim | met |

**Release 1.3 is commit 851cfc1 (spare cells).** Its stage, `eco/spare_cells`, adds 37 islands
of 11 spare cells (407 spares, 1.79% of release 1.2's 22,783 cells, and 74 tie cells) to the
routed database of release 1.2, with every start cell locked, so that a later fix can be a
change of metal and vias only (Specification, Release 1.3 spare cells). The new nets and the
spare flops' clk leaves are routed in the router's incremental passes, which hold every start
wire, and DRC passes, which change a start net only where a violation names it; 32 start nets
changed, each listed with its violation. `signoff/risk_gate_spares.toml` signs it off against
the same locked limits, with a `[frozen]` table on release 1.2's routed database.
One `make signoff` from a clean checkout of 851cfc1, with an empty HOME and 8 threads, rebuilt
releases 1.1 and 1.2 and signed them off unchanged, ran the spare stage (15 minutes) and signed
it off, in 153 minutes: SIGNOFF PASS for all three configurations, with every own script and
hand-off check passing on each, and `signoff run ... --release` gave SIGNOFF PASS for each (runs,
release_1_3). Its figures equal run spares-06's (runs, spares_01_islands), which the table gives
against release 1.2. The abstract LEF's pins and obstructions are release 1.2's.

| figure (release 1.3 target) | release 1.2 (eco-02, rel-1.2) | release 1.3 (spares-06) | state |
|---|---|---|---|
| sign-off of the spare configuration | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks, both modes, every corner, `frozen`, `equiv` and `record` included | met |
| `frozen`: start cells moved / removed / resized | 0 / 0 / 0 | 0 / 0 / 0; placement, logic and clock tree kept but for `spare_*` | met |
| spare cells (1% to 2% of 22,783, every island complete) | none | 407 (1.79%), 37 complete islands, 74 tie cells | met |
| largest distance from a standard cell to a complete island (at most 25 um) | - | 24.60 um, from `hold6475` (own `spare-report`) | met |
| start nets rerouted (the spare flops' clk leaves and at most 50 more) | 188 | the 37 leaves and 32 more, each named by its violation (143 nets with the 74 new ones) | met |
| setup WNS at SS (at least +25 ps) | +32.9 ps | +39.3 ps | met |
| hold WNS at SS / TT / FF, both modes (at least +6.0 ps) | +25.3 / +18.2 / +10.0 ps | +25.3 / +17.5 / +9.4 ps | met |
| `clk` skew at SS, all flops (within 50 ps) | 39.9 ps (targets script), 35.8 ps in sign-off | 43.5 ps (targets script, which counts the spare flops), 39.4 ps in sign-off | met |
| static IR drop (within 2%) | 1.57% / 1.89% | 1.89% (worst rail) | met |
| power on the workload | 86.44 mW | 86.47 mW; the spares and ties add 0.18 uW of leakage at TT (2.74669 against 2.74651 mW) | stated |
| own scripts on the spare netlist | pass | scan shift through all nine chains (386, 386, 385, 386, 385, 386, 385, 386, 94), four-state reset, targets with spares apart, no 256x128, floorplan and scan check (37 spare flops set aside), spare report and its bad case, the floorplan check's bad case, abstract and hand-off checks | met |

The `reserved_field` case of release 1.2's bench gains resets in flight, the first transfer after
each reset, verdict back-pressure and a run of its refill-tick guard, and passes under both the
ECO and the spare configurations; mutants stay at 30 of 30 and 20 of 20.

**Release 1.2 is commit 4c2247e.** It changes the block's function by one ECO on the routed
database of release 1.1: a gateway message with any of bits 31:28 set is rejected for format
(Interface of risk_gate, Gateway message), where releases 1.0 and 1.1 ignore those bits. The
released RTL, constraints and flow are untouched and still build release 1.1. `eco/reserved_field`
holds the RTL and bench patches and the scripted ECO stage, and `signoff/risk_gate_eco.toml`
signs the ECO off against the same locked limits, with a frozen table on release 1.1's database.
One `make signoff` from a clean checkout of 4c2247e rebuilt release 1.1 and signed it off
unchanged, ran the ECO stage (18 minutes) and signed the ECO off, in 80 minutes on 8 threads:
SIGNOFF PASS for both configurations, with every own script and hand-off check passing on each,
and `signoff run ... --release` gave SIGNOFF PASS for each (runs, release_1_2). Its figures equal
run eco-02's (runs, eco_02_reserved_field), which the table gives against release 1.1.

| figure (release 1.2 target) | release 1.1 (full-04) | release 1.2 (eco-02, rel-1.2) | state |
|---|---|---|---|
| sign-off of the ECO configuration, same locked limits | SIGNOFF PASS (base) | SIGNOFF PASS, 31 checks, `frozen` and `equiv` included | met |
| `frozen`: start cells moved / removed | - | 0 / 0 (ports, pins, pin order, outline and placement kept) | met |
| cells added (at most 60) | - | 11: 4 port buffers, OR4, the `in_reserved` flop, 3 hold buffers, inverter, OR2 | met |
| nets rerouted (at most 500) | - | 199: 11 new, 7 whose pins changed, 129 clock-tree nets and 52 signal nets that the router reworked | met |
| setup WNS at SS (at least +25 ps) | +33.1 ps | +32.9 ps | met |
| hold WNS at SS / TT / FF, both modes (at least +6.0 ps) | +25.3 / +18.2 / +10.4 ps | +25.3 / +18.2 / +10.0 ps | met |
| `clk` skew at SS, all flops (within 50 ps) | 39.2 ps | 39.9 ps | met |
| static IR drop (within 2%) | 1.57% / 1.89% | 1.57% / 1.89% | met |
| own scripts on the ECO netlist | pass | scan shift through all nine chains (386, 386, 385, 386, 385, 386, 385, 386, 94), four-state reset of the patched RTL, targets, no 256x128, floorplan and scan check, abstract and hand-off checks | met |

The bench gains the run `reserved_field` in the ECO's copy (12 runs), which passes on the patched
RTL, its synthesized netlist and the ECO netlist, and fails with 39 errors on release 1.1's RTL.
Coverage stays at 100% of lines and branches, and 30 of 30 and 20 of 20 mutants are caught.

**Release 1.0 is commit 9f64ab2.** One `make signoff` from a clean checkout of it rebuilt every
result in 53 minutes on 8 threads and gave SIGNOFF PASS with every own script passing, and
`signoff run signoff/risk_gate.toml --release` on that build gave SIGNOFF PASS too (runs,
release-1.0). It stays buildable from its own commit.

**Release 1.1 is commit d801284.** It stitches each scan chain through one clock group after
another and repairs hold by class: 12 ps on the scan links inside a group, 16 ps on every other
path and 28 ps from the scan ports. Run full-04, a `make signoff` from a clean checkout of
da6512d, passed every check but the record check, whose figures were still release 1.0's (cell
area 3,047.9 against 3,144.7 um2), and `signoff run --record` on that build renewed
`runs/signoff.csv` in d801284. One `make signoff` from a clean checkout of d801284 then rebuilt
every result in 62 minutes on 8 threads and gave SIGNOFF PASS with every own script and hand-off
check passing, and `signoff run signoff/risk_gate.toml --release` on that build gave SIGNOFF PASS
(runs, release_1_1). Its database and netlists are identical to full-04's, whose figures the
table gives against release 1.0's. The DRC deck covers 68 of the die's 340 windows in every run,
the releases included.

| figure (release 1.1 target) | release 1.0 (full-03) | release 1.1 (full-04) | state |
|---|---|---|---|
| hold WNS at FF, `func` and `shift` (at least +6.0 ps) | +4.0 ps | +10.4 ps, a scan link inside a group | met |
| hold WNS at SS and TT (at least +6.0 ps) | +12.8 / +9.2 ps | +25.3 / +18.2 ps | met |
| hold buffers (at most 1,300, with where they sit) | 2,598 | 1,259: 13 macro inputs, 136 scan inputs (75 inside a group), 465 from input ports, 645 between registers | met |
| setup WNS at SS (at least +25 ps) | +32.7 ps | +33.1 ps | met |
| `clk` skew at SS, all flops (within 50 ps) | 48.7 ps | 39.2 ps, 10.8 ps to spare | met |
| static IR drop (within 2%) | 1.57% / 1.89% | 1.57% / 1.89% | met |

RTL freeze is declared at commit 2045c4f with `N_CHECKERS` = 4, 20,567 cells after synthesis and
an outline of 194.400 x 162.000 um (core 190.080 x 157.680 um) at 51.68% utilization, which the
locked limits now hold. Figures below come from full-04 (runs, full-04), release 1.1.

| target (Requirements, Targets) | measured | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +33.1 ps at SS, routed (`func`; +816.5 ps in `shift`) | met |
| hold at SS and FF, 8 ps uncertainty | hold WNS +25.3 ps at SS, +18.2 ps at TT, +10.4 ps at FF, in both modes | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | port budgets from the mean clock arrival; every port path met in sign-off, port registers within 19.6 ps of the mean (at most 58.8) | met |
| one message every two cycles | 2.0 cycles per message, bench workload | met |
| verdict latency at most 7 cycles | 7 cycles to `vd_valid` on RTL and routed netlist (doc, Verdict latency) | met |
| starting utilization 52% | 51.68% as the plan counts it, 53.1% routed | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um | met |
| about 50,000 cells as placed, corrected to 24,000 routed | 22,772 routed at `N_CHECKERS` = 4 (20,567 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in any netlist, DEF, LEF, Liberty, database or GDS of the build | met |
| SLVT at most 35% of cells | 8.5% | met |
| static IR drop within 2% on VDD and VSS | 1.57% VDD, 1.89% VSS at 86.4 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | met |
| clock skew (the project's own target, 50 ps) | 39.2 ps for `clk` at SS, latest arrivals with the derate; 15.0 ps for `rp_clk` | met |
| insertion delay (the project's own target, 350 ps) | 301.4 ps `clk`, 168.0 ps `rp_clk` | met |

The requirements planned about 50,000 cells as placed, before the function was written. The
whole function measures 20,567 cells after synthesis and about 24,000 routed, so the planned
size is corrected to 24,000 routed cells (Specification, Budgets), the locked limits allow twice
that, and no logic is added to reach the first estimate. With fewer cells the core at 52% is
about half the planned size, the macro pin channels are 7.9 um instead of about 11 um, and the
mesh carries about 2.9 W/mm2.

What release 1.1 changed (runs, scan-01, hold-01 and full-04):

- the scan chains were stitched by location, so half of the links between flops joined two
  clock groups, whose arrivals lie tens of ps apart, and those links carried 1,889 of the 2,598
  hold buffers. `flow/scan_stitch.tcl` now runs each chain through one clock group after another,
  with the same chain lengths, and 50 links cross groups;
- from global route to the routed design, hold on paths between groups fell by up to 11.7 ps
  and on the scan links inside a group by at most 3.9 ps. `flow/hold_groups.tcl` repairs the
  first to 16 ps and leaves the second at 12 ps, and the scan ports, whose long first wire the
  estimate doubled, to 28 ps;
- `make hold-classes` shows every hold endpoint by class, routed and against global route.

What closed the skew and the hold correlation in release 1.0 (runs, full-03):

- the tree builder balanced the 48 clock gates coarsely, so their register groups lay up to
  52 ps apart. `flow/cts_balance.tcl` moves each gate to the tree net that brings its group to
  the mean arrival, which took `clk` skew from 66.3 ps (eco-01) to 48.7 ps;
- every flow session read the SDC before its parasitics, and each port budget takes its
  reference register when the SDC is read. With the SPEF read first, the flow's final hold
  figures equal sign-off's within 0.6 ps in both modes at SS and FF.

Open items and known weaknesses:

- hold at FF passes by 10.4 ps, so a chip top whose flat timing reads 4 to 6 ps worse keeps at
  least 4 ps (Integration notes, Open items). The margins rest on the losses of four routed runs
  (full-03, scan-01, hold-02, hold-03); a run whose estimate misses by more would show it in
  `make hold-classes`;
- 1,259 hold buffers remain, most on paths from input ports (465) and between registers (645),
  which the port budgets and the group margin call for. ASAP7's delay cells (HB*), which the
  platform's don't-use list bars, were not freed or tried;
- the skew balance is judged on placement parasitics; with 10.8 ps to spare it was not taken up
  again;
- the estimate before routing put about twice the extracted capacitance on a long scan port net
  (hold-02), which is what the margins cover; the estimate's layer values were not calibrated
  against the extraction. `make hold-classes` takes the global route figures from a session that
  routes the stage's database again, not from the stage's own session;
- setup at SS came out between +26.4 and +35.9 ps in the routed trials (scan-01, hold-02,
  hold-03), which differ only in their hold margins, so the +33.1 ps of release 1.1 is one draw
  of that spread above the +25 ps target;
- the macro timing and power rest on typical-only fakeram views and are estimates. With the
  requirements' macro power alone the drop would be about 0.58% and 0.75% (Specification,
  Power and IR drop);
- the Murphi models run with `make model` and are not in CI (about four minutes each).

Known weaknesses of the release 1.4 fix (runs, cancel_01_fix):

- the global route of the six nets does not count the start's wires, so their guides see an
  empty die; the router's first pass met 8 violations between new and held wires, which it
  cleared in the next pass, and it writes no report of that first pass, so they were not read;
- the fix path's routed slack (+749.0 ps setup at SS, +80.5 ps hold at FF, cancel-03) comes
  from OpenSTA on the flow's extraction, not from sign-off, which reports only its worst paths;
  those lie elsewhere and did not move;
- as in release 1.3, the routing session takes the non-default rules off, so new wires keep the
  LEF's spacing from clock wires, not the clock rule's double spacing;
- none of the mutants that sign-off draws lands on the changed line; nine hand-made mutants of
  it (`make cancel-line-mutants`, cancel-03) are each caught by the bench, two of them (the term
  dropped, and the term's OR made an XOR) by the `reserved_bits` and random runs alone, and
  the loss of the fix shows as 180 errors of the `reserved_bits` run on release 1.2's RTL. The
  line mutants run in CI (about three minutes), not in `make signoff`. The cancel case runs first
  after power-up in that run, since its throttle section needs the first refill tick period,
  and the bench prints only its first 20 failures;
- the spare share of the spare report still counts the two used spares;
- the routing session's pass loop and violation report, and the final-report rules of
  `cancel.mk`, repeat those of the spare stage, and the fix timing's six opening lines (read the
  database, Liberty and the SPEF of each corner) repeat the final report's (the `duplicates`
  listing of the change).

Known weaknesses of release 1.3 (runs, spares_01_islands):

- the routing session takes the non-default rules off the clock nets, since the router reads
  their pin vias back without taper and flags the rule's spacing at every pin; the new wires
  therefore keep the tech rules' spacing from the clock wires, not the rules' double spacing, and
  a rerouted net with such a rule keeps no taper marks. Sign-off holds every net to the LEF's
  spacing as well;
- 8 of the 32 changed start nets are named by the nearest violation of the pass reports, since
  the router moved them inside a violation's window without a violation of their own; the
  router writes no report of its first pass (365 violations, all between new and held wires);
- the router's own check of the spliced routing over the whole die flags 6 spots on new or
  changed wires and 249 among untouched start wires, where sign-off's routing check and the DRC
  deck find none. The 249 stand on release 1.2's database too, and every flag lies on a line
  about 4 um beyond one of the checker's windows, where it reads a via without the wire beside
  it; with another window grid each flag moves. The stage does not run it, and a metal-only fix
  goes by sign-off's routing check and the deck (runs, spares_01_islands);
- 29 of the 37 spare flops hang on gated `clk` leaves, because the 290 flops of the free-running
  tree stand in the middle of the band and a wire from there would put a spare flop at the west
  end or in a channel after the latest start flop. A fix that needs the free-running clock moves
  the clock pin by metal;
- the spare flops' clock window is checked at the placement estimate before routing; the routed
  skew comes from the targets script after routing;
- the largest distance to a complete island is 24.60 um, 0.4 um inside the limit;
- the `reserved_field` case's refill-tick guard now runs in the one run the bench allows for the
  case (`+tick_phase=24500`), so sign-off no longer runs the case at its natural tick phase; by
  hand without the plusarg it passes. The bench's monitor records no transfer in the four edges
  around a core reset, so the other runs do not check those transfers; the case samples them
  itself.

Known weaknesses of the release 1.2 ECO (runs, eco-02):

- the detailed router swept the whole die for the ECO and reworked 188 nets of release 1.1
  besides the 11 new ones, 129 of them clock-tree nets. They were classed by name and place,
  and their timing rests on the sign-off as a whole. The 248 violations of the router's first
  pass were not read, since it reports only at the end, when none were left;
- hold on the new paths was padded at the placement estimate with the flow's margins, not at
  global route;
- none of the 50 mutants that sign-off drew lands on the two new RTL lines. Five hand-made
  mutants of those lines, each run once in a scratch copy outside the project's scripts, were
  caught by the `reserved_field` run;
- a gate that skipped the token of a reserved-bit reject fails the `reserved_field` case's
  one-token check but was never run as a mutant;
- the random mix now draws the reserved field for every message, so its seed-1 sequence differs
  from release 1.1's after the first message.

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, jq and, for `make model` only, rumur. A full `make signoff` took 153 minutes on
8 threads for releases 1.1 to 1.3 in series; with release 1.4 it runs two sign-offs at a time in
the background at 7 threads beside the builds and own scripts, and took 157 minutes for all
four configurations from a clean checkout (rel-1.4), most of it in the detailed routings and
the sign-offs.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants of release 1.1's, the ECO's and release 1.4's configurations (the spare configuration has release 1.2's design and bench, so CI runs its function checks once, under `risk_gate_eco`); the hand-made mutants of release 1.4's changed line; the flow through placement with its checks; `signoff --early` on the placed database; the floorplan and scan targets, and that check failing on a bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make final` | the clock tree with its gate balance, routing, fill, the final report of both modes, the routed picture and the GDS |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and an SDC per mode, then the abstract against flat timing |
| `make signoff` | everything above from a clean checkout, every check of `signoff/risk_gate.toml` in both modes at every corner, then the project's own scripts (`make check-own`: scan shift, four-state reset, targets and the 256x128 search) and the hand-off SDC check; then the same for the ECO with `signoff/risk_gate_eco.toml`, `make eco-check-own`, `make eco-check-floorplan` and `make eco-check-handoff`, for the spares (`make spares-own`, `make spares-check-handoff`) and for release 1.4 (`make cancel-own`, `make cancel-check-handoff`); two sign-off runs at a time go in the background while the own scripts and the next stages run |
| `make check-handoff` | after `make signoff`: each hand-off SDC read alone in OpenSTA, its port slacks against sign-off's at SS and FF in both modes (`make signoff` runs it) |
| `make check-own-bad` | each own script seen to fail on its bad input; `make check-handoff-bad` and `make check-abstract-bad` do the same for the hand-off checks |
| `make latency-figure` | the verdict latency figure and table of Verdict latency, from the bench on the RTL and the routed netlist |
| `make ir-macro-power` | after `make signoff`: OpenROAD's own drop analysis with and without the macro views' power, for comparison |
| `make hold-classes` | after `make final`: every hold endpoint's worst path by class in both modes at SS and FF, and at FF against the global route estimate |
| `make clock-arrivals` | after `make final`: the late clock arrivals at the flops of `clk` and `rp_clk` at SS and at FF, each corner in a session of its own; skew, insertion and mean, judged by nothing (the targets script judges SS) |
| `make eco-source` | the RTL and bench patches of `eco/reserved_field` applied to a copy of the sources in `build/eco/reserved_field/src` |
| `make eco-stage` | the ECO stage on release 1.1's routed database, in variant `eco` of `build/eco/reserved_field/flow`, with its own chain list |
| `make eco-final` | the ECO database's final report of both modes, routed picture and GDS; `make eco-synth` synthesizes the patched RTL, the netlist that equiv compares |
| `make eco-views` | release 1.2's hand-off views and the abstract check, as `make views` does for release 1.1 |
| `make eco-function` | signoff lock, design, bench, coverage and mutants of `signoff/risk_gate_eco.toml` (run by `make ci`) |
| `make spares-signoff` | the spare stage, its final report, views, `signoff/risk_gate_spares.toml`, the own scripts on the spare database (`make spares-check-own`, `make spare-check-floorplan`, `make spare-report` and their bad cases) and `make spares-check-handoff`; part of `make signoff` |
| `make spares-stage` | the spare stage on release 1.2's routed database, in variant `spares` of `build/eco/spare_cells/flow`: islands; routing of the new nets and the spare flops' clk leaves in the router's incremental passes, which hold every start wire, and DRC passes, which change a start net only where a violation names it; the list of changed start nets with their violations; the splice into the placed DEF; fill and its own chain list |
| `make spares-final` | the spare database's final report of both modes, routed picture, picture of the islands and GDS; `make spares-views` builds its hand-off views |
| `make spare-report` | the islands with their place and cells by type; fails on a loaded spare output, an untied spare input, a spare without `dont_touch`, an incomplete island, a spare flop off a `clk` leaf or a cell farther than 25 um from a complete island; `make spare-report-bad` shows it failing |
| `make spare-check-floorplan` | the floorplan and scan check on the spare database, with tied spare flops set aside; `make spare-check-floorplan-bad` shows an unstitched flop that is not a spare failing |
| `make cancel-source` | release 1.2's patches and `eco/cancel_reserved`'s RTL and bench patches applied to a copy of the sources in `build/eco/cancel_reserved/src`; `make cancel-synth` synthesizes it, the netlist that equiv compares |
| `make cancel-stage` | the cancel fix on release 1.3's routed database, in variant `cancel` of `build/eco/cancel_reserved/flow`: the splice and taps found by query, two spares of one island rewired, the six changed nets routed alone below V4 with every other wire held, the list of spares used, the layer check of every changed net, the splice, and the fill count against the start's |
| `make cancel-final` | the cancel database's final report of both modes, routed picture, picture of the fix and GDS; `make cancel-views` builds its hand-off views |
| `make cancel-signoff` | `signoff/risk_gate_cancel.toml`, then `make cancel-own` (scan shift, four-state reset of the patched RTL, targets, no 256x128, floorplan and scan check, spare report with the list of used spares, and its bad cases) and `make cancel-check-handoff`; `make cancel-function` runs its function checks (run by `make ci`) |
| `make cancel-fix-timing` | the fix path's worst setup slack at SS and hold slack at FF through each used spare, on the routed cancel database with extracted wires |
| `make cancel-latency-figure` | the verdict latency figure and table of release 1.4, from the patched RTL and bench and the cancel netlist, in `build/latency_cancel` |
| `make cancel-line-mutants` | nine hand-made mutants of release 1.4's changed line, each through the 12 runs of the patched bench; fails on a survivor, a failing unmutated copy or a run without a result; `make cancel-line-mutants-bad` shows it failing on a mutant equivalent to the line |
| `make spare-report-unlisted-bad` | the spare report failing on a spare that is loaded but not on the list of used spares |
| `make model` | the Murphi models, outside CI |

`build/` holds every result and is never committed. Release 1.1's figures above come from run
full-04, release 1.2's from runs eco-02 and rel-1.2 and release 1.3's from runs spares-06 and
rel-1.3, which `runs/runs.rst` lists with the other runs and their records. `runs/signoff.csv`
holds the figures that sign-off's record check compares against: full-04's for `risk_gate`,
eco-02's for `risk_gate_eco`, spares-06's for `risk_gate_spares` and cancel-02's for
`risk_gate_cancel`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `risk_gate` |
| `tb/` | testbench, reference model, macro models |
| `tests/cases/` | directed bench cases and bad inputs for the project's checks |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configurations of release 1.1, of the ECO, of the spare cells and of the cancel fix, locked limits, pending list |
| `eco/reserved_field/` | release 1.2's ECO: RTL and bench patches, design.json, the ECO stage and its make rules |
| `eco/spare_cells/` | release 1.3's spare stage: placement, routing with start wires held, the list of changed nets, splice, fill, its make rules and own checks |
| `eco/cancel_reserved/` | release 1.4's metal-only fix: RTL and bench patches, design.json, the edit, routing, layer check and finish of its stage, its picture, the fix path's routed timing, the mutants of the changed line and make rules |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | table and records of the runs |
