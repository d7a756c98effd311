Integration notes
=================

risk_gate is delivered as one flat hard block. The matching chip carries four instances, one per
gateway cluster, each fed from its own gateway link on the west and driving its matching engine
and order book on the east. Port behaviour is given in Interface of risk_gate and the design and
its budgets in Specification of risk_gate.

Pins and sides
--------------

=====  ===============================================================  ====  ========
edge   ports                                                            pins  layers
=====  ===============================================================  ====  ========
west   ``gw_valid``, ``gw_data[127:0]``, ``gw_ready``                   130   M4, M6
east   ``vd_valid``, ``vd_data[63:0]``, ``vd_ready``, ``cx_valid``,     116   M4, M6
       ``cx_data[47:0]``, ``cx_ready``
north  ``rp_clk``, ``rp_rst_n``, ``rp_req``, ``rp_we``,                 85    M5, M7
       ``rp_addr[15:0]``, ``rp_wdata[31:0]``, ``rp_ack``,
       ``rp_rdata[31:0]``
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,                  22    M5, M7
       ``scan_in[8:0]``, ``scan_out[8:0]``
=====  ===============================================================  ====  ========

The west and east pins stand along the band between the two macro rows, next to the flops that
serve them. The north and south pins stand over the macro rows and reach the band over them on
M5 to M7. The block uses no routing layer above M7 for signals, and M8 and M9 carry its supply
mesh.

Clocks and resets
-----------------

============  ===========================================================================
port          what the chip supplies
============  ===========================================================================
``clk``       1.176 ns (850 MHz) in ``func``, 10 ns in ``shift``
``rp_clk``    10 ns in both modes, with no phase relation to ``clk``
``rst_n``     active low, asserted at any time, synchronized inside the block
``rp_rst_n``  active low, asserted at any time, synchronized inside the block
============  ===========================================================================

Either reset may be asserted alone or with the other. The block has no clock output and no
divided clock, and its macros are clocked from ``clk`` inside it.

Each reset passes a synchronizer in its own domain, and Interface of risk_gate (Where requests
meet) gives its timing from the first edge r at which the reset is sampled low. For ``rst_n``,
``gw_ready`` is low from ``clk`` edge r+2 and the core takes its reset at r+3, so the gateway
must expect no transfer from r+3 on. After ``rst_n`` rises, the init sweep runs for 256 cycles
before ``gw_ready`` can rise. For ``rp_rst_n``, ``rp_ack`` is low from ``rp_clk`` edge r+3. Chip
software must program the limits after every core reset, since the init sweep leaves them at zero
(Interface of risk_gate, Registers).

Port budgets
------------

The chip's paths outside the block may take at most these delays, counted from the mean clock
arrival at the block's registers. Hold is checked with no outside delay at any port. Every input is
driven as by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. Uncertainty is 35 ps for setup and
8 ps for hold, with 5% OCV. The share left inside the block is derived in Specification of
risk_gate (Budgets).

=========================================  =======  =============  ==============
ports                                      mode     input delay    output delay
=========================================  =======  =============  ==============
``gw_*``                                   func     765 ps         765 ps
``vd_*``                                   func     530 ps         530 ps
``cx_*``                                   func     470 ps         470 ps
``rp_*``                                   func     4 ns           4 ns
``scan_in[7:0]``, ``scan_out[7:0]``        func     471 ps         471 ps
``scan_in[8]``, ``scan_out[8]``            func     4 ns           4 ns
``scan_*``, ``scan_en``, ``test_mode``     shift    4 ns           4 ns
=========================================  =======  =============  ==============

The scan ports are idle in ``func`` but stay timed, at 40% of their chain's clock.

Constraints
-----------

=========  ==========================  ============================================================
mode       file                        contents
=========  ==========================  ============================================================
func       ``constraints/func.sdc``    ``clk`` at 1.176 ns and ``rp_clk`` at 10 ns, not timed
                                       together, with a max-delay bound on each crossing and no
                                       hold check there, ``scan_en`` and ``test_mode`` held at 0,
                                       and the port delays above
