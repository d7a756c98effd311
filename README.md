# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is closed flat on
ASAP7 at 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/routed.png)

The picture is the routed design of run eco-01: macro rows on the north (trader limits and
counters) and south (trader limits and firm positions) edges, the pipeline in the band between
them, the gateway pins on the west edge, verdict and cancel pins on the east edge and the
register port on the north edge.

## Status

The installed sign-off gives **SIGNOFF PASS** on the routed design of run eco-01 (commit
a647506): every check of both modes at every corner passed. The project's own scripts pass the
scan shift through all nine chains, the four-state reset simulation and the search for 256x128
views, and miss two targets: the cell count and the project's own `clk` skew target. The design
is therefore not signed off as a whole, and both misses stand in `signoff/pending`.

One `make signoff` from a clean checkout of commit 61891ce (the flow of a647506) rebuilt every
result from synthesis to GDS and the views in 48 minutes on 8 threads, gave the same SIGNOFF PASS
with every figure within the record check's 2%, and ended with the same two target misses of the
own scripts.

RTL freeze is declared at commit 2045c4f with `N_CHECKERS` = 4, 20,567 cells after synthesis and
an outline of 194.400 x 162.000 um (core 190.080 x 157.680 um) at 51.68% utilization. The whole
flow runs to GDS and the hand-off views. Figures below come from eco-01 unless the table names
another run.

| target (Requirements, Targets) | measured | run, commit | state |
|---|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +34.8 ps at SS, routed, in both modes | eco-01, a647506 | met |
| hold at SS and FF, 8 ps uncertainty | hold WNS +8.8 ps at SS, +1.0 ps at FF (`rp_wdata[4]`) | eco-01, a647506 | met, thin at FF |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | port budgets in the SDC from the mean clock arrival; all port paths met in sign-off, port registers within 16 ps of the mean arrival | eco-01, a647506 | met |
| one message every two cycles | 2.0 cycles per message | bench workload in eco-01, a647506 | met |
| verdict latency at most 7 cycles | 7 cycles | bench workload in eco-01, a647506 | met |
| starting utilization 52% | 51.68% as the plan counts it, 53.3% routed | eco-01, a647506 | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um | eco-01, a647506 | met |
| about 50,000 cells as placed | 23,615 routed (20,759 placed, and 4,674 taps) at `N_CHECKERS` = 4 | eco-01, a647506 | missed, see below |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in any netlist, DEF, LEF, Liberty, database or GDS of the build | eco-01, a647506 | met |
| SLVT at most 35% of cells | 8.3% | eco-01, a647506 | met |
| static IR drop within 2% on VDD and VSS | 1.57% VDD, 1.89% VSS at 86.5 mW (macro power is an estimate) | eco-01, a647506 | met |
| signal routing M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, DRC clean beyond stock classes, LVS passed | eco-01, a647506 | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | eco-01, a647506 | met |
| clock skew (the project's own target, 50 ps) | 66.3 ps for `clk` at SS, latest arrivals with the derate; 14.2 ps for `rp_clk` | eco-01, a647506 | missed |
| insertion delay (the project's own target, 350 ps) | 306.4 ps `clk`, 166.0 ps `rp_clk` | eco-01, a647506 | met |

The planned size was about 50,000 cells as placed. The function as specified places at about
21,000 cells with four firm checkers, the largest of the accepted counts (two checkers give
fewer). No logic is added to reach a size, so this target is missed and stays listed. With fewer
cells the core at 52% is smaller than the plan's, the macro pin channels are 7.9 um instead of
about 11 um, and the power density is higher than planned (86.5 mW against 57.6 mW estimated).

Open items (the cell count, the skew and the two limits items stand in `signoff/pending`):

- the cell count (23,615 against about 50,000), for the reason above;
- the `clk` skew (66.3 ps against the project's 50 ps). The late registers sit behind the
  ingress clock gates at the west edge and the early ones behind a bank forward gate near the
  root, since the tree builder balances the clock gates' inputs only coarsely
  (runs, full-01 and full-02);
- the locked limits have no outline entry yet, so the sign-off configuration holds the die and
  core area by goals, and they plan 100,000 cells where the requirements plan about 50,000;
- hold at FF passes by 1.0 ps, and sign-off reads input-port hold paths some ps worse than the
  flow's own timer, for a reason not yet found (runs, full-02 and eco-01);
- the Murphi models run with `make model` and are not in CI (about four minutes each).

## Use

Tools the project needs, all on the build machine: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog,
KLayout, jq and, for `make model` only, rumur. A full `make signoff` takes about an hour on
8 threads, most of it in detailed routing.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants; the flow through placement with its checks; `signoff --early` on the placed database; the floorplan and scan targets, and that check failing on a bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make final` | the clock tree, routing, the hold ECO, fill, the final report, the routed picture and the GDS |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, every check of `signoff/risk_gate.toml` in both modes at every corner, then the project's own scripts (`make check-own`): scan shift, four-state reset, targets and the 256x128 search |
| `make check-own-bad` | each own script seen to fail on its bad input |
| `make model` | the Murphi models, outside CI |

`build/` holds every result and is never committed. The figures above come from the runs named
in the table, which `runs/runs.rst` lists with their records, and `runs/signoff.csv` holds the
figures that sign-off's record check compares against.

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
