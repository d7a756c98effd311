Specification of risk_gate
==========================

risk_gate is the order-entry risk gate of one gateway cluster of the matching chip. Every 128-bit
gateway message passes the kill switch, its session's throttle, its trader's limits and its firm's
position limits, and leaves as one 64-bit verdict. A breach or a kill also makes one 48-bit mass
cancel for the order book. The block runs at 850 MHz on ASAP7 with 21 SRAM macros of the current
memory release and no 256x128 instance. Ports, message formats, registers and the outcome of every
collision are given in Interface of risk_gate.

The block is hardened and signed off as one flat level. It has no hardened partition, so flat
timing across a hierarchy does not arise and the whole IR-drop limit belongs to this level.

Units
-----

========================  ===========================  ================================================
module                    instance                     job
========================  ===========================  ================================================
``rg_ingress``            ``u_ingress``                input flops, ``gw_ready``, decode, throttle
``rg_bank_arbiter``       ``u_arbiter``                slot issue, firm forwarding, scoreboard, sweep
``rg_trader_lane``        ``u_trader_lane``            trader checks, forwarding, window refresh
``rg_firm_checker``       ``g_checker[i].u_checker``   add and compare of one leg, breach flop
``rg_purge_sequencer``    ``u_purge``                  squash bus and its compares, mass cancel records
``rg_egress``             ``u_egress``                 verdict and cancel queues, east output flops
``rg_regport``            ``u_regport``                ``rp_clk`` front end of the register crossing
``rg_csr``                ``u_csr``                    core side of the crossing, settings, kill bits
``rg_sram_*``             21 wrappers                  one macro each, named ``u_macro``
``rg_clock_gate``         inside the units             ICG wrapper
``rg_sync``               inside the units             two-flop synchronizer
``rg_reset_sync``         in ``u_csr``, ``u_regport``  reset synchronizer of each domain
========================  ===========================  ================================================

``N_CHECKERS`` sets the number of firm leg checkers, from 2 to 4. At 4 each checker owns one group
bank. Below 4 a bank-to-checker multiplexer lets any checker take any bank, so any two legs in
different groups share a slot.

**N_CHECKERS = 4.** The function synthesizes to 21,934 cells at 4 checkers, with 3,326 flops and 51
clock gates, and routes at 23,967 cells (run rel-1.8). A quick synthesis of the trial RTL of run
place-04, before release 1.0, gave 18,042 cells at 4 and 17,806 at 2, and was not repeated since.
Fewer checkers therefore save little and cost four-leg orders a slot. The requirements' estimate of
about 50,000 cells is not reached by the function at any setting. We take 4, the top of the range,
and add no logic to reach a size. The planned size is corrected to what the function measures
(Budgets, Planned size).

Pipeline
--------

The pipeline advances every cycle and never stalls after the input flops. All back-pressure is
taken at admission, so every bank sees a fixed schedule. A ``boundary`` flop alternates every
cycle. Messages are accepted and slots issued on boundary edges, and the banks are read on the
edges in between, so a slot is two cycles. Edges count from the accept edge ``t``, and a macro
access named at an edge is the edge at which the macro takes its address.

=====  =====  ==================================================================================
stage  edge   work
=====  =====  ==================================================================================
IN     t      ``gw_data`` into flops beside the west pins, gated by ``gw_ready``, slot count
DC     t+1    format check, decode, kill bits, session read, verdict entry allocated
IS     t+2    slot issued, throttle flag joined to the first slot, trader limits read
RD     t+3    counter and position banks read, forward hits and bank selects registered
CK     t+4    add and compare in the checkers and the trader lane, breach bits, forward load
CM     t+5    reasons and breaches joined, and on the last slot commit, squash and verdict reason
WB     t+6    touched banks written on one edge or none, verdict result written, cancel queued
OUT    t+7    verdict in the east output flops, ``vd_valid`` high
=====  =====  ==================================================================================

Each further slot adds two cycles. The trader rate-window test is two parallel compares against
the window's bounds rather than a subtract and a compare.

Session throttle
  The session read and the throttled test (a forward compare, a stamp compare and a zero test)
  run from the macro clock to the IS flops. The stamp subtract, the saturating add and the
  decrement take the next cycle into a one-entry session forward register, which is written back
  at t+4. The next message reads the macro at t+3, so it takes the forward register when the
  sessions match.

  T is an 18-bit tick counter of its own, beside a 15-bit refill phase. A tick falls at the end of
  a cycle whose phase is at least ``2^REFILL_SHIFT - 1``, and then T steps by one and the phase
  returns to zero. A ``REFILL_SHIFT`` write therefore changes only the spacing of later ticks and
  never moves T. The two-bit session ages are flops, and every age below 3 advances at the second
  edge after the tick that steps the low 16 bits of T to zero.

Window refresh
  The window start is a 32-bit count of 1,024-cycle units and wraps, so a refresh walks the trader
  counter banks and moves every start that lies 2^30 or more units back to 2^31 units back
  (Interface of risk_gate, Checks). It needs no state per trader. ``rg_ingress`` raises a request
  every 64 cycles from C, and ``rg_trader_lane`` keeps the pending request, a 10-bit trader count
  and a small refresh pipe beside the message pipe. The banks are single-port, and a slot reads
  its bank at t+3 and writes it at t+6 (the odd edge after IS and the boundary edge after CM).
  Commits therefore write only at boundary edges, and the refresh reads and writes only at the odd
  edges between them, so the two never share an edge, a port or the low write data.

  A refresh is issued at a boundary edge e whose own slot does not use its bank, reads at e+1 and
  checks the start at e+2. An aged start is loaded, with the low half as read, into a 64-bit
  refresh word, which waits for the first boundary edge w from e+2 on whose slot leaves the bank
  free and is written at w+1 through the low write enable of the bank. The refresh needs no
  forwarding. A commit of the same trader that lands after the read and up to w is snooped on the
  forward key, and the refresh then drops its word, since the commit wrote newer counts. An
  accepted cancel moves an aged start itself, in its candidate, so no message writes back a start
  older than the refresh would have left, whichever writes first. A new order with an aged start
  opens a window anyway. The refresh's bank is decoded into four select flops a cycle ahead, as
  the message path's is, so no select net crosses the macro row. A read at an edge at which
  ``test_mode`` holds the macros disabled is flagged, and its refresh writes nothing.

  A refresh never takes a slot, so a saturated link keeps one message every two cycles, and it
  waits only for two edges at which its bank is free, one to read and one to write. When it is
  done before the next request, every trader is visited once every 64 units, against the 2^31
  units that keep the window outcome exact. Only a link that uses one bank at nearly every
  boundary edge for about 2^41 cycles in all could hold a trader from its visit that long.

Forward registers
  Message k writes its banks at t+6, but message k+1 reads them at t+5. Each firm bank keeps one
  forward register in ``rg_bank_arbiter`` and the trader lane one in ``rg_trader_lane``, with the
  candidate entry, its key, a valid bit and a committed flag. A register loads at CK and is valid
  only while its write is pending. It is cleared at the write edge (commit or abort), by the init
  sweep and by reset. Another message may take the entry only once its owner has committed, and a
  later slot of the owner takes it at once. Message k+2 reads at t+7 and takes the macro's data.
  Register accesses pass through the same registers. The owner commits at the reader's RD edge, so
  the hit is registered there, with one-hot bank selects that are clear on a hit, to keep CK short.

