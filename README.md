# risk_gate

risk_gate is the order-entry risk gate of one gateway cluster of a futures exchange matching
chip. Every 128-bit gateway order message passes an exchange kill switch, a per-session
message-rate throttle, per-trader open-order and order-rate limits and per-firm position limits
in four product groups, and leaves as one 64-bit verdict, accept or reject with a reason. A
breach or a kill also sends the order book one 48-bit mass cancel. The block is closed flat on
ASAP7 at 850 MHz with 21 SRAM macros of the current memory release (16 `fakeram_256x64`, 4
`fakeram7_256x32`, 1 `fakeram7_64x28`) and no 256x128 instance.

![routed risk_gate](runs/routed.png)

The picture is the routed design of run full-03: macro rows on the north (trader limits and
counters) and south (trader limits and firm positions) edges, the pipeline in the band between
them, the gateway pins on the west edge, verdict and cancel pins on the east edge and the
register port on the north edge.

## Status

The installed sign-off gives **SIGNOFF PASS** on the routed design of run full-03 (commit
34ffcab): every check of both modes at every corner passed, 30 checks, and the rest had nothing
to judge. The project's own scripts pass as well: the scan shift through all nine chains, the
four-state reset simulation, the search for 256x128 views, and every target that sign-off does
not measure (utilization, cell count, SLVT share, clock skew and insertion delay).
`signoff/pending` is empty.

**Release 1.0 is commit 9f64ab2.** One `make signoff` from a clean checkout of it rebuilt every
result in 53 minutes on 8 threads and gave SIGNOFF PASS with every own script passing, and
`signoff run signoff/risk_gate.toml --release` on that build gave SIGNOFF PASS too (runs,
release-1.0). The clean build is identical to run full-03, whose figures the table gives. The
DRC deck covers 68 of the die's 340 windows in every run, the release included.

RTL freeze is declared at commit 2045c4f with `N_CHECKERS` = 4, 20,567 cells after synthesis and
an outline of 194.400 x 162.000 um (core 190.080 x 157.680 um) at 51.68% utilization, which the
locked limits now hold. Figures below come from full-03 (runs, full-03).

| target (Requirements, Targets) | measured | state |
|---|---|---|
| core clock 850 MHz at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +32.7 ps at SS, routed, in both modes | met |
| hold at SS and FF, 8 ps uncertainty | hold WNS +12.8 ps at SS, +9.2 ps at TT, +4.0 ps at FF (`rp_wdata[23]`) | met |
| gateway 765 ps, verdicts 530 ps, cancels 470 ps, register port 4 ns | port budgets from the mean clock arrival; every port path met in sign-off, port registers within 25.5 ps of the mean (at most 58.8) | met |
| one message every two cycles | 2.0 cycles per message, bench workload | met |
| verdict latency at most 7 cycles | 7 cycles to `vd_valid` on RTL and routed netlist (doc, Verdict latency) | met |
| starting utilization 52% | 51.68% as the plan counts it, 53.4% routed | met |
| outline 1.2 to 1 | die 194.400 x 162.000 um | met |
| about 50,000 cells as placed, corrected to 24,000 routed | 24,110 routed at `N_CHECKERS` = 4 (20,567 after synthesis) | met, corrected plan |
| 21 macros, no 256x128 instance | 21 macros; no 256x128 view or instance in any netlist, DEF, LEF, Liberty, database or GDS of the build | met |
| SLVT at most 35% of cells | 8.2% | met |
| static IR drop within 2% on VDD and VSS | 1.57% VDD, 1.89% VSS at 86.4 mW (macro power is an estimate) | met |
| signal routing M1 to M7, power M8 and M9 | routed on M2 to M7, 0 router violations, DRC clean beyond stock classes, LVS passed | met |
| line and branch coverage 90% | 100% and 100%; mutants 30 of 30 and 20 of 20 caught | met |
| clock skew (the project's own target, 50 ps) | 48.7 ps for `clk` at SS, latest arrivals with the derate; 13.7 ps for `rp_clk` | met |
| insertion delay (the project's own target, 350 ps) | 308.7 ps `clk`, 167.1 ps `rp_clk` | met |

The requirements planned about 50,000 cells as placed, before the function was written. The
whole function measures 20,567 cells after synthesis and about 24,000 routed, so the planned
size is corrected to 24,000 routed cells (Specification, Budgets), the locked limits allow twice
that, and no logic is added to reach the first estimate. With fewer cells the core at 52% is
about half the planned size, the macro pin channels are 7.9 um instead of about 11 um, and the
mesh carries about 2.9 W/mm2.

What closed the skew and the hold correlation (runs, full-03):

- the tree builder balanced the 48 clock gates coarsely, so their register groups lay up to
  52 ps apart. `flow/cts_balance.tcl` moves each gate to the tree net that brings its group to
  the mean arrival, which took `clk` skew from 66.3 ps (eco-01) to 48.7 ps;
- every flow session read the SDC before its parasitics, and each port budget takes its
  reference register when the SDC is read. With the SPEF read first, the flow's final hold
  figures equal sign-off's within 0.6 ps in both modes at SS and FF.

Open items and known weaknesses:

- the `clk` skew meets 50 ps with 1.3 ps to spare, and two further balance trials gained
  nothing (runs, clock-02);
- hold at FF passes by 4.0 ps, less than the 4 to 6 ps that flat timing at a chip top can take
  off a block's hold (Integration notes, Open items);
- the macro timing and power rest on typical-only fakeram views and are estimates. With the
  requirements' macro power alone the drop would be about 0.58% and 0.75% (Specification,
  Power and IR drop);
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
| `make final` | the clock tree with its gate balance, routing, fill, the final report of both modes, the routed picture and the GDS |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and an SDC per mode, then the abstract against flat timing |
| `make signoff` | everything above from a clean checkout, every check of `signoff/risk_gate.toml` in both modes at every corner, then the project's own scripts (`make check-own`: scan shift, four-state reset, targets and the 256x128 search) and the hand-off SDC check |
| `make check-handoff` | after `make signoff`: each hand-off SDC read alone in OpenSTA, its port slacks against sign-off's at SS and FF in both modes (`make signoff` runs it) |
| `make check-own-bad` | each own script seen to fail on its bad input; `make check-handoff-bad` and `make check-abstract-bad` do the same for the hand-off checks |
| `make latency-figure` | the verdict latency figure and table of Verdict latency, from the bench on the RTL and the routed netlist |
| `make ir-macro-power` | after `make signoff`: OpenROAD's own drop analysis with and without the macro views' power, for comparison |
| `make model` | the Murphi models, outside CI |

`build/` holds every result and is never committed. The figures above come from run full-03,
which `runs/runs.rst` lists with the other runs and their records, and `runs/signoff.csv` holds
the figures of full-03 that sign-off's record check compares against.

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
