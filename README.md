# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is laid out flat on
ASAP7 for 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/rel18_routed.png)

The picture is the routed design of run rel-1.8, the clean-checkout build of release 1.8:
macro rows on the north (trader limits and counters) and south (trader limits and firm
positions) edges, the pipeline in the band between them, the gateway pins on the west edge,
verdict and cancel pins on the east edge and the register port on the north edge.

## Status

**Release 1.8 is signed off.** It is a new layout of the whole block. The RTL mends two faults of
release 1.7's window refresh, the flow repairs the port hold paths after global route's last
routing, and every function of release 1.7 stands. One `make signoff` from a clean checkout (run
rel-1.8, built from commit a1fd355) passed every check but the four that run the bench, since the
clone's bench was still release 1.7's. `signoff run --record` on that build, at the new bench,
passed and renewed `runs/signoff.csv`, and `make signoff` and `signoff run --release` then passed
at commit 3993a89 (runs, release_1_8). Every own script and hand-off check passed, and
`signoff/pending` is empty.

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
| 1.8 | 3993a89 | a window refresh that a link with free edges cannot hold and that keeps the counts of a multi-slot message, and the port hold paths repaired to 20 ps after global route; laid out anew | rel-1.8: 70 min to SIGNOFF FAIL on the bench of release 1.7 alone, then `--record` at the new bench; `make signoff` again in 15 min, SIGNOFF PASS, `--release` PASS |

## Release 1.8

The RTL mends two faults of release 1.7's window refresh, each covered by bench cases that fail
on release 1.7 and pass here, and the flow mends one hold margin, covered by global route's own
check, which stops the stage when a port path is left under 20 ps, and by sign-off's hold at FF
(+3.2 ps in release 1.7). Interface of risk_gate, Checks, Trader limits, gives the rules:

- a refresh is issued at any boundary edge whose slot leaves its bank free and writes an aged
  start at the first later such edge, and a commit of its trader that lands in between cancels
  the write. An accepted cancel moves an aged start itself. A message of two or more slots that
  meets its trader's refresh therefore keeps its counts (`limits` run, case
  `refresh_multi_slot`, and `make bench-checkers` at 2 and 3 firm checkers), and a link that
  leaves a bank free at some boundary edges no longer holds its refreshes (`limits` run, cases
  `refresh_bank_pattern`, `refresh_bank_load` and `refresh_retry`);
- global route repairs the paths from the input ports to 20 ps after its last incremental
  routing and stops when a path from an input or to an output stays under 20 ps, so hold at FF
  is +9.7 ps in sign-off against the +6.0 ps kept for the chip top, and every port group keeps
  +19.96 ps or more at FF (run rel-1.8).

Every other case of releases 1.6 and 1.7 passes unchanged, and `refresh_bank_load` and
`refresh_retry` now expect the refreshes that release 1.7 held. Without back-pressure and with single-slot messages
one message is accepted every two cycles, no refresh takes a slot, a refresh whose read was taken
with `test_mode` high writes nothing, and the verdict latency is 7 cycles. The netlist has 21,934
cells after synthesis and fills the frozen outline to 0.5230 as the plan counts it.

