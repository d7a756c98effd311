rg15-01 to rg15-02: release 1.5 laid out anew
=============================================

Release 1.5 changes the RTL in three units (register port reset, refill ticks, trader ages), so
it is a new layout of the whole block from synthesis, not a stage on release 1.4's database. The
memory derate of the SDC rose from 1.10 and 0.90 to 1.60 and 0.66 (``make corner-spread``).

Synthesis
---------

The first form of the trader ages, a two-bit saturating counter for each of the 1,024 traders,
took the netlist from 20,567 to 33,241 cells. The ages are now two flops that fill in turn (0, 1,
2), whose next state is one gate each and whose read is one bit, and the netlist has 29,297
cells. The window is held to 2^30 units, which three age values keep exact (Interface of
risk_gate, Trader limits).

The first clock tree stage stopped in ``flow/cts_balance.tcl``::

    Error: cts.tcl, 90 invalid command name "NULL"

The tree builder had left dummy loads, buffers with no output net, under the age gate's 2,048
flops, and the walk of a gate's subtree took the missing net as a net. The walk now skips them.

rg15-01: the outline grew
-------------------------

rg15-01 routed clean (0 router violations) and sign-off failed four checks::

    FAIL  rebuilt      signoff/risk_gate.bumps.toml: differs from build/flow/bumps.toml
    FAIL  clocks       slew/func/TT: 63.244 ps (at most 60), u_ingress.dc_trader[8]$_DFF_P_/CLK
    FAIL  goals        die_area_um2: 34063 (at most 31493)
    FAIL  record       cell_area_um2: 4530.7, recorded as 3047.9 (within 61), and five more

``flow/outline.tcl`` still sized the die from the starting utilization, so 1,452 um2 more cells
gave a die of 202.176 x 168.480 um and a new bump map. The outline is fixed at RTL freeze, so
the script now takes the die of 194.400 x 162.000 um from ``FLOW_OUTLINE`` and reports the
utilization, 0.5652 as the plan counts it against the planned 0.52. That miss stands in
``signoff/pending``, which the floorplan check and the targets script read.

``clk`` skew came out at 64.0 ps at SS (the project's own target is 50 ps). By clock group, the
late end was the ungated tree::

    free                                n   325 min   325.2 max   373.4
    u_trader_lane.u_age_gate.u_icg      n  2048 min   307.1 max   338.2
    LATE 373.4 u_csr.stage_is           124.7  88.8 clkbuf_leaf_9_clk_regs
    LATE 363.4 u_egress.cx_valid        192.8  78.8 clkbuf_leaf_9_clk_regs

One leaf buffer of the ungated tree drove flops over 68 um of the band. On rg15-01's placement,
the tree stage alone gave 54.6 ps with the tool's cluster diameter, 38.6 ps with 25 um and 51.7
ps with 15 um (estimates at the tree, 4 threads), so ``CTS_CLUSTER_DIAMETER`` is 25.

The other figures, for the record: setup WNS +45.6 ps at SS, hold +15.9 / +12.9 / +6.9 ps at SS
/ TT / FF, 31,306 cells, 86.89 mW, static drop 1.87%.

Macro paths of rg15-01 with the new derate (``make macro-paths``, estimates)::

    func   slow  setup trader_counters   +80.2 ps  u_trader0_lo.u_macro/rd_out[33] -> u_trader_lane.counter_write_data[46]
    func   slow  setup firm_positions    +45.6 ps  u_firm0_lo.u_macro/rd_out[0] -> u_arbiter.g_bank[0].entry[25]
    func   slow  setup trader_limits    +518.9 ps
    func   slow  setup session          +260.2 ps
    func   fast  hold  trader_counters   +30.5 ps  u_trader_lane.counter_write_data[57] -> u_trader3_lo.u_macro/wd_in[57]
    func   fast  hold  firm_positions    +21.3 ps  u_arbiter.g_bank[2].entry[127] -> u_firm2_hi.u_macro/wd_in[63]

Global placement at the fixed outline
-------------------------------------

At the fixed outline the cells fill 36% of the free core, and the placer raised the density of
0.30 to 0.37. Timing-driven placement then diverged::

    [INFO GPL-1013] Total timing-driven delta area: 201.95 (+4.51%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Trials of global placement alone (4 threads, rg15-02's floorplan):

=======  =======  =============  ======================================
density  timing   routability    result
=======  =======  =============  ======================================
0.37     on       on             diverged, overflow held at 0.10
0.50     on       on             diverged at 0.103
0.50     on       off            diverged at 0.103
0.60     on       on             diverged at 0.108
0.37     off      on             converged, 1,158 iterations
0.42     off      on             converged, 2,101 iterations
0.55     off      on             diverged at 0.103
=======  =======  =============  ======================================

``GPL_TIMING_DRIVEN`` is 0 and the density stays at 0.30 (raised to 0.37). Timing is repaired
after the tree, as before.

rg15-02: the frozen outline
---------------------------

rg15-02 (8 threads) placed in 1,158 iterations, routed clean and came close::

    FAIL  electrical   slew/func/SS: 19 pins over; worst _45690_/A 0.3902 ns (at most 0.32)
    FAIL  record       cell_area_um2: 4759.7, recorded as 3047.9, and four more
    SIGNOFF FAIL risk_gate (not signed off): 28 passed; failed: electrical, record

Repair had met the slew limit on the global route estimate, and the extracted wires took 19 pins
past it by up to 22%. Slew and capacitance are now repaired with a 20% margin (``SLEW_MARGIN``
and ``CAP_MARGIN``). The record check compares against release 1.1's figures until the new
layout's are recorded.

``clk`` skew was 54.6 ps in the flow's report and 57.1 ps in the targets script, against 50 ps,
with the ungated tree again the spread (265.7 to 321.7 ps; the gated groups lay within 264.7 to
303.2 ps). Two trials of the tree stage on rg15-02's placement (4 threads) balanced the leaves of
the ungated tree as the gate balance does for gates: 50.7 ps at the tree against 50.0 ps
without, and with clusters of at most 16 sinks 71.8 ps, the balance then pulling some leaves
early. Neither was taken.

=================================  =================  =================
figure                             rg15-01            rg15-02
=================================  =================  =================
die                                202.176 x 168.480  194.400 x 162.000
cells, routed                      31,306             32,828
setup WNS at SS                    +45.6 ps           +5.1 ps
hold WNS at SS / TT / FF           +15.9 / +12.9 /    +32.0 / +16.5 /
                                   +6.9 ps            +7.1 ps
``clk`` skew at SS, sign-off       64.0 ps            54.6 ps
clock pin slew at TT, worst        63.2 ps            58.0 ps
pins over the slew limit at SS     0                  19
workload power, static drop        86.89 mW, 1.87%    86.85 mW, 1.90%
=================================  =================  =================

The setup WNS of rg15-02 is on the register read word (``u_csr.core_read_data[27]``), which
gathers a trader counter word from the macro read through the lane's select, followed by the firm
forward candidates and the trader age read (+16 to +17 ps).
