Integration notes
=================

risk_gate is delivered as one flat hard block of 194.400 by 162.000 um. The matching chip carries
four instances, one per gateway cluster. Each is fed from its own gateway link on the west and
drives its own matching engine and order book on the east. The four instances are identical and
share nothing inside the block. Each has its own clocks, resets, register port, scan chains and
bump sites, and they are built from the same views. Port behaviour is given in Interface of
risk_gate, and the design and its budgets in Specification of risk_gate. Figures come from run
rel-1.8 (commit a1fd355), the clean-checkout build of release 1.8, unless another run is named.

Release 1.8
-----------

Release 1.8 is a new layout of the whole block, built from its own RTL, and its views replace those
of release 1.7, which replaced those of release 1.6 and, before it, release 1.4. The layout of
release 1.5 was not released. The RTL holds the function of release 1.4 from the start, so an order
cancel with any of bits 31:28 set is checked as if they were zero and a new order with any of them
set is rejected for format (Interface of risk_gate, Gateway message). These changes against release
1.4 are seen at the ports, each specified in Interface of risk_gate:

- A register port reset holds back every request from edge r + 2 until it has ended and leaves
  the request word that the core may still take as it was, so a request raised as ``rp_rst_n``
  rises is executed once (Where requests meet, Register port reset alone).
- A ``REFILL_SHIFT`` write changes only the spacing of the refill ticks that follow it, and gives
  no session a token (Checks, Session throttle).
- A trader's rate window opens anew after any idle time, and a ``RATE_WINDOW`` above 2^30 acts as
  2^30 (Checks, Trader limits).

Against release 1.7, three changes of the window refresh are seen at the ports, each specified
in Interface of risk_gate, Checks, Trader limits:

- A refresh no longer waits for the slot before its own, and it writes at the first later edge at
  which its bank is free. A link that leaves a bank free at some boundary edges therefore no
  longer holds that bank's refreshes, and no refresh is repeated for the same trader.
- A message of two or more slots that meets its trader's refresh keeps its counts. A write of the
  trader that lands between the refresh's read and its write leaves the refresh with nothing to
  write.
- An accepted order cancel moves a start that lies 2^30 or more units back to 2^31 units back,
  as a refresh does, so a read of word 1 after such a cancel returns the moved start.

As in release 1.7, a refresh never takes a slot, and a refresh whose read falls while
``test_mode`` is high writes nothing.

Releases 1.2 to 1.4 were stages on the routed database of release 1.1, which the new layouts of
releases 1.6 to 1.8 replace:

- Release 1.2 added the reserved-bit check as a functional ECO of 11 cells (runs, eco-02).
- Release 1.3 added 407 spare cells in 37 islands and 74 tie cells for metal-only fixes.
- Release 1.4 took order cancels out of the check as a metal-only fix from two spare cells.

Clocks
------

==========  ===========  ======================  ========================================
port        pin          period                  clocks
==========  ===========  ======================  ========================================
``clk``     south, M5    1.176 ns in ``func``,   every unit and all 21 macros, except the
                         10 ns in ``shift``      front end of ``rg_regport``
``rp_clk``  north, M5    10 ns in both modes     the front end of ``rg_regport`` and scan
                                                 chain 8
==========  ===========  ======================  ========================================

The two clocks have no phase relation in either mode, so the chip may drive them from unrelated
sources. The four ``clk`` pins may share one chip clock, and so may the four ``rp_clk`` pins. The
block has no clock output and no divided clock. A register access needs both clocks running,
since the core executes it.

The block's own trees give these clock arrivals at its registers (run rel-1.8). Port
budgets count from the mean arrival (Port budgets), so the chip's registers that talk to an
instance should see their clock at about the same time.

==========  ====================  ==========  ==========  ==========================  ==========================
clock       mean arrival at SS    TT          FF          latest at SS, skew at SS    latest at FF, skew at FF
==========  ====================  ==========  ==========  ==========================  ==========================
``clk``     258.7 ps              192.5 ps    156.0 ps    300.6 ps, 36.8 ps           170.4 ps, 24.6 ps
``rp_clk``  151.6 ps              112.9 ps    91.4 ps     172.2 ps, 14.8 ps           97.1 ps, 10.7 ps
==========  ====================  ==========  ==========  ==========================  ==========================