shift      ``constraints/shift.sdc``   both clocks at 10 ns, ``scan_en`` and ``test_mode`` held at
                                       1, and the scan port delays above
=========  ==========================  ============================================================

Both files are in ps and fF, the units of the kit's Liberty. Port delays are set from the mean
clock arrival with the procedure that the sign-off tool provides, so they stay right after the
clock tree is built. Every exception carries its reason beside it.

Hand-off views
--------------

``make views`` builds every view from the final routed database into ``build/flow/views``.

==========  ==================================================================================
view        notes
==========  ==================================================================================
GDS         the block's layout, in which the fakeram macros, which ship no layout, stand as empty
            cells of their names
LEF         abstract with signal pins, supply pins and obstructions
Liberty     one timing view for each corner
netlist     the final Verilog, after scan stitching and repair
SPEF        one, extracted with the platform's RC rules, which both corners read
SDC         ``constraints/func.sdc`` and ``constraints/shift.sdc``
==========  ==================================================================================

Each Liberty view is written in an OpenROAD session of its own with one corner loaded, because
with several corners loaded the fast view takes the slow clock to output and hides hold misses at
the chip top. The views are written from ``constraints/func.sdc`` on the built tree with the
clock ports driven ideally, because the timing model otherwise counts the clock port's driver
into every arc and shows the top a better hold than flat timing does.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, and no power domains. The chip feeds it through
flip-chip bumps of 16 um pads onto the M8 and M9 mesh, at the sites below. Coordinates are pad
centres in um from the die's lower-left corner.

=====  ==============================  ==========
rail   x                               y
=====  ==============================  ==========
VDD    22.2, 72.2, 122.2, 172.2        31, 131
VSS    47.2, 97.2, 147.2               31, 131
VSS    22.2, 72.2, 122.2, 172.2        81
VDD    47.2, 97.2, 147.2               81
=====  ==============================  ==========

The array has three rows of seven sites, 50 um apart, with the rails alternating every 25 um
along a row, so each rail has a bump every 50 um along each row. The middle row starts with VSS
and the outer rows with VDD, so each rail has bumps within 22 um of both the west and the east
edge, 11 for VDD and 10 for VSS. The rows are centred on the core, with the first over the south
macro row and the last over the north one. Sign-off takes each bump as four points on each of the
two M9 straps of its rail under the pad, 88 points for VDD and 80 for VSS. ``flow/bumps.tcl``
writes the list from the floorplan, and ``signoff/risk_gate.bumps.toml`` is its committed copy,
which sign-off holds equal to a rebuild.

The static drop limit is 2% on VDD and on VSS. The block is signed off flat with the whole 2% as
its own, fed at the bumps. A chip grid between the bumps and the block would add its own drop, and
the limit would then be shared between the levels. The power and drop figures stand in
Specification of risk_gate (Budgets).

Scan chains
-----------

=======  ===============  ================  ==========  ==================================
chain    input            output            clock       flops after placement
=======  ===============  ================  ==========  ==================================
0 to 7   ``scan_in[i]``   ``scan_out[i]``   ``clk``     385 or 386 each
8        ``scan_in[8]``   ``scan_out[8]``   ``rp_clk``  94
=======  ===============  ================  ==========  ==================================

Shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` held at 1. The chains are
stitched by location after global placement, so their order comes from the final netlist. Every
flop is an ``SDFH`` with only a QN output, so every stage inverts, and a pattern leaves inverted
when its chain has an odd number of flops.

Not yet closed
--------------

**Open items, kept until sign-off:**

- timing at SS and FF after routing, namely the CK cycle, which misses after placement, the
  squash bus, the port budgets and hold at the macro inputs
- workload power and static IR drop
- the hand-off views and their make target
- results of the Murphi models
