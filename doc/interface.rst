Interface of risk_gate
======================

risk_gate takes gateway order messages, checks each against the kill switch, its session's
throttle, its trader's limits and its firm's position limits, and answers every message with
one verdict. A limit breach or a kill also produces one mass cancel for the order book. This
note gives what is seen at the ports and through the registers, and the outcome wherever two
requests meet on one entry or resource. Everything the testbench and the reference model need
is stated here once.

Ports
-----

All ports except the register port are synchronous to ``clk``. The three streams use
valid/ready: a transfer completes at a rising ``clk`` edge at which valid and ready are both
high. Once the block raises ``vd_valid`` or ``cx_valid`` it holds the signal and its data stable
until the transfer completes. The gateway may lower ``gw_valid`` or change ``gw_data`` before the
transfer, and the block takes the message on ``gw_data`` at the edge of the transfer.

==============  ====  =====  ========  ==========================================
port            dir   width  clock     use
==============  ====  =====  ========  ==========================================
clk             in    1                core clock, 1.176 ns
rst_n           in    1                core reset, active low, asynchronous assert
gw_valid        in    1      clk       gateway message valid
gw_data         in    128    clk       gateway message
gw_ready        out   1      clk       block takes a message (flop output)
vd_valid        out   1      clk       verdict valid
vd_data         out   64     clk       verdict
vd_ready        in    1      clk       matching engine takes the verdict
cx_valid        out   1      clk       mass cancel valid
cx_data         out   48     clk       mass cancel
cx_ready        in    1      clk       order book takes the cancel
rp_clk          in    1                register port clock, 10 ns, asynchronous to clk
rp_rst_n        in    1                register port reset, active low
rp_req          in    1      rp_clk    request level
rp_we           in    1      rp_clk    1 for a write
rp_addr         in    16     rp_clk    word address
rp_wdata        in    32     rp_clk    write data
rp_ack          out   1      rp_clk    acknowledge level
rp_rdata        out   32     rp_clk    read data, valid while rp_ack is high
scan_en         in    1                scan shift enable, 0 in functional mode
test_mode       in    1                test mode, 0 in functional mode
scan_in         in    9                scan chain inputs (8 on clk, 1 on rp_clk)
scan_out        out   9                scan chain outputs
==============  ====  =====  ========  ==========================================

While ``test_mode`` is high every memory is disabled: memory-backed registers are neither read
nor written, window refreshes (Checks, Trader limits) go on through the traders but write
nothing, and messages must not be sent. Functional operation holds ``test_mode`` and ``scan_en``
low.

Gateway message
---------------

==========  ===========  ==================================================
bits        field        meaning
==========  ===========  ==================================================
1:0         kind         0 new order, 1 order cancel, 2 and 3 invalid
7:2         session      gateway session, 0 to 63
17:8        trader       trader, 0 to 1023
25:18       firm         firm, 0 to 255
27:26       legs         number of legs minus one
31:28       (reserved)   see below
63:32       order_id     echoed in the verdict
79:64       leg 0        see below
95:80       leg 1
111:96      leg 2
127:112     leg 3
==========  ===========  ==================================================

Each leg is 16 bits: ``[15:14]`` product group, ``[13]`` side (0 buy, 1 sell) and ``[12:0]``
quantity in lots. Legs beyond the leg count are ignored.

Bits 31:28 are reserved, and a new order must carry them as zero. From release 1.4 an order
cancel may carry a cancel reason code there, which the block does not read. A message with any
of the four bits set is handled as follows:

=========  ======================================================================
release    message with any of bits 31:28 set
=========  ======================================================================
1.0, 1.1   every kind is checked as if the bits were zero
1.2, 1.3   every kind is rejected for format, order cancels included
1.4, 1.5   a new order is rejected for format, and an order cancel is checked as
           if the bits were zero
=========  ======================================================================

Kinds 2 and 3 are rejected for format in every release, whatever the four bits hold. From release
1.4 an order cancel with reserved bits set gets the outcome of the same cancel with the bits
clear, for every check. It can therefore be accepted, or rejected for format (a leg in use with
quantity 0), kill, throttle or purge.