At SS the latest arrivals and skews are late arrivals at the flops' clock pins with the derate, as
the targets script reads them. At FF they come from the flow's final report, which takes the
midpoint of the early and late arrival at each pin, as the port budgets do. By late arrivals, as
``make clock-arrivals`` reads them, the latest at FF is 183.9 ps for ``clk`` (skew 26.8 ps) and
104.9 ps for ``rp_clk`` (skew 11.8 ps). The worst clock pin slew in sign-off is 56.2 ps at TT, at
``u_ingress.dc_tick[11]``, against its limit of 60 ps.

Resets and start-up
-------------------

============  ==========  ==========  =================================================
port          pin         clock       action
============  ==========  ==========  =================================================
``rst_n``     south, M5   ``clk``     core reset, active low, synchronized in ``u_csr``
``rp_rst_n``  north, M5   ``rp_clk``  register port reset, active low, synchronized in
                                      ``u_regport``
============  ==========  ==========  =================================================

No flop has an asynchronous reset. Each reset acts only through a three-flop synchronizer in its
own domain, so its clock must run while it is low. Until a reset has acted, the outputs of its
domain are undefined, and the chip must ignore ``gw_ready``, ``vd_valid``, ``cx_valid`` and
``rp_ack`` until then. The testbench holds a reset low for at least two rising edges of its clock, and
we specify no shorter pulse. Either reset may be asserted alone or with the other, at any time.

At power-up we use this order:

1. Start ``clk`` and ``rp_clk`` and hold ``rst_n`` and ``rp_rst_n`` low.
2. Release both resets, in either order. The testbench releases ``rp_rst_n`` first.
3. Keep ``clk`` running. The core leaves reset three ``clk`` edges after it samples ``rst_n``
   high and then runs the init sweep, which writes zero to every word of every macro in 256
   cycles. ``gw_ready`` rises at the first slot boundary after the sweep that no register slot
   takes, about 260 ``clk`` cycles after the release.
4. Program the limits and settings through the register port. A request made during the sweep
   waits and takes the first slot after it.
5. Let the gateway send.

The gateway must hold ``gw_valid`` low until software has programmed the limits. The sweep
leaves every limit at zero, so each new order accepted before that is rejected for open orders and
also makes a mass cancel. Software can instead set the global kill first. Messages are then
rejected with reason kill and make no cancel, and the kill write itself sends one global mass
cancel.

A core reset in operation discards every message in flight with its verdict and mass cancel,
clears the kill bits and settings, and zeroes every memory, so chip software must program the
instance again after every core reset. A register port reset alone leaves the core running, and
an access in progress at that time may or may not have been executed. The edge-by-edge outcome of
each reset is in Interface of risk_gate (Where requests meet).

Register port
-------------

Each instance has its own register port on its north edge, a four-phase handshake on levels in
the ``rp_clk`` domain (Interface of risk_gate, Registers). The block decodes the whole 16-bit word
address and holds no instance number, so the chip's register fabric selects the instance by its
port and every instance has the same map. The identification word reads 0x52470001 in all four.

==============  ======================================================  ==========================
word address    contents                                                fields in
==============  ======================================================  ==========================
0x0000-0x001F   identification, status, kill controls, settings,        Interface of risk_gate
                kill bits                                               (Registers)
0x0100-0x013F   session throttle state, one word per session            Memory map from the
                                                                        256x128 plan
0x1000-0x13FF   trader limits, one word per trader                      the same
0x2000-0x2FFF   trader counters, four words per trader                  the same
0x4000-0x4FFF   firm positions, four words per firm in each group       the same
any other       reads as zero, ignores writes, acknowledged as usual
==============  ======================================================  ==========================

Every register access, to a memory or not, takes one slot of two ``clk`` cycles in which the
gateway is not served, so a long burst of register traffic lowers the message rate of that
instance. A request waits while the core is in reset or in its sweep.

Pins
----

