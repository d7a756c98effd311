# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is laid out flat on
ASAP7 for 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/rel16_routed.png)

The picture is the routed design of run rel-1.6, the clean-checkout build of release 1.6:
macro rows on the north (trader limits and counters) and south (trader limits and firm
positions) edges, the pipeline in the band between them, the gateway pins on the west edge,
verdict and cancel pins on the east edge and the register port on the north edge.

## Status

**Release 1.6 is signed off.** It is a new layout of the whole block. The RTL mends four function
faults of release 1.4, holds the functions of releases 1.2 and 1.4 from the start, and keeps the
rate window's wrap state in the trader counter macros through a window refresh, so the netlist
fills the frozen outline at the planned 52%. The memory paths are timed at the kit's own corner
spread. One `make signoff` from a clean checkout (run rel-1.6, built from commit 43c9ead) passed
every sign-off check but `record`, which compared against release 1.5's figures. `signoff run
--record` on that build renewed `runs/signoff.csv`, and `make signoff` and `signoff run
--release` then passed at commit e052e96 (runs, release_1_6). Every own script and hand-off
check passed, and `signoff/pending` is empty.

| release | commit | what it brought | clean-checkout run |
|---|---|---|---|
| 1.0 | 9f64ab2 | the block signed off at its targets | release-1.0: 53 min, SIGNOFF PASS, `--release` PASS |
| 1.1 | d801284 | hold margin for the chip top, the scan hold buffers recovered at their cause | rel-1.1: 62 min, SIGNOFF PASS, `--release` PASS |
| 1.2 | 4c2247e | a gateway message with reserved bits 31:28 set is rejected for format, as an ECO on release 1.1's routed database | rel-1.2: 80 min for both configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.3 | 851cfc1 | 37 islands of spare cells on release 1.2's routed database, for metal-only fixes | rel-1.3: 153 min for three configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.4 | 51b0d0a | an order cancel is no longer rejected for its reserved bits, as a metal-only fix from two spares of release 1.3 | rel-1.4: 157 min for four configurations, SIGNOFF PASS for each, `--release` PASS for each |
| 1.5 (not released) | 1ab8baf, f732597 | a first new layout with register port reset, refill ticks and rate window mended, trader ages in flops | rel-1.5: 88 min with one interruption, SIGNOFF FAIL on one clock pin's slew and the old record |
| 1.6 | e052e96 | release 1.5's function with the window refresh in place of the trader ages, laid out anew at 52%; the clock tree, port buffers and own checks repaired | rel-1.6: 90 min to SIGNOFF FAIL on the old record alone, then `--record`; `make signoff` again in 16 min, SIGNOFF PASS, `--release` PASS |

## Release 1.6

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
- a trader idle for about a multiple of 2^32 window units reopened its old window. A window
  refresh now visits one trader every 64 cycles in a slot boundary that issues nothing and moves
  a window start that lies 2^30 or more units back to 2^31 units back, and the window length is
  held to 2^30 units (`limits` run, cases `trader_age` and `window_refresh`).

The refresh costs a saturated link one slot in 32,768, and it replaces the 2,048 trader age
flops of release 1.5, which had filled the frozen outline to 56.5%. The netlist now has 21,346
cells after synthesis and fills the outline to 0.5199 as the plan counts it.

The fakeram views are typical only. The SDC scales their delays by 1.60 late and 0.66 early,
the kit's LVT spread from TT to SS (1.515) and FF (0.696) with the 5% OCV on top (`make
corner-spread`). `make macro-paths` times the memory paths in both modes at SS and FF on the
routed design. These figures are estimates:

| memory paths of rel-1.6 (estimates) | setup at SS | hold at FF |
|---|---|---|
| trader counters into the trader lane | +10.2 ps | +19.1 ps |
| firm positions into the checkers and forward registers | +26.1 ps | +17.5 ps |
| trader limits | +542.5 ps | +91.0 ps |
| session throttle | +334.9 ps | +15.8 ps |

The layout repairs what release 1.5's layout missed (runs, rg16_01_refresh_layout):

- at the planned utilization, placement and the clock tree take release 1.4's settings again,
  with timing-driven global placement and the tool's own sink clusters;
- clock tree leaves whose register pins span more than 60 um are split after the tree
  (`flow/cts_leaves.tcl`), and the clock gates are balanced as before;
- the buffers of the north and south pins stand at the edge of the band in line with their pins
  (`flow/port_buffers.tcl`), so the register port's nets no longer cross 80 um of the band,
  which had made the slow abstract 5.03 ps optimistic at `rp_ack`;
- the targets script, the floorplan check and the abstract check read no pending list and fail
  every missed target, and the floorplan check's bad case now also misses the utilization. The
  hand-off check runs every mode and corner before it fails.

| target (Requirements, Targets) | rel-1.6 | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +10.2 ps at SS in `func` (+814.2 ps in `shift`) | met |
| hold at SS and FF, 8 ps uncertainty | +30.7 ps at SS, +17.9 ps at TT, +7.3 ps at FF, both modes | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | every port path met in sign-off; port registers within 13.0 ps of the mean (at most 58.8) | met |
| one message every two cycles | 2.0 cycles per message, bench workload | met |
| verdict latency at most 7 cycles | 7 cycles in the bench, RTL and netlists | met |
| starting utilization 52% | 0.5199 as the plan counts it, in the outline frozen at RTL freeze | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um, as frozen | met |
| about 50,000 cells as placed, corrected to 24,000 routed | 23,566 routed (21,346 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in the build | met |
| SLVT at most 35% of cells | 6.2% | met |
| static IR drop within 2% on VDD and VSS | 1.89% at 86.61 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | met |
| clock pin slew at TT (sign-off, ASAP7 60 ps) | 47.4 ps, worst of 3,230 pins | met |
| clock skew (the project's own target, 50 ps) | 27.0 ps for `clk` and 20.3 ps for `rp_clk` at SS in the targets script | met |
| insertion delay (the project's own target, 350 ps) | 293.4 ps `clk`, 165.5 ps `rp_clk` | met |

Open items and known weaknesses of release 1.6:

- hold at FF is +7.3 ps in sign-off, against +10.2 ps in rel-1.5 and the margin of about 6 ps
  that the flow keeps for the chip top; `make hold-classes` and `make clock-arrivals` were not
  run on release 1.6;
- setup WNS at SS is +10.2 ps, on the trader counter read into the trader lane at the new memory
  derate, so the macro read loop has little room;
- the slow abstract still reads the `rp_*` ports up to 4.07 ps optimistic (the check allows 5
  ps); the port nets still cross the 46 um pin channel, which a Liberty pin lumps into one
  capacitance;
- the cause of release 1.5's 2.44 ps hand-off offset was not confirmed, since its build was not
  kept; on release 1.6 the hand-off SDC agrees with sign-off within 0.04 ps at SS and 1.35 ps
  at FF in both modes;
- the bench shows the forced refresh at one C mod 65,536 mark (C = 65,536 after a core reset)
  and a saturated burst with no refresh waiting at the next, and it checks the exact refresh
  timing only where it knows every slot; where a register slot may sit on either of two
  boundaries, or after `test_mode` has been high, it accepts either window start;
- the memory derate applies at every corner, so it overstates the macros' early delay at SS and
  their late delay at FF;
- `flow/cts_leaves.tcl` creates its buffers with the same six lines as `add_buffer` in
  `flow/cts_macros.tcl`, which it could call (the `duplicates` listing of the change).

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, jq and, for `make model` only, rumur. A full `make signoff` from a clean checkout takes
about 90 minutes on 8 threads, most of it in detailed routing (about 35 to 50 minutes) and in sign-off,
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
which releases 1.5 and 1.6 replace. Their scripts, patches and configurations stay in `eco/` and
`signoff/risk_gate_eco.toml`, `signoff/risk_gate_spares.toml` and
`signoff/risk_gate_cancel.toml`, outside the build and CI, and run at commit c629fb0.
`runs/runs.rst` lists every run with its record, and `runs/signoff.csv` holds the figures that
sign-off's record check compares against (rel-1.6's for `risk_gate`).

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
