# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is closed flat on
ASAP7 at 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![placed risk_gate](runs/placed.png)

The picture is the placed design of run place-04: macro rows on the north (trader limits and
counters) and south (trader limits and firm positions) edges, the pipeline in the band between
them, the gateway pins on the west edge, verdict and cancel pins on the east edge and the
register port on the north edge.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement
are in place at full size. The clock tree, routing, GDS and the whole sign-off run are open.

| target (Requirements, Targets) | measured | run, commit | state |
|---|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | WNS -24.2 ps after placement, ideal clocks | place-04, 8e45fc3 | open (no clock tree yet) |
| hold at SS and FF, 8 ps uncertainty | not timed | none | open |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | budgets in the SDC, held to the limits by `signoff --early` | CI, 0cb0114 | open (slack needs the tree) |
| one message every two cycles | 2.0 cycles per message | bench workload, 0cb0114 | met |
| verdict latency at most 7 cycles | 7 cycles | bench workload, 0cb0114 | met |
| starting utilization 52% | 51.74% (as the plan counts it) | place-04, 8e45fc3 | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um | place-04, 8e45fc3 | met |
| about 50,000 cells as placed | 20,931 (and 4,674 taps) at `N_CHECKERS` = 4 | place-04, 8e45fc3 | missed, see below |
| 21 macros, no 256x128 instance | 21 macros; the platform copy has no 256x128 view | place-04, 8e45fc3 | met for the build through placement |
| SLVT at most 35% of cells | 5.6% | place-04, 8e45fc3 | met after placement |
| static IR drop within 2% on VDD and VSS | not measured | none | open |
| signal routing M1 to M7, power M8 and M9 | set in the flow, held by the floorplan check | CI, 0cb0114 | met in the settings, no route yet |
| line and branch coverage 90% | 100% and 100% | signoff coverage, 0cb0114 | met |

The planned size was about 50,000 cells as placed. The function as specified places at 20,931
cells with four firm checkers, the largest of the accepted counts (two checkers give fewer).
No logic is added to reach a size, so this target is missed and stays listed. With fewer cells
the core at 52% is smaller than the plan's, and the macro pin channels are 7.9 um instead of
about 11 um.

Open items, each in `signoff/pending` where signoff judges it:

- clock tree, routing, GDS, hand-off views and every layout, timing and deck check;
- mutants: the design as Yosys reads it fails the bench with no mutant on, while the RTL
  passes, so no mutant has been drawn yet (cause under investigation);
- the placer diverges (GPL-0305) at a target density of 0.38 and above, so the flow places at
  0.30 (runs, place-02);
- the Murphi models of the message protocol and of the pipeline are not run in CI
  (`make model`).

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout and, for `make model` only, rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench and mutants; the flow through placement with its checks; `signoff --early` on the placed database; the floorplan and scan targets, and that check failing on a bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make model` | the Murphi models, outside CI |
| `make signoff` | every check of `signoff/risk_gate.toml` |

`build/` holds every result and is never committed. The figures above come from the runs named
in the table, which `runs/runs.rst` lists with their records.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `risk_gate` |
| `tb/` | testbench, reference model, macro models |
| `tests/cases/` | directed bench cases and bad inputs for the project's checks |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, memory map, integration notes |
| `runs/` | table and records of the runs |