Pins are 0.024 um wide and reach 0.2 um into the die, and ``flow/pins.tcl`` places and locks
them. West and east pins are on M4, north and south pins on M5, and no pin is on another layer.
Positions are pin centres in um from the die's lower-left corner, read from the abstract LEF of
rel-1.8. They are the same as in release 1.1 and as the floorplan of rel-1.8 places them. Ports
follow one another in name order along each edge, and the bits of a bus run in ascending order
from the south or west end.

=============  ==================================  =====  =====  ====================  ==========  ====
interface      ports, from the south or west end   side   layer  span, um              pitch, um   pins
=============  ==================================  =====  =====  ====================  ==========  ====
gateway        ``gw_data[127:0]``, ``gw_ready``,   west   M4     y 65.340 to 114.636   0.384       130
               ``gw_valid``
cancels        ``cx_data[47:0]``, ``cx_ready``,    east   M4     y 47.436 to 76.044    0.576 to    50
               ``cx_valid``                                                            0.624
verdicts       ``vd_data[63:0]``, ``vd_ready``,    east   M4     y 76.620 to 114.540   0.576 to    66
               ``vd_valid``                                                            0.624
register port  ``rp_ack``, ``rp_addr[15:0]``,      north  M5     x 97.740 to 187.692   1.056 to    85
               ``rp_clk``, ``rp_rdata[31:0]``,                                         1.104
               ``rp_req``, ``rp_rst_n``,
               ``rp_wdata[31:0]``, ``rp_we``
core clock     ``clk``, ``rst_n``, ``scan_en``,    south  M5     x 94.956 to 99.468    about 1.5   4
and controls   ``test_mode``
scan chain i   ``scan_in[i]``, ``scan_out[i]``     south  M5     x 13.548 + 23.76 i    1.008       16
(0 to 7)                                                         and 14.556 + 23.76 i
scan chain 8   ``scan_in[8]``, ``scan_out[8]``     south  M5     x 183.756 and         1.008       2
                                                                 184.764
=============  ==================================  =====  =====  ====================  ==========  ====

The south macro row covers y 2.16 to 44.16 and the north row y 117.84 to 159.84. The west and east
pins stand along the band between the rows, next to the flops that serve them, and the north and
south pins over the rows, which the block reaches on M5 to M7. The block routes signals on M2 to
M7 and its supply mesh on M8 and M9.

Port budgets
------------

The chip's paths outside the block may take at most these delays. Each counts from the mean
clock arrival at the block's registers (Clocks), not from the clock pin. The minimum delay of
every port is 0, so an input must be held until that arrival, and an output changes no earlier
than it. Every input is driven as by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF, with
35 ps of setup and 8 ps of hold uncertainty and 5% OCV. The last column is what remains inside
the block for setup, derived in Specification of risk_gate (Budgets).

========================================  ==========  =============  ==============  ===========
ports                                     clock       input delay    output delay    inside
========================================  ==========  =============  ==============  ===========
``gw_valid``, ``gw_data``, ``gw_ready``   ``clk``     765 ps         765 ps          376 ps
``vd_valid``, ``vd_data``, ``vd_ready``   ``clk``     530 ps         530 ps          611 ps
``cx_valid``, ``cx_data``, ``cx_ready``   ``clk``     470 ps         470 ps          671 ps
``rp_*`` except clock and reset           ``rp_clk``  4 ns           4 ns            5,965 ps
``scan_in[7:0]``, ``scan_out[7:0]``       ``clk``     471 ps         471 ps          idle
``scan_in[8]``, ``scan_out[8]``           ``rp_clk``  4 ns           4 ns            idle
``rst_n``, ``rp_rst_n``                   own clock   asynchronous                   1,176 ps
========================================  ==========  =============  ==============  ===========

These are the ``func`` budgets. The scan ports are idle there but stay timed at 40% of their chain's
clock. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift`` and have no
timing in either mode. Each reset is bounded at one ``clk`` period from its pin to its synchronizer,
with no hold check. In rel-1.8 every port path passed at every corner. By sign-off's worst slack
per port group (Hand-off constraints), the tightest port hold is in the scan ports, with 19.96 ps
at FF and 29.57 ps at SS, and the register port keeps 20.00 ps at FF. The flow repairs every path
from an input port to a 20 ps hold margin after global route's last routing, and stops when a
path from an input or to an output is left under it (Specification of risk_gate, Hold margin).
That leaves room for the 4 to 6 ps that flat timing at the chip top can read worse than the
block alone.