Multi-slot messages
  A message takes S slots when its legs need one checker more than once. S follows from the legs
  field for every message, kinds 2 and 3 and format and kill rejects included. At ``N_CHECKERS`` = 4
  a leg waits for the earlier legs of its group, so S is the largest number of legs in one group.
  Below 4 each leg takes the first slot with no leg of its group and a free checker. The decode
  register holds the message until its last slot issues, and ``gw_ready`` stays low meanwhile. The
  trader check goes with the first slot. The last slot is checked at c = t + 4 + 2(S - 1).

  Each slot adds to the candidate in its bank's forward register, so the second leg in a group
  sees the first. A breach in an early slot does not end the message. Its candidates stay, and the
  scoreboard keeps the lowest reason code and ORs the breach groups and trader bits over the
  slots. The message drives the squash bus once, after its last slot, and builds its one mass
  cancel from the whole mask.

Commit and rejected flag
  On the last slot a live message with no breach commits, and WB writes every bank it touched on
  one edge. Otherwise nothing is written and its forward entries are cleared at that edge. Every
  message carries a reason code, set at DC for format and kill, at IS for throttle and by the
  squash bus for purge, and the lowest code is kept. A rejected message still takes its slots and
  pays its throttle token, but raises no breach bits, asks for no cancel and commits nothing.

Squash bus
  A live message K that breaches loads the squash bus once, at c+1, the CM edge of its last slot.
  The bus carries a valid bit, the trader with a trader-hit bit and the firm with the mask of every
  group breached over K's slots. Its reason is always purge. In the next cycle the bus is compared
  at the decode register, at the read-stage register and with the held reason of a multi-slot
  message waiting in the decode register. A message, order cancels included, matches on its
  trader when trader-hit is set, or on its firm when one of its legs falls in a masked group. A
  match sets purge, which travels with the message into its next stage and its later slots.

  These places hold every younger message J with a_K < a_J <= c+1 and nothing else. Accept edges
  are boundary edges, so a_J <= c. A message accepted at c is in the decode register. K's last
  slot issued at c-2, so a younger message accepted at c-2 has its first slot in the read-stage
  register and any further slots held in the decode register. No younger message was accepted
  earlier, since its slots would have met K's. The IN, IS and CK registers hold no slot in that
  cycle, and no older message sits at a compared place.

  A squash after an early breaching slot is not built. It would only mark the same messages,
  since every younger message accepted by c+1 is still at or before RD then.

Kill slot
  A kill write takes one slot, in which no message is admitted, and cuts the message sequence
  there. The kill bits and the global kill change at the kill slot's decode edge. Every message
  accepted after the slot reads the new bits at its own decode, and at that edge no younger
  message is past decode, so a kill needs no squash. A clear works the same way.
  Every write of 1 to 0x0002 and every firm kill set write sends one cancel, and a clear sends
  none. The record loads at the slot's CM edge and follows the verdict of the youngest older
  message. A firm kill sends cause 1, trader_hit 0, trader 0, the firm, groups 1111 and order_tag
  0. A global kill sends cause 2 with every other field 0.

Register slots
  Every register access, to a memory or not, takes one slot, issued ahead of new messages. A counter
  or position access passes through its bank's lane and forward register. A read returns the entry
  after forwarding, and a write loads the forward register and is written at WB. ``THROTTLE_DEPTH``
  and ``REFILL_SHIFT`` change at the slot's decode edge, as the kill bits do, and ``RATE_WINDOW``
  one edge later, so each change falls between the last older and the first younger message that
  uses it. The core raises its acknowledge at the slot's WB edge.

Admission and queues
  ``gw_ready`` is a flop, decided one edge before the boundary. It is high when the init sweep is
  done, no further slot is to issue, no register request is waiting (register slots go first),
  and the queues hold a free verdict entry and cancel entry for every message in flight plus the
  new one. A kill set write also waits for a cancel entry, which it holds until its cancel
  transfers.

  The verdict queue has 8 entries plus the output flops, and the cancel queue 8. Four messages
  still hold places when the next is admitted, so five verdict entries keep one message every two
  cycles and the rest absorb ``vd_ready`` stalls. A message holds its cancel entry until its WB,
  or until its cancel has transferred after its own verdict. With 4 cancel entries the rate fell
  during breaches, so the queue has 8. Each cancel record carries the number of the verdict it
  must follow. A verdict waits behind a cancel that is due before it, and a cancel waits until
  every earlier verdict has transferred.

Init sweep
  After the core reset ends, the arbiter writes zero to every address of every macro in 256 cycles,
  except the window start of each trader counter entry, which it sets to 0x8000_0000. Forward
  registers are cleared, and kill bits, session ages (to 3), the window refresh and settings are
  reset. Register requests are taken from the first slot boundary after the sweep,
  and one that waited takes that slot. ``gw_ready`` rises at the first boundary that no register
  slot takes, which is cycle C = 0. C is a 42-bit cycle counter and serves only the window time,
  its bits 41 to 10. T and the refill phase start from zero at C = 0.

Memories
--------

================  ==========================  ==============================================
store             macros                      bank and address
================  ==========================  ==============================================
trader counters   8 x ``fakeram_256x64``      bank trader[9:8], two halves, address trader[7:0]
firm positions    8 x ``fakeram_256x64``      bank = product group, two halves, address firm
trader limits     4 x ``fakeram7_256x32``     bank trader[9:8], address trader[7:0]
session throttle  1 x ``fakeram7_64x28``      address session
================  ==========================  ==============================================

Each 128-bit entry is the four register words of Interface of risk_gate (Registers), with words 0
and 1 in the low half and words 2 and 3 in the high half. Instances and bit positions are listed in
Memory map from the 256x128 plan. Both halves of a bank share address, chip enable and clock, and
act as one 128-bit word. The macros have no write mask, so a register write of one word rewrites
the rest of its half (firm banks) or entry (trader counters) as read in the same slot.

=====================  ==============  =========================================================
bank                   read            write
=====================  ==============  =========================================================
session                DC, odd edge    t+4, even edge, from the session forward register
trader limits          IS, even edge   IS, even edge, on a register write
trader counters        RD, odd edge    WB, even edge, on commit (both halves)
firm positions, low    RD, odd edge    WB, even edge, on commit or a write of word 0 or 1
firm positions, high   RD, odd edge    WB, even edge, on a write of word 2 or 3
=====================  ==============  =========================================================

Clocking
--------

========  =====  ========  =======  ===========================================================
clock     pin    ``func``  shift    clocks
========  =====  ========  =======  ===========================================================
clk       south  1.176 ns  10 ns    every unit and macro except the front end of ``rg_regport``
rp_clk    north  10 ns     10 ns    the front end of ``rg_regport``
========  =====  ========  =======  ===========================================================

The two clocks have no phase relation in either mode. There is no divided or forwarded clock.

