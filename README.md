# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is laid out flat on
ASAP7 for 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/rel17_routed.png)

The picture is the routed design of run rel-1.7, the clean-checkout build of release 1.7:
macro rows on the north (trader limits and counters) and south (trader limits and firm
positions) edges, the pipeline in the band between them, the gateway pins on the west edge,
verdict and cancel pins on the east edge and the register port on the north edge.

## Status

**Release 1.7 is signed off.** It is a new layout of the whole block. The RTL mends two faults of
release 1.6's window refresh and holds every function of release 1.6. One `make signoff` from a
clean checkout (run rel-1.7, built from commit 784bec8) passed every sign-off check but `record`, which compared
against release 1.6's figures. `signoff run --record` on that build renewed `runs/signoff.csv`,
and `make signoff` and `signoff run --release` then passed at commit 82f1797 (runs,
release_1_7). Every own script and hand-off check passed, and `signoff/pending` is empty.

| release | commit | what it brought | clean-checkout run |
|---|---|---|---|
| 1.0 | 9f64ab2 | the block signed off at its targets | release-1.0: 53 min, SIGNOFF PASS, `--release` PASS |
| 1.1 | d801284 | hold margin for the chip top, the scan hold buffers recovered at their cause | rel-1.1: 62 min, SIGNOFF PASS, `--release` PASS |
| 1.2 | 4c2247e | a gateway message with reserved bits 31:28 set is rejected for format, as an ECO on release 1.1's routed database | rel-1.2: 80 min for both configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.3 | 851cfc1 | 37 islands of spare cells on release 1.2's routed database, for metal-only fixes | rel-1.3: 153 min for three configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.4 | 51b0d0a | an order cancel is no longer rejected for its reserved bits, as a metal-only fix from two spares of release 1.3 | rel-1.4: 157 min for four configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.5 (not released) | 1ab8baf, f732597 | a first new layout with register port reset, refill ticks and rate window mended, trader ages in flops | rel-1.5: 88 min with one interruption, SIGNOFF FAIL on one clock pin's slew and the old record |
| 1.6 | e052e96 | release 1.5's function with the window refresh in place of the trader ages, laid out anew at 52%; the clock tree, port buffers and own checks repaired | rel-1.6: 90 min to SIGNOFF FAIL on the old record alone, then `--record`; `make signoff` again in 16 min, SIGNOFF PASS, `--release` PASS |
| 1.7 | 82f1797 | the window refresh beside the slots, so a saturated link keeps every slot, and no refresh write after a read in `test_mode`; laid out anew with slews repaired to a margin at global route | rel-1.7: 61 min to SIGNOFF FAIL on the old record alone, then `--record`; `make signoff` again in 12 min, SIGNOFF PASS, `--release` PASS |

## Release 1.7

The RTL mends two faults of release 1.6's window refresh, each covered by bench cases that fail
on release 1.6's RTL and pass here (Interface of risk_gate, Checks, Trader limits, gives the
rules):

- a refresh took a boundary at which no slot issued, and one still waiting at a C mod 65,536
  mark held `gw_ready` low for a boundary, so a saturated link lost a slot at that mark. The
  refresh now runs beside the slots in the trader lane: it reads its bank at an odd edge and
  writes the low half of the entry at the next one, only when no slot around it uses the bank,
  and it never takes a slot. Without back-pressure and with single-slot messages one message
  is accepted every two cycles (`limits` run, cases `window_refresh`, `refresh_bank_load` and
  `refresh_retry`);
- a refresh issued in the last cycles of `test_mode` read a disabled macro and wrote its unknown
  word back over the trader's counters. A refresh whose read was taken with `test_mode` high now
  writes nothing (`regport` run, case `refresh_test_mode`).

The four function mends of release 1.6 stand, and their cases pass: the register port's reset
gating (`rp_reset` run), the request word's gate (`core_reset` run), the refill ticks
(`throttle` run) and the rate window's wrap (`limits` run, cases `trader_age` and
`window_refresh`). Two further cases catch mutants that another draw of the mutant check found
alive (`forward_limits` in the `contention` run, `session_age_clear` in the `throttle` run).

