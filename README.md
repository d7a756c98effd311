# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is laid out flat on
ASAP7 for 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/rel15_routed.png)

The picture is the routed design of run rel-1.5, the clean-checkout build of release 1.5:
macro rows on the north (trader limits and counters) and south (trader limits and firm
positions) edges, the pipeline in the band between them, the gateway pins on the west edge,
verdict and cancel pins on the east edge and the register port on the north edge.

## Status

**Release 1.5 is not signed off.** It is a new layout of the whole block, with four function
faults of release 1.4 mended in the RTL, the functions of releases 1.2 and 1.4 in the RTL from
the start, and the memory paths timed at the kit's own corner spread. One `make signoff` from a
clean checkout (run rel-1.5, built from commit 1ab8baf and signed off at f732597, which adds the
abstract check's listed misses) passed 28 sign-off checks and failed two:

- `clocks` failed on one clock pin, `u_arbiter.firm_we_low[0]`, at 60.64 ps of slew at TT
  against 60 ps, in both modes. It is listed in `signoff/pending`;
- `record` failed because `runs/signoff.csv` still held release 1.1's figures. `signoff run
  --record` on the same build renewed them and gave SIGNOFF OPEN, 28 checks passed and `clocks`
  open (runs, release_1_5).

Of the project's own scripts, the scan shift through all nine chains, the four-state reset
simulation and the 256x128 search passed. The targets script missed `clk` skew (63.9 ps against
the project's 50 ps) and the starting utilization (0.5652 of the frozen outline against 0.52),
the hand-off SDC check read the slacks of all 249 ports on `clk` 2.43 to 2.45 ps off sign-off's
at SS (against 2 ps), and the fast timing abstract reads `scan_out[3]` 5.28 ps optimistic (against 5 ps). Each of these
stands in `signoff/pending` with its figure and cause. No `--release` was run. Releases 1.0 to
1.4 stay signed off at their commits.

| release | commit | what it brought | clean-checkout run |
|---|---|---|---|
| 1.0 | 9f64ab2 | the block signed off at its targets | release-1.0: 53 min, SIGNOFF PASS, `--release` PASS |
| 1.1 | d801284 | hold margin for the chip top, the scan hold buffers recovered at their cause | rel-1.1: 62 min, SIGNOFF PASS, `--release` PASS |
| 1.2 | 4c2247e | a gateway message with reserved bits 31:28 set is rejected for format, as an ECO on release 1.1's routed database | rel-1.2: 80 min for both configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.3 | 851cfc1 | 37 islands of spare cells on release 1.2's routed database, for metal-only fixes | rel-1.3: 153 min for three configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.4 | 51b0d0a | an order cancel is no longer rejected for its reserved bits, as a metal-only fix from two spares of release 1.3 | rel-1.4: 157 min for four configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.5 (open) | 1ab8baf, f732597 | a new layout: register port reset, refill ticks and rate window mended, memory derate from the kit's spread | rel-1.5: 88 min with one interruption, SIGNOFF FAIL on one clock pin's slew and the old record; not released |

## Release 1.5

The RTL changes four functions, each covered by a bench case that fails on release 1.4's RTL and
passes here (Interface of risk_gate gives the rules):

- a register request raised as a two-edge `rp_rst_n` pulse ends ran twice (two mass cancels
  for one firm kill set write). The port now passes no request while the early output of its
  reset synchronizer or its reset is high (`rp_reset` run);
- the port's reset opened the request word's clock gate and loaded the pins into a word that
  the core could still take, so an access nobody requested could run. The gate no longer opens
  on reset (`core_reset` run, 17 reset phases around the end of the sweep);
- a `REFILL_SHIFT` write refilled every bucket, since T was `C >> REFILL_SHIFT`. T is now a
  tick counter with a refill phase that carries across a write (`throttle` run);
- a trader idle for about a multiple of 2^32 window units reopened its old window. Each trader
  has an age from 0 to 2 in two flops, set to 2 by a core reset, and a window is held to 2^30
  units (`limits` run).

A reader's guesses in Interface of risk_gate and the specification were also settled: WO reads,
RO writes, a bound of 7 `rp_clk` cycles on an access, when a waiting output item is presented,
which register writes wait for queue space, that the gateway need not hold `gw_data`, and that a
high `rp_ack` stays high through a core reset until `rp_req` falls.

The fakeram views are typical only. The SDC now scales their delays by 1.60 late and 0.66 early,
the kit's LVT spread from TT to SS (1.515) and FF (0.696) with the 5% OCV on top (`make
corner-spread`), where it took 1.10 and 0.90. `make macro-paths` times the memory paths in both
modes at SS and FF on the routed design. These figures are estimates:

| memory paths of rel-1.5 (estimates) | setup at SS | hold at FF |
|---|---|---|
| trader counters into the trader lane | +30.4 ps | +21.1 ps |
| firm positions into the checkers and forward registers | +21.9 ps | +18.8 ps |
| trader limits | +567.8 ps | +95.0 ps |
| session throttle | +247.0 ps | +15.7 ps |

The ages take the netlist from 20,567 to 29,297 cells after synthesis, so the frozen outline of
194.400 x 162.000 um is 0.5652 full as the plan counts it. At that density timing-driven global
placement diverged and placement now runs without it, and the planned size is corrected to
33,000 routed cells (Specification of risk_gate, Budgets). Runs rg15-01, gp-01, rg15-02 and cts-03
found these changes (runs, rg15_01_new_layout).

| target (Requirements, Targets) | rel-1.5 | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +13.4 ps at SS in `func` (+822.9 ps in `shift`) | met |
| hold at SS and FF, 8 ps uncertainty | +27.7 ps at SS, +18.0 ps at TT, +10.2 ps at FF, both modes | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | every port path met in sign-off; port registers within 35.9 ps of the mean (at most 58.8) | met |
| one message every two cycles | 2.0 cycles per message, bench workload | met |
| verdict latency at most 7 cycles | 7 cycles in the bench, RTL and netlists | met |
| starting utilization 52% | 51.68% at RTL freeze, when the outline was fixed; 56.52% for release 1.5's netlist in that outline | missed, listed |
| outline 1.2 to 1 | die 194.400 x 162.000 um, as frozen | met |
| about 50,000 cells as placed, corrected to 33,000 routed | 33,532 routed (29,297 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in the build | met |
| SLVT at most 35% of cells | 9.0% | met |
| static IR drop within 2% on VDD and VSS | 1.90% at 86.87 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 99.5% and 99.6%; mutants 28 of 30 and 20 of 20 caught | met |
| clock pin slew at TT (sign-off, ASAP7 60 ps) | 60.64 ps at one pin of 5,264 | missed, listed |
| clock skew (the project's own target, 50 ps) | 63.9 ps for `clk` at SS in the targets script (60.1 ps in sign-off); 10.3 ps for `rp_clk` | missed, listed |
| insertion delay (the project's own target, 350 ps) | 315.6 ps `clk`, 171.2 ps `rp_clk` | met |

Open items and known weaknesses of release 1.5:

- the release is not signed off: one clock pin is 0.64 ps over the slew limit at TT, on a flop
  that hangs directly on a first-level buffer of the ungated tree. A scripted move of that flop
  to a leaf buffer on the routed database is the likely fix and was not tried;
- `clk` skew lies inside the ungated tree of 325 flops, whose leaves the tree builder set up to
  56 ps apart. Sink clusters of 25 um brought it from 64.0 to 54.6 ps (rg15-02); with the 20%
  slew margin the clean build read 60.1 ps in sign-off. Balancing the ungated leaves like the
  clock gates did not help at the tree (cts-03);
- the hand-off SDC's port budgets sit 2.44 ps off sign-off's at SS on every port timed on `clk`
  (249 ports), which points at the reference register of the views' `clk` budgets; the cause was not traced, and the
  hand-off checks at FF and in shift did not run, since the target stops at the first failure;
- the fast timing abstract reads `scan_out[3]` 5.28 ps optimistic on a path with 523 ps of slack;
- the clean build was interrupted once: a stray kill stopped make while the router ran. The
  router finished and wrote its database, the rest of that make rule (fill and the routed copy)
  was run by hand with the same command, and `make signoff` resumed from there (runs,
  release_1_5);
- setup WNS at SS fell from +45.6 ps (rg15-01, timing-driven placement on a larger die) to
  +13.4 ps; the worst paths are the register read word and the firm forward candidates behind
  the macro read at the new derate;
- the trader age's step on a window roll-over can't be reached in simulation (2^40 cycles), so
  three lines of `rg_trader_lane` stay uncovered and two mutants of `age_once` survive; the
  window cap of 2^30 is shown only through written window starts;
- the memory derate applies at every corner, so it overstates the macros' early delay at SS and
  their late delay at FF;
- the proc that reads `signoff/pending` in the targets script repeats that of the floorplan check
  (the `duplicates` listing of the change).

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, jq and, for `make model` only, rumur. A full `make signoff` from a clean checkout takes
about 80 minutes on 8 threads, most of it in detailed routing (about 44 minutes) and in sign-off,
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
which release 1.5 replaces. Their scripts, patches and configurations stay in `eco/` and
`signoff/risk_gate_eco.toml`, `signoff/risk_gate_spares.toml` and
`signoff/risk_gate_cancel.toml`, outside the build and CI, and run at commit c629fb0.
`runs/runs.rst` lists every run with its record, and `runs/signoff.csv` holds the figures that
sign-off's record check compares against (rel-1.5's for `risk_gate`).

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
| `eco/` | the stages of releases 1.2 (`reserved_field`), 1.3 (`spare_cells`) and 1.4 (`cancel_reserved`), outside the build since release 1.5 |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | table and records of the runs |