The fakeram views are typical only. The SDC scales their delays by 1.60 late and 0.66 early,
the kit's LVT spread from TT to SS (1.515) and FF (0.696) with the 5% OCV on top (`make
corner-spread`). `make macro-paths` times the memory paths in both modes at SS and FF on the
routed design. These figures are estimates:

| memory paths of rel-1.8 (estimates) | setup at SS | hold at FF |
|---|---|---|
| trader counters into the trader lane | +23.1 ps | +29.3 ps |
| firm positions into the checkers and forward registers | +30.7 ps | +25.1 ps |
| trader limits | +571.5 ps | +105.9 ps |
| session throttle | +333.1 ps | +18.9 ps |

The layout keeps release 1.7's flow and adds the port hold repair above (runs, release_1_8). The
scripts of the stages of releases 1.2 to 1.4 stay in `eco/` (Use).

| target (Requirements, Targets) | rel-1.8 | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +23.1 ps at SS in `func` (+818.2 ps in `shift`) | met |
| hold at SS and FF, 8 ps uncertainty | +29.6 ps at SS, +19.2 ps at TT, +9.7 ps at FF, both modes | met |
| hold at FF of at least +6.0 ps, kept for the chip top (the project's own target) | +9.7 ps at FF in both modes; every port group +19.96 ps or more at FF, repaired to 20 ps at global route | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | every port path met in sign-off; port registers within 18.6 ps of the mean | met |
| one message every two cycles | 2.0 cycles per message, bench workload; no slot taken by a refresh (`window_refresh`, `refresh_bank_load`) | met |
| verdict latency at most 7 cycles | 7 cycles in the bench | met |
| starting utilization 52% | 0.5230 as the plan counts it, in the outline frozen at RTL freeze | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um, as frozen | met |
| about 50,000 cells as placed, corrected to 24,000 routed | 23,967 routed (21,934 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in the build | met |
| SLVT at most 35% of cells | 6.3% | met |
| static IR drop within 2% on VDD and VSS | 1.89% at 86.75 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | met |
| clock pin slew at TT (sign-off, ASAP7 60 ps) | 56.2 ps, worst clock pin | met |
| clock skew (the project's own target, 50 ps) | 36.8 ps for `clk` and 14.8 ps for `rp_clk` at SS in the targets script | met |
| insertion delay (the project's own target, 350 ps) | 300.6 ps `clk`, 172.2 ps `rp_clk` | met |

Open items and known weaknesses of release 1.8:

- a refresh needs its bank free at two boundary edges, one to read and one to write, and the
  banks are single-port. A link that uses one bank at every boundary edge, or at all but one,
  for stretches that add up to about 2^41 cycles within one round of 1,024 refreshes could hold a
  trader from its visit for 2^31 units, after which its window outcome is no longer exact. A
  register write of word 0, 2 or 3 that straddles a refresh's write leaves its trader aged until
  the next round (Interface of risk_gate, Checks, Trader limits);
- the bench cases of the window refresh cover runs of 20,000 cycles; the 2^42 cycles of a held
  visit were not simulated, and no case moves the core's cycle count;
- the scoreboard does not count a register write of a counter word made while `test_mode` is
  high as cancelling a waiting refresh, as the RTL does and the interface states; no case drives
  one. It still accepts either of two window starts where the place of a register slot decides
  a refresh next to an access of the same trader, and its admission check leaves out boundaries
  near register accesses, resets and nearly full queues;
- `make bench-checkers` runs only the multi-slot refresh case at 2 and 3 firm checkers; the rest
  of the bench runs at 4, the shipped configuration, and the `limits` run's saturated-link check
  assumes 4;
- setup at SS is +23.1 ps, against +43.1 ps in release 1.7, on the trader counter read into the
  refresh's write decision, which selects each bank's address;
- the abstract reads the `rp_*` ports within 3.65 ps of flat timing at SS and 3.54 ps at FF,
  the largest differences of any group (the check allows 5 ps); the port nets cross the 46 um pin
  channel, which a Liberty pin lumps into one capacitance;
- mutant 101 of the control draw (`reg_reserved` stuck at 1) is counted caught as hung: the
  `contention` run does not end within the tool's time limit;
- the Murphi pipeline model does not include the window refresh;
- the memory derate applies at every corner, so it overstates the macros' early delay at SS and
  their late delay at FF;
- `flow/cts_leaves.tcl` creates its buffers with the same six lines as `add_buffer` in
  `flow/cts_macros.tcl`, which it could call;
- `make ir-macro-power`, `make latency-figure` and `make model` were not run on release 1.8;
  `make hold-classes` and `make clock-arrivals` were (runs, release_1_8).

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
| `make bench-checkers` | the bench's multi-slot refresh case on copies of the RTL with 2 and 3 firm checkers (about 4 minutes, outside CI); `make bench-checkers-bad` sees it fail on release 1.7's trader lane |
| `make model` | the Murphi models, outside CI |

`build/` holds every result and is never committed. The stages of releases 1.2 to 1.4 (the
ECO, the spare cells and the metal-only cancel fix) were built on release 1.1's routed database,
which releases 1.5 to 1.8 replace. Their scripts, patches and configurations stay in `eco/` and
`signoff/risk_gate_eco.toml`, `signoff/risk_gate_spares.toml` and
`signoff/risk_gate_cancel.toml`, outside the build and CI, and run at commit c629fb0.
`runs/runs.rst` lists every run with its record, and `runs/signoff.csv` holds the figures that
sign-off's record check compares against (rel-1.8's for `risk_gate`).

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