Every register group with a shared enable sits behind an ``rg_clock_gate``, which holds the kit's
ICG cell. The gate opens on its enable, on its domain's synchronized reset and on ``scan_en``
(the cell's test enable). Opening on reset lets the synchronous reset reach every gated flop.

Four gates do not open on reset: the register port's request word, the core's capture of it, the
core response register and ``rp_rdata``. These registers have no reset. The request word loads
only at the edge that raises the request level, and each of the other three captures a word from
the other domain only under its synchronized level. The core response must also survive a core
reset.

==================================  =========  =========  ===================================
signal                              from       to         method
==================================  =========  =========  ===================================
request level                       rp_clk     clk        ``rg_sync`` (``u_req_sync``)
``rp_we``, address, write data      rp_clk     clk        held from the rise of the request
acknowledge level                   clk        rp_clk     ``rg_sync``
read data                           clk        rp_clk     held while the acknowledge is high
core-ready level                    clk        rp_clk     ``rg_sync``
core-idle level                     clk        rp_clk     ``rg_sync``
==================================  =========  =========  ===================================

``rg_regport`` captures the request word and raises the request level. The core synchronizes the
level and captures the word under it, runs one slot and raises its acknowledge at WB. ``rp_ack``
rises when the synchronized acknowledge and the synchronized core-ready are both high, and
``rp_rdata`` loads on that edge. Every synchronized level leaves a flop in its own domain. The held
words are sampled only after the synchronized level that follows them, so they are bounded by a max
delay of one clk period, with no hold check. Core-ready is the init-done flop. Core-idle is high
when the synchronized request is low, no register access is waiting or in flight, and the
acknowledge is low.

The bound of 7 ``rp_clk`` cycles from ``rp_req`` to ``rp_ack`` in Interface of risk_gate
(Registers) follows from the two crossings and the slot, for an access with both domains out of
reset, the sweep over and no kill write waiting for a cancel entry. Let E be the ``rp_clk`` edge
that raises the request level, with ``clk`` at 1.176 ns (T) and ``rp_clk`` at 10 ns.

- The core takes the request at the third ``clk`` edge after E, or the fourth when the
  synchronizer's first flop misses the level, so between 2T and 4T after E.
- The slot is granted at the next edge before a boundary, T or 2T later. Behind a message of four
  slots accepted at the next boundary it is granted 8T later.
- The core raises its acknowledge at the slot's WB edge, 7T after the grant. That is 10T to 19T
  (11.8 to 22.3 ns) after E, and at most 13T (15.3 ns) without a message of three or more slots
  ahead.
- The acknowledge is caught at edge E + 2, or at E + 3 behind a message of three or four slots,
  and ``rp_ack`` rises two edges later, at E + 4 or E + 5.
- E is the first ``rp_clk`` edge after ``rp_req`` rises, or the second when ``rp_req`` rises
  straight after ``rp_ack`` falls at the earliest edge. The previous request level fell at the
  edge at which ``rp_ack`` rose, core-idle rises at most 5T (5.9 ns) later, and the port's
  synchronizer shows it high from the second edge after that one.

So ``rp_ack`` rises by the seventh ``rp_clk`` edge after ``rp_req`` rises. A slower ``clk`` or a
faster ``rp_clk`` needs the bound derived again.

Resets
------

No flop has an asynchronous reset. Each reset pin passes an ``rg_reset_sync`` of three flops in
its own domain. The first two are the synchronizer, and the first feeds only the second. Let r be
the first edge at which the first flop takes the low level, which is edge r of Interface of
risk_gate (Where requests meet). The second flop holds 0 from r+1 and gives the early output. The
third holds 0 from r+2 and gives the domain reset, which acts on every flop through its data input
at r+3.

Core reset alone
  The early output clears ``gw_ready`` at r+2, one edge before the core flops reset at r+3, so no
  transfer completes on the edge at which the reset takes hold. A request not yet acknowledged
  gets no ``rp_ack`` until core-ready returns after the sweep, and is served then. An acknowledge
  that crossed just before core-ready fell still carries the data of an access done before the
  reset. An ``rp_ack`` that is already high stays high until ``rp_req`` falls, since the port
  holds it on ``rp_req`` alone, and its access is not run again because the port's request level
  fell when ``rp_ack`` rose. The register port's own state is kept.

Register port reset alone
  The early output, high from r+1, keeps any request from passing at r+2, and the domain reset
  clears ``rp_ack`` and the request level at r+3 and holds off new requests until it ends. The
  request word's gate opens only for a passed request, so the reset leaves the word as it was,
  and the core, which can still take the old request for two ``clk`` edges after the level falls,
  takes it with its own word. The core completes any access it has taken, a waiting kill
  included, and lowers its acknowledge once it sees the request low. After its reset,
  ``rg_regport`` waits two cycles for fresh samples of the synchronized levels and then for
  core-idle before it passes a new request, so an old response cannot acknowledge a new request.
  The core keeps running. When both resets act, each does as above.

Design for test
---------------

Scan is full. Synthesis maps every flop to ``DFFHQN``, and a flow step swaps each for ``SDFH``
before placement. After global placement the flops are stitched into eight ``clk`` chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one ``rp_clk`` chain (``scan_in[8]`` to
``scan_out[8]``), whose lengths are given in Integration notes (Scan chains). No chain mixes
clocks, so no lockup latch is needed.

The stitch follows the clock groups: the flops behind one clock gate, or on one clock with no
gate, share a subtree of the clock tree and arrive within a few ps of each other, while the
groups' mean arrivals lie up to some tens of ps apart. The flops of each clock are ordered group
by group, the groups from west to east by the centre of their flops and each group by nearest
neighbour, and the sequence is cut into chains of equal length. A link then crosses groups only
where a group ends: 51 of the 3,317 links between flops in rel-1.8. When the chains were stitched
by location alone, in run full-03 of release 1.0 with 3,169 links, 1,577 crossed groups and took
1,889 hold buffers. That trial was not repeated.

``SDFH`` has only QN, so each chain inverts at every flop. No chain ends on a synchronizer flop.
``scan_out`` is tied low in the RTL and driven after stitching.

In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` held at 1, and in
``func`` both are held at 0. ``scan_en`` selects the scan input of every flop and opens every
clock gate. ``test_mode`` holds every macro's chip enable low (``ce & ~test_mode`` in each
wrapper), so neither shift nor capture reads or writes the memories.

Floorplan
---------

::

                 north edge: rp_* pins over the row on M5
     +------------------------------------------------------------------+
     | TL0 TL1 | T0lo T0hi | T1lo T1hi | T2lo T2hi | T3lo T3hi          |
     +------------------------------------------------------------------+
  gw | ingress   | arbiter    | trader lane            | regport  purge  | vd
     | session   | scoreboard | firm checkers 0 to 3   | egress          | cx
     +------------------------------------------------------------------+
     | TL2 TL3 | F0lo F0hi | F1lo F1hi | F2lo F2hi | F3lo F3hi          |
     +------------------------------------------------------------------+
                 south edge: clk, rst_n, scan pins

The die is 1.2 wide to 1 high. The 20 row macros stand in two rows along the north and south
edges, in R0 or MY only. Each pair (the two halves of a bank, or two limit banks) faces one pin
channel, with its left macro in MY so that both pin edges face the channel. A firm bank's checker
sits at its channel's mouth in the band, and the trader lane runs along the north side of the band
under its four channels. The limit banks stand at the west ends of the rows, near the ingress,
because they are read a stage early. The session macro sits in the band beside the ingress.

Macro signal pins are on the left edge on M4, and the macros block M1 to M4 only, so M5 to M7
route over the rows. The gateway pins spread over the band on the west edge, with the ingress
flops against them, and the verdict and cancel flops hug the east edge. West and east pins are on
M4, and north and south pins on M5. A north or south pin reaches the band through its pin
channel, and after global placement every port buffer of such a pin that lies deeper in the band
moves to the band's edge in line with it (``flow/port_buffers.tcl``). The port net is then at
most the channel, about 46 um. A timing view lumps a port net into one pin capacitance, and with
``rp_ack``'s port net at 110 um the slow view read the ``rp_*`` ports up to 5.03 ps early (run
rg16-03); with the buffers at the edge they lie within 3.65 ps (run rel-1.8).

Power grid
  Rails run on M1 and M2, with straps of 0.216 um on M5 and 0.288 um on M6, both at a 5.4 um
  pitch, and the M5 straps join the macros' M4 supply bars. The mesh has 2 um straps on M8 at a
  10.8 um pitch, in the gaps between M6 pairs, and on M9 at an 8 um pitch, so that two straps of
  each rail lie under every bump pad. M7 carries power only in the via stacks from M6 to M9, of
  two cuts a side. The bumps are given in Integration notes (Power and bumps).

Release 1.8
-----------

Release 1.8 is a new layout of the whole block, built by the flow from its own RTL with no ECO or
spare stage. The RTL holds the reserved-bit check of releases 1.2 and 1.4 from the start.
``in_reserved`` holds the OR of bits 31:28 beside ``in_data``, under the same clock gate, and the
format error is ``in_kind[1] | (in_reserved & ~in_kind[0])``, so the kind bit acts after the
input registers and the gateway's input timing is not touched. The register port's reset and
request word (Clocking, Resets), the refill ticks and the window refresh (Pipeline) are as
described above. Ports, message formats, registers and latency are those of release 1.4, and a
``RATE_WINDOW`` above 2^30 acts as 2^30. The window refresh takes no slot, and every trader's
window start reads 0x8000_0000 after a core reset.

The three sections below describe releases 1.2 to 1.4, which were built as stages on the routed
database of release 1.1. Their layout figures do not apply to release 1.8.

Release 1.2 ECO
---------------

Release 1.2 rejects a message with any reserved bit set (bits 31:28) for format. We made the
change as an ECO on the routed database of release 1.1 and left its RTL, constraints and flow as
they were. ``eco/reserved_field`` holds the RTL and bench patches, which the build of release 1.2
applied to a copy of the sources under ``build/``, and ``eco.tcl``, a flow stage on release 1.1's
``6_final.odb`` in a variant of its own.

In the RTL, ``in_reserved`` holds the OR of the four bits beside ``in_data``, under the same
clock gate, and is ORed into the format error, so the check adds no stage. In the layout the
stage adds 11 cells and moves none:

- four port buffers beside the pins of bits 31:28 on the west edge, an OR4, three hold buffers
  and the ``SDFH`` of ``in_reserved``, which takes its clock from a leaf buffer below
  ``u_ingress.u_in_gate``;
- an inverter on the flop's QN, and an OR2 between the OR gate that forms the format error and
  the buffer that carries it east to the held reason, about 13 um east of the flop.

The new flop is the second of chain 0, which grows from 385 to 386 flops, so the clk chains are
still within one flop of each other and only one link was added inside a clock group. The
``clk`` tree gains the flop as a sink on one leaf, and its skew at SS reads 39.9 ps against
39.2 ps in release 1.1 (runs, eco-02).

Release 1.3 spare cells
-----------------------

Release 1.3 carries spare cells, so that a fix after tape-out can be a change of the metal and via
masks alone. The spares carry no function. They are a provision for metal-only fixes, not part of
the planned size, and the targets script counts them apart. We added them as a stage on the routed
database of release 1.2 and left the sources of releases 1.1 and 1.2 as they were.
``eco/spare_cells`` holds the stage, a flow variant of its own that finds every object by query.

Spare plan
  The spares stand in islands in free sites among the logic, so that every standard cell lies
  within 25 um (Manhattan) of an island with every type of the mix. Of the 22,783 cells of
  release 1.2, 22,652 lie in the band between the macro rows, 190.08 by 73.68 um, and 131 in the
  ten pin channels (scan port buffers, macro clock buffers and macro-input hold buffers), which
  are 7.9 um wide and 42 um deep. On a grid of pitches p and q, no point is farther than
  (p + q) / 2 from a centre, and an island spreads over about 2 um once legalized, so the pitches
  must stay near 45 um together. Nine columns of 21.12 um and three rows 23.34 um apart, with the
  outer rows 13.5 um inside the band's edges, put every band cell within 22.1 um of a centre. Eight
  columns reach 23.5 um, which leaves no room for the spread, and ten add three islands to gain a
  micron. The west island of the south row would fall on the session macro, so it moves to the
  macro's south side, and the band's farthest cell is then 23.7 um from a centre. The band's
  islands leave 120 channel cells out of reach, so each channel has an island on its centre line,
  halfway in, and its deepest cell is 22.7 um from it. That gives 37 islands.

  Cell density differs by unit. The band islands serve 107 to 1,161 cells each (the cells nearest
  them), fewest beside the session macro and at the east end of the north row, most over the
  checkers and the arbiter. The channel islands serve 1 to 43 cells. Every island holds the same
  mix, so a dense unit has fewer spares per cell than a sparse one. A fix needs a few gates near
  its logic rather than a share of its unit's cells, so the plan is judged by reach.

Mix
  Each island holds 11 spares, chosen from what fixes to this block need. The release 1.2 ECO used
  a port buffer, an OR4, an OR2, an inverter, a scan flop and hold buffers. The drive strengths and
  threshold flavours are those that the repair already uses, and none is SLVT.

  ====================  =====  =================================================
  type                  count  master
  ====================  =====  =================================================
  two-input NAND        2      ``NAND2x1_ASAP7_75t_R``
  two-input NOR         1      ``NOR2x1_ASAP7_75t_R``
  inverter              2      ``INVx1_ASAP7_75t_R``
  AND-OR                1      ``AO22x1_ASAP7_75t_R``
  OR-AND                1      ``OA21x2_ASAP7_75t_R``
  XOR                   1      ``XOR2x2_ASAP7_75t_R``
  buffer                2      ``BUFx2_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_L``
  scan flop             1      ``SDFHx1_ASAP7_75t_L``
  ====================  =====  =================================================

  The 407 spares are 1.79% of the 22,783 cells. Each island also has a ``TIEHIx1`` and a
  ``TIELOx1``, 74 tie cells in all. NAND and AND-OR inputs are tied high and all others low, so a
  fix that needs either level finds a tie cell in the island.

Names and ties
  Spares are named ``spare_<island>_<type>_<n>``, tie cells ``spare_<island>_tiehi`` and
  ``spare_<island>_tielo``, and their nets ``spare_<island>_hi`` and ``spare_<island>_lo``, with
  islands ``i00`` to ``i36``. Every spare input is tied through a tie cell of its own island, every
  output is left open, and every spare and tie cell carries ``dont_touch``.

Spare flops
  Each spare flop has D, SI and SE tied low and stays off the chains, and its clock comes from a
  ``clk`` leaf. A tied clock pin would make it an unclocked register. No spare flop takes a
  ``macro_clock_*`` net, since those run 57.6 to 82.9 ps early and are sized for the macros' hold.
  The 290 flops of the ungated register tree stand in the middle of the band, so a spare flop
  takes the nearest ungated leaf only where the wire from there keeps it inside the start's clk
  window at the placement estimate (about 0.35 ps per um), and the nearest gated leaf of ``clk``
  that does otherwise. A leaf takes one spare flop only, because long wires on one leaf slow every
  flop on it. The clock pin is a metal connection, so a fix that needs the free-running clock moves
  it to an ungated leaf with the rest of its wiring.

Placement and routing
  Every start cell is locked while the spares take free sites, so no start cell moves. ``SDFH``
  is the only cell of the mix with pins and an obstruction on M2, where the start's wires run,
  so each spare flop takes the nearest free site within 4.5 um of its island whose M2 shapes
  clear every start wire by the M2 spacing, and otherwise the site that the fewest start nets
  cross. The new tie nets and the clk leaves that gain a spare flop are routed in a session where
  every start wire stays a regular wire, so that the router applies every spacing rule between new
  and start wires. Its first three passes run in its incremental mode, which routes only nets
  without wires and holds every other wire; its later passes run in its DRC mode only, which rips
  up a net only inside a window where a violation names it. Each start net that the router changes
  is recorded with the violation that named it, or, for a net moved inside such a window, with the
  nearest violation. Only those nets and the routed ones are spliced into the database; every
  other net keeps its start wiring.

Metal-only fixes
  A fix finds its spares by name and type in the nearest island, lifts the inputs it needs off the
  tie nets and connects them and the outputs to the logic. Only wires and vias change, and the
  ``[frozen]`` table of such a release keeps ``base_layers``. A spare flop that joins a chain is
  stitched by its SI and SE in the same way.

Release 1.4 order cancels
-------------------------

Release 1.4 checks an order cancel as if bits 31:28 were zero, for every check and outcome. A new
order with any of the bits set is still rejected for format, and kinds 2 and 3 are rejected
whatever the bits hold. Releases 1.0 and 1.1 ignore the bits, and releases 1.2 and 1.3 reject them
on every kind (Interface of risk_gate, Gateway message). Order cancels are taken out of the check
because a cancel rejected for format leaves its order live on the book, which is the larger risk,
and because the gateways will start to carry a cancel reason code in these bits of an order
cancel. No counter, verdict field, latency, throughput or register changes.

In the RTL the kind bit masks the held ``in_reserved`` after the input registers, so the format
error becomes ``in_kind[1] | (in_reserved & ~in_kind[0])`` and the gateway's input timing is not
touched. ``eco/cancel_reserved`` holds the RTL and bench patches, which the build of release 1.4
applied after those of release 1.2. Release 1.4 is built as a metal-only fix on the routed database
of release 1.3, from a two-input NAND and an inverter of one spare island (Release 1.3 spare cells,
Metal-only fixes).

Budgets
-------

Ports
  Port delays count from the mean clock arrival at the registers, with 35 ps of setup
  uncertainty. The gateway inputs have 1,176 - 765 - 35 = 376 ps from the pin to the first flop's
  setup, so the input flops stand within about 40 um of their pins with one buffer. ``gw_ready``
  is a flop output with the same 376 ps. Verdicts have 1,176 - 530 - 35 = 611 ps and cancels
  1,176 - 470 - 35 = 671 ps in each direction, and the ``*_ready`` inputs reach only the head
  select of the output sequence. The register port has 10,000 - 4,000 - 35 = 5,965 ps.

CK cycle
  The path runs from the macro clock through the read, the wire to the checker, the forward mux and
  a 33-bit add and compare (32-bit exposure plus 13-bit quantity, against a 32-bit limit) to the
  breach and candidate flops. The macro's clock to output is 218 ps in its typical-only view. The
  SDC scales the macros' own delays by the factors that the kit's LVT flops and strong buffers show
  from TT to SS and FF, with the 5% OCV on top, so by 1.60 late (1.52 x 1.05) and 0.66 early
  (0.70 x 0.95) at every corner, and the read counts 349 ps at SS. With 35 ps of uncertainty and
  about 30 ps of ``SDFH`` setup at SS, 1,176 - 349 - 35 - 30 = 762 ps remain for the wire, the
  forward mux and the add and compare. We first estimated the path near 650 ps, but as placed in
  run place-04, before release 1.0 and with the earlier 10% macro derate, it arrived at 1,136 ps,
  with a 240 ps macro read and 27 gate levels. The delay is in the logic, since each bank sits at
  its channel's mouth. The macro clock's early offset gives the path 62.7 to 100.6 ps more at SS
  in rel-1.8, which we do not count.

  **CK slack at SS after placement (run place-04):** -24.2 ps on ``g_checker[0]`` behind
  ``u_firm0_lo``, on ideal clocks with the earlier derate. Placement alone was not timed again.
  After routing in rel-1.8, with the new derate, the macro clocks' early offset and the routed
  SPEF, every path from a firm bank keeps at least +30.7 ps at SS (``make macro-paths``). The
  worst runs from ``u_firm0_lo`` to the forward register of bank 0
  (``u_arbiter.g_bank[0].entry[63]``). The trader counter banks keep +23.1 ps, worst from
  ``u_trader3_lo`` to ``u_trader_lane.counter_address[28]``, through the refresh's age test, which
  decides at the same edge whether the refresh writes and so each bank's address select. That is
  also the worst setup path of the block in sign-off. The macro timing rests on typical-only
  views, so it is an estimate.

Squash bus
  The bus flops sit with the purge logic in the east of the band, and the bus crosses about 190 um
  to the decode register and to the read-stage register in one cycle. At each it meets a 10-bit
  trader compare and an 8-bit firm compare with the group-mask test. An ``SDFH`` clock to output and
  setup at SS take about 90 ps together in the kit's Liberty, so 1,176 - 35 - 90 = 1,051 ps remain
  for the buffered wire and the compares, and the bus needs no pipeline stage.

  **Squash bus at SS (run rel-1.8):** every setup path has at least +23.1 ps at SS in sign-off,
  so the bus meets its cycle. Its own worst slack was not separated out.

Hold at macro inputs
  The macros' clock pins are left off the tree during clock tree synthesis and then hung on the
  register tree ahead of the register leaves. A macro input needs 50 ps of hold at every corner,
  which at FF is about 35 ps beyond the launching flop's clock to output. The offset is therefore
  sized at FF to about 35 ps, which the same buffers stretch to about 57 ps at SS. It comes out of
  the setup of the 1,388 macro input pins, which keep 1,176 - 57 - 55 - 35 = 1,029 ps.

  **Hold at macro inputs (run rel-1.8):** the early offset comes out at 34.3 to 59.2 ps at FF and
  62.7 to 100.6 ps at SS. Hold repair put no buffer on chains into macro inputs (12 in run full-01,
  before release 1.0), against the thousands that an offset sized at SS would need. Hold at FF
  passes on every macro input in sign-off, and ``make macro-paths`` reads 18.9 ps or more.

Clock tree
  The clock pin is on the south edge, and the tree is built of ``BUFx12f``, with its wires
  estimated on M5 rather than at the platform's 51 ohm/um. We hold the registers of each clock to 50 ps of skew and
  350 ps of insertion delay at SS, taken as the latest arrival at each flop's clock pin with the
  5% derate. 50 ps is about 4% of the cycle, so that a path between neighbouring flops needs few
  hold buffers at FF. 350 ps is 30% of the cycle and leaves the chip top room to balance four
  instances against its own registers. The port budgets count from the mean arrival at the port
  registers, so insertion delay does not reduce them. The macros hang on the register tree ahead
  of the registers (Hold at macro inputs), and their clock pins are not counted in the skew.

  The tree builder balances the 49 clock gates' subtrees against the ungated register tree by its
  own delay model, which left the gates' register groups up to 52 ps apart in run full-03 while each
  group was tight inside itself. Once the tree is built, we move each gate whose group lies more
  than 4 ps off the mean arrival to the net of the ungated tree that brings the group closest to it,
  chosen by trial in three passes. Before that, a leaf whose register pins span more than 60 um is
  split along its longer side, and its far half gets a buffer of its own on the leaf buffer's
  input (``flow/cts_leaves.tcl``). The builder lays each gated group's H-tree over the group's
  bounding box, and a group whose flops lie in a long row got leaves of up to 98 um.

  **Clock tree at SS (run rel-1.8):** ``clk`` skew 36.8 ps and insertion delay 300.6 ps, and
  ``rp_clk`` skew 14.8 ps and insertion delay 172.2 ps (targets script). Sign-off reads a ``clk``
  skew of 34.6 ps at SS, as does the flow's final report, which takes the midpoint of the early
  and late arrival at each pin and reads 24.6 ps at FF, with the latest arrival at 278.0 ps at SS
  and 170.4 ps at FF. The worst clock pin slew in sign-off is 56.2 ps at TT, against its limit of
  60 ps.

  The earlier layouts were not measured again. In release 1.1 (run full-04) the ``clk`` skew was
  39.2 ps and the insertion delay 301.4 ps at SS, and 29.9 and 187.5 ps at FF by latest arrivals
  (runs, clock-03). Release 1.0 (full-03) had 48.7 and 308.7 ps at SS, and 66.3 and 306.4 ps
  before the gates were balanced (eco-01). The tree's scripts were the same in both releases, but
  the placement under the tree changed with the scan stitch (Design for test), and which
  difference narrowed the skew was not traced. Two further balance trials on full-03 gained
  nothing (runs, clock-02).

Hold margin
  The flow repairs hold at the tree and at global route, first every endpoint to a 12 ps margin
  and then, in ``flow/hold_groups.tcl``, every path but the scan links inside one clock group to
  16 ps and the nine paths from the scan ports to 28 ps. At the end of global route, after the
  stage's last detailed placement and incremental routing, the paths from the input ports are
  repaired once more to 20 ps, with the paths from registers excluded, until none is under it,
  and the stage stops when a path from an input or to an output stays under 20 ps
  (``flow/route_global.tcl``). The margin covers what the estimate before routing misses. From
  global route to the routed design, the endpoints under 20 ps there lost at most 3.9 ps at FF on
  the scan links inside a group, whose two flops hang on one subtree, but up to 11.7 ps on paths
  between groups, since the estimate misplaces each group's mean arrival by a few ps (full-03,
  scan-01). The scan ports reach their first flop from a buffer at the pin over up to 100 um of
  wire, whose capacitance the estimate doubled, and one lost 18.2 ps (hold-02). The stage's last
  incremental routing moves a repaired path by a few ps more, so the paths from the ports, which
  lost up to 11.7 ps, get 20 ps after it. Each margin
  is meant to leave about 6 ps or more once routed, which covers the 4 to 6 ps that flat timing at
  a chip top can read a block's hold worse than alone. A uniform 16 ps margin would also pad the
  scan links inside a group, about 11 to 14 ps at FF on their own, and took 1,683 hold buffers
  against 1,247 (runs, hold-01, before release 1.1).

  The flow reads its parasitics before the SDC in every session, since each port budget takes its
  reference register when the SDC is read, so its final hold figures equalled sign-off's within
  0.6 ps in both modes at SS and FF in run full-03. In rel-1.8 both read +29.6 ps at SS (the
  flow's +29.8) and +9.7 ps at FF.

  **Hold (run rel-1.8):** sign-off reads +29.6 ps at SS, +19.2 ps at TT and +9.7 ps at FF in
  both modes, against +25.3, +18.2 and +10.4 ps in release 1.1 (full-04). 1,031 of the 23,967
  routed cells are hold buffers. By ``make hold-classes`` at FF in ``func``:

  ====================  =========  ================  ==========================================
  class                 endpoints  worst             worst endpoint
  ====================  =========  ================  ==========================================
  scan inside group     3,266      +9.7 ps           ``u_csr.kill_bits[124]``
  scan between groups   51         +12.9 ps          ``u_egress.g_cancel[3].record[9]``
  scan port             9          +20.0 ps          ``u_regport.rp_rdata[2]``
  data from port        185        +20.0 ps          ``u_regport.cross_write_data[23]``
  data from register    3,103      +12.2 ps          ``u_ingress.dc_leg_quantity[16]``
  macro input           1,388      +18.9 ps          ``u_session_ram`` write data
  output port           148        +33.7 ps          ``vd_data[27]``
  ====================  =========  ================  ==========================================

  Against a global route estimate of the same database, the data paths from the ports under
  20 ps there gained 2.2 ps or more once routed, the scan links inside a group lost up to 4.9 ps
  and the data paths between registers up to 5.7 ps. Every port group keeps +19.96 ps or more by
  sign-off's port slacks (Integration notes, Hand-off constraints).

Planned size
  The requirements estimated about 50,000 cells as placed, before the function was written. At
  RTL freeze the whole function measured 20,567 cells after synthesis with ``N_CHECKERS`` at 4,
  the top of its range, and 23,615 routed (run eco-01), so the plan was 24,000 cells. Release 1.8
  measures 21,934 cells after synthesis and routes at 23,967 cells (run rel-1.8), so the plan
  stays at 24,000 cells. The 33,000 cells that release 1.5 planned for its trader ages no longer
  apply. Nothing is added to reach the first estimate and nothing of the function is left out.
  The targets script holds the routed count within 10% of the plan (21,600 to 26,400), since the
  clock tree (744 buffers in rel-1.8) and the hold buffers (1,031, most on port inputs and between
  registers) are built anew in every run and move with the tree and the hold margin. The locked
  limits allow 48,000.

Outline and utilization
  The core was sized at RTL freeze at 52% as initialize_floorplan counts it, that is the
  standard-cell area of the synthesized netlist after the scan swap plus the macros, over the
  core area. The macros cover 16 x 702.24 + 4 x 351.12 + 87.78 = 12,728.1 um2. The 20,567 cells
  of the frozen RTL came to 2,762.2 um2 after the scan swap, with each ``DFFHQN`` counted at its
  ``SDFH`` area, about half of our first estimate of 6,000 um2 (about 50,000 cells at 0.12 um2).

  ===================  =============================================
  die                  194.400 x 162.000 um (1.2 to 1)
  core                 190.080 x 157.680 um, at (2.16, 2.16)
  utilization          51.68% at RTL freeze, 52.30% in release 1.8
  pin channels         7.88 um
  ===================  =============================================

  The outline is fixed at RTL freeze (see RTL freeze) and held by the locked limits. The
  release 1.8 netlist, 2,948.3 um2 counted the same way, fills the same core to 52.30%, within
  the half point around 52% that the targets script allows. At global placement the cells fill
  25.3% of the free core between the macros, under the placer's target density of 0.30 (run
  rel-1.8).

  Two rows of 190.08 um hold 301 um of row macros, so each of the ten channels is 7.88 um wide
  rather than the 11 um first estimated, and the 2 um halo on each side leaves about 3.9 um for pin
  escape and hold buffers.

Power and IR drop
  Every macro is taken as active, at 1.8 mW for a ``fakeram_256x64`` and scaled by bits for the
  others (0.9 mW for a ``fakeram7_256x32``, 0.197 mW for the ``fakeram7_64x28``). The macros draw
  16 x 1.8 + 4 x 0.9 + 0.197 = 32.6 mW, and logic is estimated near 25 mW. Over the built core
  that is about 1.9 W/mm2, and 16.2 mW of macros in a row of 190 by 42 um is about 2.0 W/mm2. The
  limit is 2% of the supply on VDD and on VSS, all of it this level's own. On this kit at
  1.6 W/mm2 and a 50 um bump pitch, one source point per bump read 2.7% and points under a 16 um
  pad 1.3%, so the pad model and the mesh are designed rather than left at their defaults. The
  built core runs at a higher density than those figures.

  **Measured (run rel-1.8):** the workload draws 86.7 mW at TT, half as much again as
  estimated, over a core half the planned size, so the mesh carries about 2.9 W/mm2. The first
  grid dropped 2.74% on VSS (run full-01, before release 1.0). The trials of run ir-01 on that
  layout led to M5 straps of 0.216 um, M8 and M9 straps of 2 um and bump rows that alternate
  their starting rail (bump map in Integration notes, Power and bumps). The static drop in
  rel-1.8 is 1.58% on VDD and 1.89% on VSS, both worst at the session macro, whose supply bars
  reach M6 only through M5.

  **What the drop rests on (run rel-1.8):** sign-off's static analysis of the routed database at
  TT (0.7 V). Each cell draws its Liberty power for the workload run of the testbench on the final
  netlist, with extracted parasitics, 3.2 mW in all, far below the 25 mW first estimated. Each
  macro draws its typical-only Liberty power, 2.29 mW of clock-pin power and 0.13 mW of leakage
  for every shape whether it is accessed or not, and sign-off adds the requirements' figure above
  on top (``power.macro_mw``). Of the 83.5 mW of macro power, 50.9 mW therefore comes from the
  views and 32.6 mW from the requirements. Each instance's current is spread over its supply
  pins, and the grid is fed at the 88 VDD and 80 VSS points of the bump map. With the
  requirements' macro power alone, OpenROAD's own analysis of the database of run eco-01, before
  release 1.0, and the same sources (``make ir-macro-power``), scaled to sign-off's figure for the
  full power, gave about 0.58% on VDD and 0.75% on VSS. It was not run on release 1.8. We keep
  sign-off's analysis, which is the harder one. Every drop
  figure here rests on macro power that is an estimate.

Throughput and latency
  The targets are one message every two cycles and a verdict latency of seven cycles, from the
  accept edge to the first edge of ``vd_valid``, without bank contention or back-pressure. The
  workload run prints ``FIGURE cycles_per_message`` over a steady window of orders with legs in
  distinct groups and both outputs ready, and ``FIGURE latency_cycles`` over such messages. Every
  run that prints the latency counts only such messages. Sign-off holds them to 2.0 and 7
  (``bench_cycles_per_message`` and ``bench_max_latency_cycles``). In rel-1.8 the testbench on the
  RTL gives 2 and 7.

RTL freeze
----------

The RTL was frozen at commit 2045c4f for release 1.0, and later releases change it only as a
failing test or a review finding asks (Design review), last at e8e5a7b for release 1.8. The first
full pass to GDS (run full-01) met setup and hold in both modes at every corner, and each of its
failures had a cause in the flow, the sign-off configuration or the power grid, so it asked for no
RTL change. From the freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the bench.

===========================  ==================================================
``N_CHECKERS``               4
cells after synthesis        20,567 and 21 macros
die                          194.400 x 162.000 um
core                         190.080 x 157.680 um, at (2.16, 2.16)
utilization                  51.68%, as the plan counts it (Outline and utilization)
===========================  ==================================================

The locked limits hold the die area to this outline, and the sign-off configuration holds the
core area with a goal on ``core_area_um2``.

Models
------

The commit, forwarding and purge ordering, the output order and the register crossing are
model-checked in Murphi with two models, ``model/messages.m`` and ``model/pipeline.m``.
``make model`` translates each with Rumur into ``build/model``, compiles the verifier with
``-O2 -mcx16`` and runs it on four threads under a limit of 300 s. A run that finds an error or
passes the limit fails. Each model is at the smallest size at which requests collide, and every
field that no later step reads is undefined, so that idle contents do not multiply the states.
Both pass. The figures are from ``make model`` on the working tree at the commit that adds this
section, on a host shared with other jobs.

========  =========  ===========  ===========  ==========================
model     states     rules fired  search time  wall time, with C compile
========  =========  ===========  ===========  ==========================
messages  639,042    4,366,918    18 s         22 s
pipeline  6,254,431  21,463,467   166 s        3 min 45 s
========  =========  ===========  ===========  ==========================

Messages model
  The model holds the order of verdicts, mass cancels and register requests, without cycle
  timing. Up to three items are between acceptance and write-back, each a message of one of two
  firms or a kill slot. The verdict queue has two entries, counting the output flops, and the
  cancel queue three. Messages are decided in slot order, each passes or breaches freely, and a
  breach rejects every younger undecided message of its firm. Admission, the kill's wait for a
  cancel entry and the register slot's priority over messages are as under Admission and
  queues. A verdict or cancel may transfer at any step while it is valid, which covers every
  pattern of ``vd_ready`` and ``cx_ready``.

  On the register side the model has the request level, the core's capture, busy flag,
  acknowledge and response register, ``rp_ack``, and the two-flop synchronizers of the
  acknowledge, core-ready and core-idle levels. Software runs the four-phase handshake with
  firm kill set and clear and global kill set. Request numbers are a scalarset of three, and a
  new request never takes the number of a live response or access. Either reset may act at any
  step.

  The matching engine and the order book are observers. They keep every owed mass cancel with
  its cause and the number of verdicts due ahead of it, so that a message that the receiver does
  not expect at that point is an error:

  ======================================  ================================================
  check                                   fails on
  ======================================  ================================================
  verdict overtook a mass cancel          a verdict while a cancel is due
  mass cancel overtook an older verdict   a cancel before every verdict due ahead of it
  mass cancel that nothing owes           a cancel with none owed
  mass cancel of the wrong kind           a kill cancel where a breach cancel is due
  verdict dropped before its transfer     ``vd_valid`` falling before its transfer
  cancel dropped before its transfer      ``cx_valid`` falling before its transfer
  rp_ack that software does not expect    ``rp_ack`` with no request or a second time
  acknowledge without a response          ``rp_ack`` when the core holds no response
  acknowledge for another request         ``rp_ack`` carrying another request's response
  acknowledged request executed again     the core taking an acknowledged access
  verdict entries reserved                invariant, one entry per message in flight
  cancel entries reserved                 invariant, one entry per message and kill
  one cancel per breach and per kill      invariant, owed cancels against the queue
  quiet outputs owe nothing               invariant
  ======================================  ================================================

  A reset empties every queue and drops every request, so it would meet any progress goal. Any
  state may therefore declare that no further reset follows, and from there two liveness
  properties must hold: every verdict and cancel can drain, and every register request can
  complete. Rumur's deadlock check, that some step changes the state, is on.

Pipeline model
  The model steps the pipeline edge by edge, with one rule per slot that takes both edges. It
  has two sessions, two traders, two firms and two groups. Every limit is 2, counts saturate at
  3, and each session bucket holds two tokens with no refill. The tables are the session bank
  with its forward register, the trader counter bank with its forward register, one position
  bank per group with its forward register, the kill bits, and the squash bus. Each token
  carries its scoreboard fields (reason, trader and group breaches over its slots, commit) and
  the forward entries it owns. The stages are those of the Pipeline table. The session is read
  at DC, tested at IS, loaded into its forward register at RD and written at t+4. Counters are
  read at RD, checked at CK, committed at the CM edge of the last slot and written at WB. Kill
  bits change at the kill slot's decode edge, and the squash bus loads at CM and is compared at
  the next edge. The one stall is the decode register holding a two-slot message.

  Tokens are new orders in five leg layouts (one group, both groups, and over two slots: g then
  g, g then the other group, both then g), one-leg order cancels, register reads and writes of
  a session, trader or position entry, and firm or global kill writes. Each run pairs traffic
  with one other event:

  ======  ==================================================================
  budget  traffic
  ======  ==================================================================
  0       three messages
  1       two messages and one register write
  2       two messages and two kill writes
  3       three messages and one core reset, every counter starting at 1
  4       two messages and one register read
  ======  ==================================================================

  Before traffic starts, any trader or position counter can be raised from 1 to the limit, so
  that one order can breach, except in budget 3.

  A sequential reference takes the slots in issue order at IS. It gives each message its
  throttle flag, candidates and verdict, and each read its data, and purges a message whose
  first slot falls in the two slots after the last slot of an older live message that breached
  on a matching key. The checks are:

  =========  ==================================================================================
  kind       checks
  =========  ==================================================================================
  ownership  a valid forward entry has exactly one owner whose write is pending, never an
             aborted one, and is taken only from a committed owner or an earlier slot of the
             same message; a commit or write still owns its entries at WB; the session forward
             register is free when loaded and still holds its session when written
  data       each trader, position and throttle input, and each read, equals the reference;
             with the pipeline empty every bank equals the reference and every forward register
             is clear
  order      every verdict equals the reference, liveness agrees at CK, no message is squashed
             after its own breach, and at most one squash loads per edge
  ports      each macro is read on odd edges and written on even ones, with at most one access
             per edge
  progress   every token leaves by its WB edge
  =========  ==================================================================================

  Rumur's deadlock check is off for this model, since the pipeline never stalls and every run
  ends in idle slots that repeat a state.

What the models leave out
  - The messages model has no trader keys, product groups or purge timing, and does not check
    verdict contents. Its queues hold 2 and 3 entries against 9 and 8, with 3 items in flight.
    It has no register reads, settings or memory writes and no global kill clear, and a kill
    clear takes no slot. The core reacts to a change of the request level within one ``rp_clk``
    cycle, and the init sweep outlasts the port's reaction to a core reset.
  - The pipeline model has no verdict or cancel queue, admission back-pressure, mass cancel or
    register crossing, which the messages model covers. A message takes at most two slots, so three
    or four legs in one group are not covered, and the bank-to-checker multiplexer of
    ``N_CHECKERS`` below 4 is left out. The trader limits and their writes, the order-rate window
    with its window refresh, the session refill, stamp and age, the settings, format rejects, the high
    half of a firm entry and the init sweep are left out. A core reset is one step that leaves
    every counter at zero and every bucket full.
  - Neither model has field widths or the cycle count C.

Counterexamples
  Each counterexample below broke an earlier form of the plan, and is kept as a test case of
  the same name.

  ===================================  =========================================================
  case                                 decision
  ===================================  =========================================================
  model_forward_load_beats_clear       a CK load wins over the clear of the previous owner's
                                       entry at the same edge, or the next slot reads a stale
                                       word
  model_multi_slot_candidates          a multi-slot message keeps its candidates and checks
                                       every slot after an early breach
  model_multi_slot_window              one squash after the last slot, with the keys of all
                                       slots, so the window ends at ``c_K + 1``
  model_throttle_purge_tie             the throttle flag overrides purge on the same edge
  model_cancel_before_younger_verdict  a younger verdict waits behind a due mass cancel
  model_kill_cancel_behind_breach      a kill's cancel is queued at the kill slot's CM edge,
                                       not at its issue, so that it follows the cancel of an
                                       older message that breaches after the slot
  model_core_reset_acked_write         the port drops its request level on ``rp_ack`` and on
                                       a core reset, so an acknowledged write is never run again
  model_core_reset_response            the response register survives a core reset, since
                                       ``rp_ack`` can rise for two ``rp_clk`` edges after the
                                       port samples it
  model_port_reset_old_ack             the port raises its request level only while core-ready
                                       and core-idle are both high
  ===================================  =========================================================

  We also decided how the models check progress (after the last reset, and without a ready
  level in the state) and that a session bucket is modelled by its token count alone. The
  current models find no further error, and the session bank and its forward register hold as
  planned.

Decisions
---------

These points were left open when the architecture was drawn up. Interface of risk_gate settles
each in the section named.

- Verdicts and mass cancels leave as one sequence in accept order (Checks).
- Messages younger than a kill get reason kill, not purge (Where requests meet).
- A multi-slot message keeps its candidates after an early breach (Checks).
- A mass cancel leaves the stored counts as they are (Checks).
- The register port waits after its own reset for the core's earlier access (Where requests meet).
- Throttle time counts clk cycles from the first ``gw_ready`` after a core reset (Checks).
- A cancel message is checked for format, kill and throttle only (Checks).
- Order cancels are purged like new orders (Checks).
- A kill's mass cancel also follows the mass cancel of the youngest older message (Where requests
  meet).
- An access finished before a core reset can still be acknowledged, and an acknowledged request
  is never executed again (Where requests meet).
- Admission reserves a verdict entry and a cancel entry for every message in flight (Slots and
  latency).

For what the models found, see Models.