The refresh needs a 64-bit refresh word, a bank select and separate write enables for the two
halves of each trader counter bank. The netlist has 21,905 cells after synthesis and fills
the frozen outline to 0.5229 as the plan counts it.

The fakeram views are typical only. The SDC scales their delays by 1.60 late and 0.66 early,
the kit's LVT spread from TT to SS (1.515) and FF (0.696) with the 5% OCV on top (`make
corner-spread`). `make macro-paths` times the memory paths in both modes at SS and FF on the
routed design. These figures are estimates:

| memory paths of rel-1.7 (estimates) | setup at SS | hold at FF |
|---|---|---|
| trader counters into the trader lane | +60.3 ps | +15.9 ps |
| firm positions into the checkers and forward registers | +55.5 ps | +11.5 ps |
| trader limits | +547.2 ps | +82.2 ps |
| session throttle | +329.8 ps | +19.8 ps |

The layout keeps release 1.6's flow and changes two steps (runs, rg17_01_refresh_beside):

- the global route stage's own repair keeps slews to 80% of the Liberty limit, ahead of its
  hold repair, since routed wires loaded a long net 10 to 20% more than the estimate (a scan
  link read 347 ps against the 320 ps limit in the first layout);
- the views' derated SDF puts each pin pair's unconditional delay ahead of its conditions, since
  the reader gave the unconditional delay to a condition written before it, which had made the
  fast abstract 5.14 ps optimistic at `cx_ready`.

| target (Requirements, Targets) | rel-1.7 | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +43.1 ps at SS in `func` (+799.7 ps in `shift`) | met |
| hold at SS and FF, 8 ps uncertainty | +11.8 ps at SS, +7.9 ps at TT, +3.2 ps at FF, both modes | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | every port path met in sign-off; port registers within 15.5 ps of the mean | met |
| one message every two cycles | 2.0 cycles per message, bench workload; no slot lost at a C mod 65,536 mark (`window_refresh`) | met |
| verdict latency at most 7 cycles | 7 cycles in the bench, RTL and netlists | met |
| starting utilization 52% | 0.5229 as the plan counts it, in the outline frozen at RTL freeze | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um, as frozen | met |
| about 50,000 cells as placed, corrected to 24,000 routed | 23,885 routed (21,905 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in the build | met |
| SLVT at most 35% of cells | 11.8% | met |
| static IR drop within 2% on VDD and VSS | 1.90% at 86.69 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | met |
| clock pin slew at TT (sign-off, ASAP7 60 ps) | 49.5 ps, worst clock pin | met |
| clock skew (the project's own target, 50 ps) | 37.5 ps for `clk` and 14.6 ps for `rp_clk` at SS in the targets script | met |
| insertion delay (the project's own target, 350 ps) | 289.8 ps `clk`, 166.9 ps `rp_clk` | met |

Open items and known weaknesses of release 1.7:

- hold at FF is +3.2 ps in sign-off, on the port path from `rp_we` to `u_regport.cross_write`,
  under release 1.6's +7.3 ps and under the margin of about 6 ps that the flow keeps for the chip
  top, so at a chip top that times it 4 to 6 ps worse the path can miss hold. At global route it
  read +13.0 ps, under the 16 ps to which the flow repairs port paths, and it lost 9.8 ps to the
  routed clock arrivals of its capture register and of the port's reference register. `make
  hold-classes` and `make clock-arrivals` were not run on release 1.7;
- a refresh needs its bank free at its read and its write, and the banks are single-port. A
  link that uses one bank in nearly every slot holds the refresh of that bank's traders, and
  the window outcome stays exact only while every trader is visited at least once in 2^31 units
  (about 43 minutes at 850 MHz). No refresh ever takes a slot, so such a link would wrap a start
  rather than lose throughput;
- the slow abstract reads the `rp_*` ports up to 3.54 ps at FF and 3.34 ps at SS optimistic (the check allows 5 ps);
  the port nets cross the 46 um pin channel, which a Liberty pin lumps into one capacitance;
- the bench accepts either of two window starts where the place of a register slot decides a
  refresh next to an access of the same trader (2 refreshes over the twelve runs); it drives no
  case in which `test_mode` is high only at a refresh's write edge; and its admission check
  leaves out boundaries near register accesses, resets and nearly full queues;
- mutant 103 of the default draw is counted caught as hung: the `contention` run reports the
  fault at once but runs to its watchdog, past the tool's time limit;
- the Murphi pipeline model does not include the window refresh;
- the memory derate applies at every corner, so it overstates the macros' early delay at SS and
  their late delay at FF;
- `flow/cts_leaves.tcl` creates its buffers with the same six lines as `add_buffer` in
  `flow/cts_macros.tcl`, which it could call.

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, jq and, for `make model` only, rumur. A full `make signoff` from a clean checkout takes
about 60 to 90 minutes on 8 threads, most of it in detailed routing (about 35 to 50 minutes) and in sign-off,
which runs in the background at 7 threads beside the project's own scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants; the flow through placement with its checks; `signoff --early` on the placed database; the floorplan and scan targets, and that check failing on a bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make final` | the clock tree with its gate balance, routing, fill, the final report of both modes, the routed picture and the GDS |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and an SDC per mode, then the abstract against flat timing |
| `make signoff` | everything above but the final report and picture, from a clean checkout; every check of `signoff/risk_gate.toml` in both modes at every corner in the background, the project's own scripts (`make check-own`: scan shift, four-state reset, targets and the 256x128 search), `make macro-paths`, then the hand-off SDC check |
| `make check-handoff` | after `make signoff`: each hand-off SDC read alone in OpenSTA, its port slacks against sign-off's at SS and FF in both modes |
| `make check-own-bad` | each own script seen to fail on its bad input; `make check-handoff-bad` and `make check-abstract-bad` do the same for the hand-off checks |
| `make macro-paths` | after `make final`: the worst setup slack from each store's read data and the worst hold slack at its macro inputs, in both modes at SS and FF, each corner in a session of its own (estimates, since the macro views are typical only) |
| `make corner-spread` | the kit's LVT delay spread from TT to SS and FF, from which the SDC takes the memory derate |
| `make latency-figure` | the verdict latency figure and table of Verdict latency, from the bench on the RTL and the routed netlist |
| `make ir-macro-power` | after `make signoff`: OpenROAD's own drop analysis with and without the macro views' power, for comparison |
| `make hold-classes` | after `make final`: every hold endpoint's worst path by class in both modes at SS and FF, and at FF against the global route estimate |
| `make clock-arrivals` | after `make final`: the late clock arrivals at the flops of `clk` and `rp_clk` at SS and at FF, each corner in a session of its own |
| `make model` | the Murphi models, outside CI |

`build/` holds every result and is never committed. The stages of releases 1.2 to 1.4 (the
ECO, the spare cells and the metal-only cancel fix) were built on release 1.1's routed database,
which releases 1.5 to 1.7 replace. Their scripts, patches and configurations stay in `eco/` and
`signoff/risk_gate_eco.toml`, `signoff/risk_gate_spares.toml` and
`signoff/risk_gate_cancel.toml`, outside the build and CI, and run at commit c629fb0.
`runs/runs.rst` lists every run with its record, and `runs/signoff.csv` holds the figures that
sign-off's record check compares against (rel-1.7's for `risk_gate`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `risk_gate` |
| `tb/` | testbench, reference model, macro models |
| `tests/cases/` | directed bench cases and bad inputs for the project's checks |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending list; the configurations of releases 1.2 to 1.4, which run at c629fb0 |
| `eco/` | the stages of releases 1.2 (`reserved_field`), 1.3 (`spare_cells`) and 1.4 (`cancel_reserved`), outside the build since release 1.5, run at c629fb0 |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | table and records of the runs |