Releases 1.2 and 1.3 reject the bits on every kind, so that no order passes whose new fields were
never checked. Release 1.4 takes order cancels out of that rule for two reasons. A rejected cancel
leaves its order live on the book, which is the larger risk, and the gateways will start to carry
a cancel reason code in these bits of an order cancel. New orders keep the check of release 1.2.

Verdict
-------

==========  ===========  ==================================================
bits        field        meaning
==========  ===========  ==================================================
31:0        order_id     from the message
32          accept       1 accepted, 0 rejected
36:33       reason       see the table below, 0 when accepted
42:37       session      from the message
52:43       trader       from the message
60:53       firm         from the message
62:61       kind         from the message
63          (zero)
==========  ===========  ==================================================

======  ==============  ========================================================
code    reason          cause
======  ==============  ========================================================
0       accepted
1       format          kind 2 or 3, a leg in use with quantity 0, or a reserved bit set on
                        a new order (releases 1.4 and 1.5, on any kind in 1.2 and 1.3, on
                        none in 1.0 and 1.1)
2       kill            the firm or the whole gate is killed
3       throttle        the session's token bucket is empty
4       purge           squashed by an older message's breach
5       open orders     the trader's open orders would exceed its limit
6       order rate      the trader's new orders in the window would exceed its limit
7       position        a leg would take the firm's exposure in its group over a limit
======  ==============  ========================================================

Where several reasons apply, the verdict carries the lowest code. A message rejected for
format, kill, throttle or purge is not live: it changes no counter or position, raises no
breach and makes no mass cancel.

Mass cancel
-----------

==========  ===========  ==================================================
bits        field        meaning
==========  ===========  ==================================================
1:0         cause        0 limit breach, 1 firm kill, 2 global kill
2           trader_hit   1 when the trader's orders are to be cancelled
12:3        trader       trader of the breaching message
20:13       firm         firm of the breaching message or of the kill
24:21       groups       the firm's product groups to cancel (1111 on a firm kill)
31:25       (zero)
47:32       order_tag    order_id[15:0] of the breaching message, 0 for a kill
==========  ===========  ==================================================

A firm kill sends ``trader_hit`` and trader as zero. A global kill sends trader, firm and
groups as zero as well, and the book cancels every order of the cluster.

Checks
------

Every message passes the checks below in this order. The state they read is the state left by
every older live message that was accepted, since accepted messages update the state in accept
order.

Format and kill
  Kind 2 or 3, or a used leg of quantity 0, gives reason format, and so does a reserved bit set
  on a new order from release 1.2 on (Gateway message). A message of a killed firm, or
  any message while the global kill is set, gives reason kill.