Modes
-----

=========  ==========================  ============================================================
mode       file                        contents
=========  ==========================  ============================================================
func       ``constraints/func.sdc``    ``clk`` at 1.176 ns and ``rp_clk`` at 10 ns, not timed
                                       together, with a max-delay bound on each crossing and no
                                       hold check there, ``scan_en`` and ``test_mode`` held at 0,
                                       and the port budgets above
shift      ``constraints/shift.sdc``   both clocks at 10 ns, ``scan_en`` and ``test_mode`` held at
                                       1, every port at 4 ns, and the crossings bounded as in
                                       ``func``
=========  ==========================  ============================================================

Both files are in ps and fF, the units of the kit's Liberty, and every exception carries its
reason beside it. Port delays are set from the mean clock arrival with the procedure that the
sign-off tool provides (``/opt/signoff/sdc.tcl``), so they stay right after the clock tree is
built.

Scan chains
-----------

Scan is full. Every flop is an ``SDFH``, stitched after global placement into nine chains, none
of which mixes clocks. Each chain runs through the flops of one clock group (the registers behind
one clock gate) after another, so that few links join two groups. ``SDFH`` has only a QN output, so every stage inverts, and a
chain of odd length gives its pattern out inverted.

=======  ===============  ================  ==========  ======  ==========
chain    input            output            clock       flops   pattern
=======  ===============  ================  ==========  ======  ==========
0        ``scan_in[0]``   ``scan_out[0]``   ``clk``     403     inverted
1        ``scan_in[1]``   ``scan_out[1]``   ``clk``     404     as sent
2        ``scan_in[2]``   ``scan_out[2]``   ``clk``     404     as sent
3        ``scan_in[3]``   ``scan_out[3]``   ``clk``     404     as sent
4        ``scan_in[4]``   ``scan_out[4]``   ``clk``     403     inverted
5        ``scan_in[5]``   ``scan_out[5]``   ``clk``     404     as sent
6        ``scan_in[6]``   ``scan_out[6]``   ``clk``     404     as sent
7        ``scan_in[7]``   ``scan_out[7]``   ``clk``     404     as sent
8        ``scan_in[8]``   ``scan_out[8]``   ``rp_clk``  94      as sent
=======  ===============  ================  ==========  ======  ==========

The table gives release 1.8 (run rel-1.8). The 3,326 flops of the block are all on a chain, and
``u_ingress.in_reserved`` is the 24th flop of chain 0. The order of each chain is in the netlist's
scan connections, and the flow also lists it in ``build/flow/scan_chains.txt``. The shift
simulation of rel-1.8 passed every chain with no mismatch.

The tester works to ``constraints/shift.sdc``:

=========================================  ===================================================
item                                       shift timing
=========================================  ===================================================
``clk``, ``rp_clk``                        10 ns each, no phase relation needed
``scan_en``, ``test_mode``                 1, settled before shifting starts
inputs, ``scan_in`` and functional         change from 0 to 4 ns after the mean clock arrival
outputs, ``scan_out`` and functional       valid from 6 ns after the mean clock arrival until
                                           the next edge
=========================================  ===================================================

Ports of chains 0 to 7 and the gateway, verdict and cancel ports count from ``clk``, and chain 8
and the register port from ``rp_clk``. While ``test_mode`` is high every macro's chip enable is
low, so neither shift nor capture reads or writes a memory. The project's macro models give an
unknown read word in that state, so capture patterns must mask the macro outputs. In rel-1.8
shift had 818.2 ps of setup slack at SS and 9.7 ps of hold slack at FF.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, and no power domains. Its supply pins are the M9
straps of its mesh, 2 um wide at an 8 um pitch and running the full core height (y 2.151 to
159.849). There are 24 straps of each rail, VDD centred at x 7.96 + 8k and VSS at x 3.96 + 8k.
The abstract obstructs M1 to M9 over the whole outline, so the supply can enter only from
above. The chip feeds each instance through flip-chip bumps of 16 um pads at the sites below. The
block's layout holds no pad or bump shape, and the chip adds them. Coordinates are pad centres in
um from the die's lower-left corner.

=====  ==============================  ==========
rail   x                               y
=====  ==============================  ==========
VDD    22.2, 72.2, 122.2, 172.2        31, 131
VSS    47.2, 97.2, 147.2               31, 131
VSS    22.2, 72.2, 122.2, 172.2        81
VDD    47.2, 97.2, 147.2               81
=====  ==============================  ==========

The array has three rows of seven sites, 50 um apart, with the rails alternating every 25 um along
a row, so each rail has a bump every 50 um along each row. The middle row starts with VSS and the
outer rows with VDD, so each rail has bumps 22.2 um from both the west and the east edge, 11 for
VDD and 10 for VSS. The rows are centred on the core, with the first over the south macro row and
the last over the north one. Sign-off takes each bump as four points on each of the two M9 straps
of its rail under the pad, 88 points for VDD and 80 for VSS. ``flow/bumps.tcl`` writes the list
from the floorplan, and ``signoff/risk_gate.bumps.toml`` is its committed copy, which sign-off
holds equal to a rebuild.

The site list is symmetric about both centre lines of the block, so it holds unchanged for an
instance placed mirrored. The sites keep their own grid, not a chip pitch. Between abutted
instances the columns are 44.4 um apart and the rows 62 um.

================================  ==================  ==================
figure (rel-1.8, TT, 0.70 V)      VDD                 VSS
================================  ==================  ==================
static drop, worst point          1.58% (11.1 mV)     1.89% (13.3 mV)
share of the 2% limit             79%                 95%
left for the chip above the       0.42% (2.9 mV)      0.11% (0.7 mV)
bump landing
================================  ==================  ==================

Both worst points are at the session macro, whose supply bars reach M6 only through M5 (run
ir-01). Sign-off takes ideal supplies at the bump points, so these figures cover the block from
its bump landing down to its cells. At the chip the drops add, and the package, the bumps and any
chip metal above the landing must stay within the last row, or the block's share must be
budgeted again. The drop rests on 86.7 mW per instance on the testbench workload, about 347 mW
for four instances, and most of it is estimated macro power (Estimates).

Hand-off views
--------------

``make views`` builds every view from the final routed database of rel-1.8 into
``build/flow/views``. Release 1.8 has no ECO or spare stage, so these are its only views.

===========================  ================================================  ====================
view                         how it is built                                   corner
===========================  ================================================  ====================
``risk_gate.gds``            the flow's GDS, the routed layout merged with     none
                             the kit's standard-cell layouts. The fakeram
                             macros ship no layout and stand as empty cells
                             of their names, which the chip fills from the
                             memory release.
``risk_gate.lef``            ``write_abstract_lef -bloat_occupied_layers``     none
                             on the final database. 353 signal pins, VDD
                             and VSS on M9, obstructions on M1 to M9 over
                             the whole outline.
``risk_gate_slow.lib``       ``write_timing_model`` in OpenROAD runs of its    SS, 0.63 V, 100 C
                             own, with only the slow corner loaded
``risk_gate_fast.lib``       the same, with only the fast corner loaded        FF, 0.77 V, 0 C
``risk_gate.v``              the final netlist, flat, after scan stitching     none
                             and repair, without supply pins, fill or tap
                             cells
``risk_gate.spef``           one OpenRCX extraction with the platform's RC     one for all corners
                             rules, which both Liberty views read
``risk_gate_func.sdc``,      ``flow/handoff_sdc.tcl`` from the committed SDC   every corner
``risk_gate_shift.sdc``      of each mode and the final database (Hand-off
                             constraints)
===========================  ================================================  ====================

Each Liberty view is written from the final database and SPEF with the ``func`` constraints on
the built tree, so it models the ``func`` mode only. With several corners loaded the fast view
takes the slow clock to output and hides hold misses at the chip top, so each corner has
OpenROAD runs of its own. The kit's fakeram views are typical only, so both Liberty views take
the same macro delays. ``shift`` has no Liberty view and is timed on the netlist and SPEF with
its SDC.