Session throttle
  Every message costs one token of its session's bucket, whatever its outcome. The bucket holds up
  to ``THROTTLE_DEPTH`` tokens and gains one token per refill tick. Time is counted by the cycle
  count C, which is zero in the cycle in which ``gw_ready`` is first high after a core reset and
  grows by one every cycle. The block counts refill ticks in T and the cycles since the last tick
  in the refill phase P, both zero at C = 0. At the end of a cycle in which
  ``P >= 2^REFILL_SHIFT - 1``, with ``REFILL_SHIFT`` as it stands in that cycle, a tick occurs, so
  T grows by one and P returns to zero. At the end of any other cycle P grows by one. With
  ``REFILL_SHIFT`` unchanged since the core reset, ``T = C >> REFILL_SHIFT``. A message accepted at
  the end of a cycle uses T of that cycle. The session keeps its tokens and the low 18 bits of T at
  its last message (its stamp). For a message of session s::

      elapsed = (T - stamp[s]) mod 2^18
      avail   = THROTTLE_DEPTH                             if age[s] == 3
                min(THROTTLE_DEPTH, tokens[s] + elapsed)   otherwise
      throttled when avail == 0
      tokens[s] = max(avail - 1, 0), stamp[s] = T mod 2^18, age[s] = 0

  The stamp wraps after 2^18 ticks, so each session also has a two-bit age, held in flops.
  Whenever the low 16 bits of T roll over to zero, every age below 3 advances by one. An age of
  3 means that more than 2^17 ticks have passed, which fills any bucket, and a session idle
  across a wrap always has age 3. The outcome is therefore exactly that of an unwrapped count:
  ``avail = min(THROTTLE_DEPTH, tokens + ticks since the session's last message)``, and a full
  bucket for a session with no message since the core reset. A register write to a session's
  state sets its tokens and stamp and clears its age. A roll-over in the cycle in which a message
  or a register write sets a session's age may or may not advance that age.

  A ``REFILL_SHIFT`` write changes only the spacing of the ticks that follow it. Ticks before the
  write came at the old rate and ticks after it come at the new one, the cycles counted in P carry
  across the write, and when P has already reached the new ``2^REFILL_SHIFT - 1`` the next tick
  occurs at the end of the first cycle with the new value. No session gains a token that no tick
  gave it. The new value stands from edge s + 1, where s is the edge at which a message in the
  write's slot would have been accepted.

Trader limits (new orders only)
  The trader's entry holds open orders, the count of new orders in the current rate window and
  the window's start, in units of 1,024 ``clk`` cycles. The window length is
  ``W = min(RATE_WINDOW, 2^30)``. For a new order of trader t::

      open    = open_orders + 1             breach open orders when open > open_limit
      now = C >> 10, taken as a 32-bit count
      expired = (now - start) mod 2^32 >= W
      if expired:  count = 1, start = now
      else:        count = rate_count + 1
      breach order rate when count > rate_limit

  The start wraps after 2^32 units, so the block refreshes the window start of one trader at a
  time: trader 0 first after a core reset, then 1 to 1,023 and 0 again in turn. The trader
  counters lie in four single-port banks, and trader t is in bank t / 256 (rounded down). A slot
  uses a bank when it is the first slot of a message whose trader is in the bank, or a register
  access to a trader counter word (0x2000 to 0x2FFF) of a trader in the bank. A refresh needs its
  bank for one read and, when it changes the start, one write, which it takes at edges at which
  no slot uses the bank, so it never takes a slot.

  A refresh falls due in every cycle in which C mod 64 is 2, from C = 66 on, and waits from that
  cycle. Slots are issued at boundary edges, a message's first slot two cycles after its acceptance
  (IS in Specification of risk_gate, Pipeline). A message that commits, and a register write of a
  counter word, write the trader's entry at the boundary edge four cycles after the last slot of
  the message or after the slot of the access (WB). A waiting refresh is issued at the first
  boundary edge e, at the end of a cycle in which it waits, at which the slot issued at e does not
  use its bank and no other refresh is in progress at e, that is, issued at e - 2 or waiting to
  write. It reads the trader's entry at e + 1, as left by every write that lands by e. With now as
  for a message issued at e, the start is aged when ``(now - start) mod 2^32 >= 2^30``. An aged
  start is rewritten as ``start = (now + 2^31) mod 2^32``, with the rest of the entry as read, at
  edge w + 1, where w is the first boundary edge from e + 2 on at which the slot issued at w does
  not use the bank. A write of the trader's entry that lands at an edge from e + 2 to w, by a
  message or a register write, leaves the refresh with nothing to write. A register write made
  while ``test_mode`` is high writes no memory but counts here all the same. A refresh waits to
  write at the boundary edges from e + 2 to w, and when a write of its trader cancels it, no longer
  at the edge at which that write lands. A refresh that finds a younger start writes nothing. Each
  refresh visits its trader once, and the next trader follows whether it wrote or not. A refresh
  that falls due while another waits to be issued is merged with it, and one that falls due while
  another is in progress waits for it. A refresh gives no verdict and no acknowledge. When
  ``test_mode`` is high in the cycle that ends at e + 1, the read returns no entry, so the refresh
  writes nothing. While ``test_mode`` is high no memory is written, so a refresh's write at w + 1
  is lost when ``test_mode`` is high in the cycle that ends at w + 1.

  An accepted order cancel moves an aged start in the same way, with its own now: when
  ``(now - start) mod 2^32 >= 2^30`` it writes ``start = (now + 2^31) mod 2^32`` with its counts.
  A new order with an aged start finds its window expired and opens a new one, and a register
  write keeps the start as it stands, apart from a write of word 1 itself. So no message writes
  back a start that a refresh moved, and a message that was in flight when the refresh read keeps
  its counts, whichever of the two writes first.

  The outcome above stays exact while every trader is visited at least once in every 2^31 units
  (2^41 cycles), where a visit is a refresh of the trader or an accepted message of it. A refresh
  waits only for boundary edges at which the slot does not use its bank: one for its read and, when
  it writes, one more at least two cycles later. When each refresh is done before the next falls
  due, every trader is visited once every 64 units. Since a refresh waits at most until its bank
  has been free at two boundary edges, a link that leaves every bank free at two boundary edges in
  every 2^31 cycles cannot hold a visit for 2^31 units. Only a link that uses one bank at every
  boundary edge, or at all but one, for stretches that add up to about 2^41 cycles within one round
  of 1,024 refreshes can. A register write of word 0, 2 or 3 that reads the entry before a
  refresh's write and writes it after the refresh's read leaves the trader aged until its next
  visit, one round later. Within the bound, a start set by a new order is rewritten before its
  count wraps, and a rewritten start is rewritten again before it comes within 2^30 units of now.
  Since W is at most 2^30, the outcome for a window opened by a new order is exactly that of an
  unwrapped count: a new window opens when the current one is at least W units old, however long
  the trader was idle. A read of word 1 returns the start as it stands, rewritten or not. A start
  that software writes is compared as written, and its trader's refreshes and order cancels treat
  it by the same rule. A start written ahead of now therefore reads as expired until now passes it,
  unless a refresh or an order cancel has moved it first. The init sweep sets every start to
  0x8000_0000, 2^31 units before C = 0, so the first new order of a trader after a core reset opens
  a window unless software has written the trader's window start since the reset.

Firm position limits
  For each leg of a new order, the firm's exposure on the leg's side in the leg's group grows by
  the quantity, and a result above that side's limit is a breach of that group. Two legs in the
  same group are taken in leg order, so the second sees the first.

Order cancel
  A cancel message is checked for format, kill and throttle only. When accepted, it lowers the
  trader's open orders by one and each leg's exposure by its quantity, each held at zero.

Commit
  A live message with no breach is accepted and writes every entry it touched: trader counters
  (open orders, rate count and start, and the count of accepted new orders or cancels) and the
  exposure of every leg. A message with any breach is rejected and writes nothing, so a
  multi-leg order updates all of its keys or none.

Breach, purge and mass cancel
  A live message K that breaches raises a squash on its breached keys: its trader when a trader
  limit is breached, and its firm with the mask of breached groups. Every younger message J of a
  matching key (same trader, or same firm with a leg in a masked group), order cancels included,
  whose accept edge ``a_J`` satisfies ``a_K < a_J <= c_K + 1`` is rejected with reason purge.
  ``c_K`` is the edge at which K's last slot is checked, ``a_K + 4 + 2 (S_K - 1)`` for a message
  of ``S_K`` slots. The keys are those breached over all of K's slots together. A younger
  message accepted later is checked normally. A purged order cancel lowers no count.

  K makes exactly one mass cancel naming all its breached keys. The mass cancel is presented on
  ``cx_*`` only after K's own verdict has completed its handshake on ``vd_*``, and the verdict of
  every message younger than K is presented only after the mass cancel has completed its
  handshake. Verdicts and mass cancels therefore form one sequence in accept order, with each
  mass cancel directly after the verdict of its message. An order accepted after the purge can
  never reach the book ahead of the mass cancel that would remove it.

  A mass cancel leaves the stored counters and exposures as they are, since the block has no
  feed from the order book. After a mass cancel, software must kill the firm (or hold the
  trader's orders at the gateway), rewrite the trader's open orders and the firm's exposures in
  the cancelled groups from the book, and then clear the kill. Until the counts are rewritten,
  further orders of the key can breach again and each such breach sends another mass cancel.

Slots and latency
-----------------

The block admits a message at most every second cycle. A message takes one slot of two cycles,
or more when two of its legs need the same firm checker. With ``N_CHECKERS`` = 4 each product
group has its own checker, and the slot count is the largest number of legs in one group. With
fewer checkers, legs are assigned in leg order, each to the first slot that holds no leg of the
same group and fewer than ``N_CHECKERS`` legs. The slot count follows from the legs field
alone, for every message, rejected ones included. The trader check is done in the first slot. The
design is delivered at the ``N_CHECKERS`` stated in the specification.

A message accepted at edge t has ``vd_valid`` high from edge ``t + 7 + 2 (S - 1)``, so its earliest
verdict transfer is one edge later, when no older verdict or mass cancel is waiting and
``vd_ready`` is high. A verdict or mass cancel that waits behind another output item is presented
from the edge at which that item transfers. ``gw_ready`` is low while the block is in reset or in
its init sweep, while a message's further slots or a register access are being issued, and while
the verdict or cancel queue cannot take one more message. Without back-pressure and with
single-slot messages, one message is accepted every two cycles.

Queue space is reserved at acceptance. A message holds one of 8 verdict entries from its acceptance
until its verdict enters the output flops, and one of 8 cancel entries until its write-back, or
after a breach until its mass cancel has transferred. A kill set write (0x0002 with bit 0 set, or
0x0003) waits for a free cancel entry and holds it from its slot until its mass cancel has
transferred. Other register accesses never wait for queue space. ``gw_ready`` rises only when one
more message finds both kinds of entry free, so with ``vd_ready`` held low at most nine accepted
messages are without a transferred verdict.

Registers
---------

Addresses are word addresses. A request is a four-phase handshake on levels: software raises
``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable, the block raises ``rp_ack`` when
the access is done (with ``rp_rdata`` for a read), software lowers ``rp_req``, and the block
lowers ``rp_ack``. Software may raise the next request once ``rp_ack`` is low. A WO word reads as
zero, and an RO word ignores writes. An address not listed reads as zero and ignores writes. Each
of these accesses is acknowledged as usual.

With both resets high, the init sweep over and no kill write waiting for a cancel entry, ``rp_ack``
rises within 7 ``rp_clk`` cycles (70 ns) of the rise of ``rp_req``, also when ``rp_req`` rises
straight after ``rp_ack`` falls. The bound holds at the clock periods under Ports and is derived
in Specification of risk_gate (Clocking).

==============  ====  ===========  ============================================================
address         type  reset        field
==============  ====  ===========  ============================================================
0x0000          RO    0x52470001   identification
0x0001          RO    0            [0] init sweep done, [1] global kill set
0x0002          WO                 global kill: [0] 1 sets, 0 clears
0x0003          WO                 firm kill set: [7:0] firm
0x0004          WO                 firm kill clear: [7:0] firm
0x0008          RW    0x3FF        THROTTLE_DEPTH [9:0]
0x0009          RW    0            REFILL_SHIFT [3:0], one token every 2^n cycles
0x000A          RW    0x400        RATE_WINDOW [31:0], in units of 1,024 cycles
0x0010-0x0017   RO    0            kill bits, word i holds firms 32i to 32i+31
0x0100-0x013F   RW    0            session s: [9:0] tokens, [27:10] stamp
0x1000-0x13FF   RW    0            trader t: [15:0] open-order limit, [31:16] order-rate limit
0x2000-0x2FFF   RW    see below    trader t at 0x2000 + 4t + w, see below
0x4000-0x4FFF   RW    0            group g, firm f at 0x4000 + 1024g + 4f + w, see below
==============  ====  ===========  ============================================================

=====  ==============================================  ====================================
word   trader counters                                 firm position
=====  ==============================================  ====================================
0      [15:0] open orders, [31:16] rate count          buy exposure
1      rate window start                               sell exposure
2      accepted new orders                             buy limit
3      accepted cancels                                sell limit
=====  ==============================================  ====================================

The memory-backed registers read as zero after every core reset, since the init sweep writes
zero to every word, except each trader's rate window start (word 1), which reads 0x8000_0000.
Zero limits reject every new order, with a breach and a mass cancel, until software programs
them.

Where requests meet
-------------------

Register access against messages on the same entry
  A register access to a session, limit, counter or position takes one slot, in which no message
  is admitted, and passes through the same check lane as a message. Messages accepted before the
  slot are ordered before the access, and messages after it see its write. A read returns the
  entry with every older committed message applied. The slot lies after ``rp_req`` rises and
  before ``rp_ack`` rises, so messages accepted before ``rp_req`` rose are older and messages
  accepted after ``rp_ack`` rose are younger. Between the two the order is free, but it is one
  cut in the message sequence.

Register write of a setting
  A write to ``THROTTLE_DEPTH``, ``REFILL_SHIFT`` or ``RATE_WINDOW`` applies to messages
  accepted after ``rp_ack`` rises, and never to messages accepted before ``rp_req`` rose.
  Between the two, the order is free.

Kill against messages in flight
  A kill write takes one slot, like a register access, and cuts the message sequence there.
  Older messages are checked normally and keep their verdicts. Every younger message of the
  killed firm, or every younger message on a global kill, is rejected with reason kill, whether
  it was in flight or arrives later. The kill's one mass cancel stands in the output sequence
  directly after the verdict of the youngest older message, and after that message's own mass
  cancel when it breached, so the book first receives every older accept of the firm and then
  the cancel that removes them. A kill write waits until the cancel queue has an entry for it.
  ``rp_ack`` rises after the kill has taken effect. Each firm kill set write sends one mass
  cancel, even for a firm already killed. A kill clear sends none, and messages after its slot
  are checked normally.

Breach against younger messages
  As stated under Checks: purge by accept edge and key, one mass cancel, and the output sequence
  verdict, cancel, younger verdicts.

Two legs in one group
  The message takes more slots, the legs are applied in leg order and the result is committed
  whole or not at all.

Register access against the init sweep
  A request waits until the sweep has ended and takes the first slot after it, ahead of any
  message. Writes are applied after the sweep, so they are not lost to it.

Core reset alone
  ``rst_n`` passes a two-stage synchronizer. Let r be the first ``clk`` edge at which ``rst_n``
  is sampled low. ``gw_ready`` is low from edge r + 2, so no message is accepted at r + 3 or
  later. At r + 3 the core takes its reset: every message in flight and every queued verdict and
  mass cancel is discarded, and ``vd_valid`` and ``cx_valid`` are low until new verdicts exist.
  A message accepted at r + 2 or earlier whose verdict has not transferred by edge r + 3 gets no
  verdict. Kill bits clear, the settings return to their reset values, and after ``rst_n`` rises
  the init sweep writes zero to every memory word in 256 cycles. ``gw_ready`` rises after the
  sweep. A register request in progress is not acknowledged by a core that has been reset or is
  in its sweep, and is served after the sweep. An access that the core finished before edge
  r + 3 can still be acknowledged, with its ``rp_rdata``, while the core's levels cross their
  two-flop synchronizers, that is at one of the first three ``rp_clk`` edges after r + 3. The
  reset undoes such an access like any earlier write. An ``rp_ack`` that is high stays high until
  ``rp_req`` falls. An acknowledged request is never executed again, even when ``rp_req`` stays
  high through the reset.

Register port reset alone
  ``rp_rst_n`` passes a two-stage synchronizer in the ``rp_clk`` domain. Let r be the first
  ``rp_clk`` edge at which it is sampled low. The register port takes its reset at edge r + 3, so
  ``rp_ack`` is low from edge r + 3 and stays low until the reset has ended. From edge r + 2 until
  the reset has ended the port passes no request to the core. A request in progress may or may not
  have been executed in the core, and the core finishes any access it has already taken, a waiting
  kill included. Nothing else is executed, since the reset never changes the request word that the
  port holds for the core. The core keeps running and its state is kept. After the reset ends, a
  new request is passed to the core only once the core shows that any earlier access has finished
  and its acknowledge has fallen, so an old response can never acknowledge a new request.

  The port raises its request level at the first ``rp_clk`` edge that samples ``rp_req`` high
  while it is idle and out of reset, and the core takes the request at the third ``clk`` edge
  after that (the fourth when the first synchronizer flop misses the new level), or when its
  sweep ends if that is later. A request raised in the first ``rp_clk``
  cycle after ``rp_rst_n`` rises is executed once. Software must hold ``rp_req`` low while
  ``rp_rst_n`` is low. A request that is high at edge r + 1 or earlier and stays high through the
  reset may have been executed once before the reset, and is executed once more after it, as a
  new request.

Both resets
  Each reset may be asserted alone or together, at any time. The outcomes above hold for each.