Estimates
---------

The fakeram views of the memory release are typical only (0.70 V, 25 C), and their power is not
characterized per shape. The views hold one set of delays for every corner, so the SDC scales the
macros' own delays by the spread of the kit's LVT flops and strong buffers from TT, 1.515 at SS
and 0.696 at FF (``make corner-spread``). With the 5% OCV on top, that is a derate of 1.60 late
and 0.66 early. These figures rest on the views and are estimates:

- Every path through a macro at SS and FF, with the SDC's derate on the macro's own delays
  (Specification of risk_gate, Budgets, CK cycle). That includes the CK loop and hold at the
  macro inputs at FF, and every figure of ``make macro-paths``
  (``build/flow/macro_paths/paths.txt``), whose worst in rel-1.8 are +23.1 ps of setup at SS from
  ``u_trader3_lo`` and +18.9 ps of hold at FF into the session macro.
- The clock offset of the macro clock pins, sized from the macros' 50 ps hold.
- Every arc of the Liberty views that passes a macro.
- The workload power of 86.7 mW. Of it, 83.5 mW is the 21 macros and 3.3 mW the standard cells.
  The macros' part is 50.9 mW from the fakeram Liberty, 2.4 mW for each instance whatever its
  shape or access rate, and 32.6 mW that sign-off adds as the requirements' per-macro figures
  (1.8 mW per ``fakeram_256x64``, 0.9 mW per ``fakeram7_256x32``, 0.197 mW for the
  ``fakeram7_64x28``).
- The static drop of 1.58% and 1.89%, which follows from that power.

The ``fakeram7_64x28`` ships only a stub, so the project writes its behavioural model, and the
testbench's throttle results rest on that model. The macros' interiors are in no DRC or LVS run
of the block, since the GDS holds them empty.

Hand-off constraints
--------------------

We hand over one SDC per mode (``risk_gate_func.sdc``, ``risk_gate_shift.sdc``), written by
``flow/handoff_sdc.tcl`` from the committed constraints on the final database, so they read
without the sign-off tool's helper. Times are in ps and capacitances in fF, and every exception
keeps its comment. Each port budget counts from the clock pin of one register per clock, the one
nearest the mean clock arrival at the slow and fast corners, and the clocks are propagated. In
rel-1.8 these registers are ``u_arbiter.is_check_quantity[37]`` for ``clk`` and
``u_regport.cross_write_data[13]`` for ``rp_clk``.

``make check-handoff`` reads each SDC in a fresh OpenSTA session that holds only the hand-off
netlist, the SPEF and the kit's Liberty, with ``check_setup`` clean and no name that matches
nothing, and compares the worst setup and hold slack of every port with sign-off's. A copy with a
misspelt port and a verdict budget 10 ps longer fails the check (``make check-handoff-bad``). In
run full-04 of release 1.1 every port was within 1.83 ps of sign-off in both modes at SS and FF,
the rest coming from sign-off picking its reference register for each corner alone. In rel-1.8
the check passes in both modes at SS and FF. The groups on ``clk`` lie within 1.01 ps of
sign-off at SS and within 0.26 ps at FF, and the ``rp_*`` ports within 0.28 ps at both
corners.

With SE held at 1 (``shift``), the kit's sequential Liberty stops the ICG's clock arc in OpenSTA
through its ``when`` condition, and the gated registers are left untimed. The timer must read
that arc without the condition, as sign-off does. The checks read run-time copies of the
sequential Liberty with that one line removed.

Timing abstract
---------------

``risk_gate_slow.lib`` and ``risk_gate_fast.lib`` are each written in OpenROAD runs of their own,
without a driver on any input and with the specification driver's slew at each input. Their setup
and hold arcs carry the block's 5% OCV (the SDC's memory derate on the SRAM arcs), and each output
has a late and an early clock-to-output arc. The chip top therefore gives the block's cell a derate
of 1.0 (``set_timing_derate -cell_delay -early/-late 1.0 [get_lib_cells risk_gate/risk_gate]``).

``make views`` ends with ``check-abstract``, which times the final netlist and SPEF flat, then
the Liberty view as one instance in a top with the same ports and budgets, at each corner, and
fails on a difference over 5 ps. Worst slack per port group in rel-1.8, flat against abstract:

======  =====  ==========  ===================  ===================  =========
corner  check  group       flat                 abstract             max diff
======  =====  ==========  ===================  ===================  =========
SS      setup  gw_*        113.80 ps            113.80 ps            0.96 ps
SS      hold   gw_*        62.29 ps             62.40 ps             0.60 ps
SS      setup  vd_*        159.65 ps            159.65 ps            1.99 ps
SS      hold   vd_*        75.25 ps             75.50 ps             1.84 ps
SS      setup  cx_*        156.06 ps            156.06 ps            1.79 ps
SS      hold   cx_*        65.65 ps             67.00 ps             1.35 ps
SS      setup  rp_*        5,639.90 ps          5,639.90 ps          3.65 ps
SS      hold   rp_*        51.31 ps             51.89 ps             2.09 ps
SS      setup  scan_*      424.01 ps            425.18 ps            1.88 ps
SS      hold   scan_*      30.92 ps             31.40 ps             1.31 ps
FF      setup  gw_*        246.17 ps            246.17 ps            0.69 ps
FF      hold   gw_*        22.89 ps             23.20 ps             0.36 ps
FF      setup  vd_*        381.20 ps            381.20 ps            1.45 ps
FF      hold   vd_*        26.94 ps             28.58 ps             1.63 ps
FF      setup  cx_*        414.62 ps            414.62 ps            1.16 ps
FF      hold   cx_*        22.85 ps             24.17 ps             1.33 ps
FF      setup  rp_*        5,787.00 ps          5,787.00 ps          3.54 ps
FF      hold   rp_*        19.39 ps             19.65 ps             2.67 ps
FF      setup  scan_*      531.88 ps            532.81 ps            1.42 ps
FF      hold   scan_*      19.77 ps             20.14 ps             0.85 ps
======  =====  ==========  ===================  ===================  =========

Both sides take the driver's slew at each input rather than the driver itself, and ideal clock
pins, so these slacks are not sign-off's (``rp_*`` hold at FF reads +19.39 ps here and +20.00 ps
in sign-off). The resets are left out, since a timing model cannot hold their
``set_max_delay -ignore_clock_latency``. A view with one arc's table shifted fails the check
(``make check-abstract-bad``).

In rel-1.8 both views pass the check at every port, and the largest differences are at the
``rp_*`` ports.

The first views, of release 1.0, differed from flat timing by up to 70 ps. The causes, each fixed
in ``flow/views.tcl``:

- ``write_timing_model`` counted the SDC's driving cell, the clock port's too, into every arc
  (25 to 35 ps). The views read a copy of the SDC without ``set_driving_cell`` and ``set_load``.
- It set the SDC's derates aside (14 to 24 ps). The derates now go into an annotated SDF of
  early and late delays.
- Its clock-to-output arcs came from late paths only, which made output hold about 60 ps
  optimistic. A second model from early delays adds an early arc beside each late one.
- The input slews (4 to 7 ps) are taken from a first session with the driver in place.

A Liberty pin lumps its net into one capacitance, so a chip driver on a long port net is not
timed as it would be flat (in run full-03 ``rp_req`` had 16 fF of wire, 8 ps at SS with the
specification's driver). Flat timing at the chip top stays the reference for the ports.

Open items
----------

- Hold at FF passes by 9.7 ps in rel-1.8, on a scan link inside one clock group
  (``u_csr.kill_bits[61]`` into ``u_csr.kill_bits[124]``), and every port group by 19.96 ps or
  more. A chip top whose flat timing reads the block's hold 4 to 6 ps worse keeps at least 3.7 ps
  inside the block and 13.9 ps at the ports.
- The macro timing and power are estimates until the memory release ships characterized views.
  The worst setup path of the block, +23.1 ps at SS, starts at the read data of ``u_trader3_lo``.
