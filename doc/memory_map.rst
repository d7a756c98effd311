Memory map from the 256x128 plan
================================

The architecture placed each 128-bit store in ``fakeram_256x128`` macros, one entry per word. The
current memory release withdraws that shape, and the block now holds 21 macros of three listed
shapes and no 256x128 instance. The platform copy that the build makes holds no view of the old
shape, so a stray reference stops synthesis. The verdict latency stays at seven cycles (Why the
latency holds).

================  ===================  ======================================  ==========================
store             size                 256x128 plan                            now
================  ===================  ======================================  ==========================
trader counters   1,024 x 128 bits     4 macros, bank trader[9:8],             8 x ``fakeram_256x64``,
                                       word trader[7:0]                        a low and a high half per
                                                                               bank
firm positions    4 x 256 x 128 bits   4 macros, one per product group,        8 x ``fakeram_256x64``,
                                       word firm                               a low and a high half per
                                                                               group
trader limits     1,024 x 32 bits      1 macro, four traders to a word         4 x ``fakeram7_256x32``,
                                                                               one per former lane
session throttle  64 x 28 bits         a 64 x 28 store                         1 x ``fakeram7_64x28``
================  ===================  ======================================  ==========================

The plan did not say which trader bits pick the lane of a limit word. We take trader[9:8], the
bits that also pick the counter bank, so that each new limit macro holds exactly one former lane.
The session state was 64 x 28 bits in the plan too, and the release lists that exact shape.

In this note, entry bits count within a 128-bit entry and word bits within one macro word. Both
halves of a bank share address, chip enable and clock, and act as one 128-bit word. The low half
holds entry bits 63:0 and the high half entry bits 127:64, each at word bits 63:0.

Macros
------

Each macro is the ``u_macro`` instance of its wrapper, so ``u_trader2_hi`` below is
``u_trader2_hi.u_macro`` in the netlist. Places are lower-left corners in um from the die's
lower-left corner, as ``flow/macros.tcl`` places and fixes them at floorplan in run rel-1.8
(commit a1fd355). They are the same as in runs rel-1.5 to rel-1.7. Each pair faces one pin
channel, with its left macro in MY.

==================  ===================  =================================  ================  ======
instance            shape                store, entry bits                  place, um         orient
==================  ===================  =================================  ================  ======
``u_limit0``        ``fakeram7_256x32``  trader limits, trader[9:8] = 0     2.160, 117.840    MY
``u_limit1``        ``fakeram7_256x32``  trader limits, trader[9:8] = 1     18.404, 117.840   R0
``u_trader0_lo``    ``fakeram_256x64``   trader counters bank 0, 63:0       26.764, 117.840   MY
``u_trader0_hi``    ``fakeram_256x64``   trader counters bank 0, 127:64     51.368, 117.840   R0
``u_trader1_lo``    ``fakeram_256x64``   trader counters bank 1, 63:0       68.088, 117.840   MY
``u_trader1_hi``    ``fakeram_256x64``   trader counters bank 1, 127:64     92.692, 117.840   R0
``u_trader2_lo``    ``fakeram_256x64``   trader counters bank 2, 63:0       109.412, 117.840  MY
``u_trader2_hi``    ``fakeram_256x64``   trader counters bank 2, 127:64     134.016, 117.840  R0
``u_trader3_lo``    ``fakeram_256x64``   trader counters bank 3, 63:0       150.736, 117.840  MY
``u_trader3_hi``    ``fakeram_256x64``   trader counters bank 3, 127:64     175.520, 117.840  R0
``u_session_ram``   ``fakeram7_64x28``   session throttle                   2.160, 56.160     MY
``u_limit2``        ``fakeram7_256x32``  trader limits, trader[9:8] = 2     2.160, 2.160      MY
``u_limit3``        ``fakeram7_256x32``  trader limits, trader[9:8] = 3     18.404, 2.160     R0
``u_firm0_lo``      ``fakeram_256x64``   firm positions group 0, 63:0       26.764, 2.160     MY
``u_firm0_hi``      ``fakeram_256x64``   firm positions group 0, 127:64     51.368, 2.160     R0
``u_firm1_lo``      ``fakeram_256x64``   firm positions group 1, 63:0       68.088, 2.160     MY
``u_firm1_hi``      ``fakeram_256x64``   firm positions group 1, 127:64     92.692, 2.160     R0
``u_firm2_lo``      ``fakeram_256x64``   firm positions group 2, 63:0       109.412, 2.160    MY
``u_firm2_hi``      ``fakeram_256x64``   firm positions group 2, 127:64     134.016, 2.160    R0
``u_firm3_lo``      ``fakeram_256x64``   firm positions group 3, 63:0       150.736, 2.160    MY
``u_firm3_hi``      ``fakeram_256x64``   firm positions group 3, 127:64     175.520, 2.160    R0
==================  ===================  =================================  ================  ======

Trader counters
---------------

Trader t has bank b = t[9:8] and word a = t[7:0]. In the plan its entry was word a of bank b's
macro. Now it is word a of ``u_trader<b>_lo`` and ``u_trader<b>_hi``.

====================  =============  ===================  =========  ==================  =========
field                 plan, entry    now, macro           word bits  register            reg bits
====================  =============  ===================  =========  ==================  =========
open orders           15:0           ``u_trader<b>_lo``   15:0       0x2000 + 4t         15:0
rate count            31:16          ``u_trader<b>_lo``   31:16      0x2000 + 4t         31:16
window start          63:32          ``u_trader<b>_lo``   63:32      0x2000 + 4t + 1     31:0
accepted new orders   95:64          ``u_trader<b>_hi``   31:0       0x2000 + 4t + 2     31:0
accepted cancels      127:96         ``u_trader<b>_hi``   63:32      0x2000 + 4t + 3     31:0
====================  =============  ===================  =========  ==================  =========

The low half holds every field that the checks read, and the high half the accepted totals. A
committed new order or cancel increments one of the totals, and every commit writes both halves.
The two halves have their own write enables, since the window refresh writes the low half alone.
The window start counts units of 1,024 ``clk`` cycles. The window refresh and an accepted order
cancel rewrite a start that lies 2^30 or more units back, and the init sweep sets every start to
0x8000_0000.

Firm positions
--------------

Group g and firm f have bank g and word f. In the plan the entry was word f of group g's macro.
Now it is word f of ``u_firm<g>_lo`` and ``u_firm<g>_hi``.

====================  =============  ===================  =========  ========================  =========
field                 plan, entry    now, macro           word bits  register                  reg bits
====================  =============  ===================  =========  ========================  =========
buy exposure          31:0           ``u_firm<g>_lo``     31:0       0x4000 + 1024g + 4f       31:0
sell exposure         63:32          ``u_firm<g>_lo``     63:32      0x4000 + 1024g + 4f + 1   31:0
buy limit             95:64          ``u_firm<g>_hi``     31:0       0x4000 + 1024g + 4f + 2   31:0
sell limit            127:96         ``u_firm<g>_hi``     63:32      0x4000 + 1024g + 4f + 3   31:0
====================  =============  ===================  =========  ========================  =========

A commit writes only the low half. The high half is written only by register writes and the init
sweep.

Trader limits
-------------

Trader t has lane b = t[9:8] and word a = t[7:0]. In the plan its limits were lane b of word a,
entry bits 32b + 31 to 32b. Now they are word a of ``u_limit<b>``.

==================  =======================  ===============  =========  ==============  =========
field               plan, entry              now, macro       word bits  register        reg bits
==================  =======================  ===============  =========  ==============  =========
open-order limit    32b + 15 to 32b          ``u_limit<b>``   15:0       0x1000 + t      15:0
order-rate limit    32b + 31 to 32b + 16     ``u_limit<b>``   31:16      0x1000 + t      31:16
==================  =======================  ===============  =========  ==============  =========

Session throttle
----------------

Session s is word s of ``u_session_ram``, as it was word s of the plan's store.

==========  ============  ===================  =========  ==============  =========
field       plan, word    now, macro           word bits  register        reg bits
==========  ============  ===================  =========  ==============  =========
tokens      9:0           ``u_session_ram``    9:0        0x0100 + s      9:0
stamp       27:10         ``u_session_ram``    27:10      0x0100 + s      27:10
==========  ============  ===================  =========  ==============  =========

Register bits 31:28 of a session word read as zero and are ignored on a write. A register write
to a session word also clears the session's age (Stores in flops).

Register addresses
------------------

Each word of every macro is reachable through the register port. The decode compares every
address bit above the range, so no range has an alias. In the counter and position ranges, address
bits 11:10 give the bank, bits 9:2 the macro word, bit 1 the half and bit 0 the 32-bit lane
within the half.

==============  ==================================  ==========  ===================================
range           macro                               word        word bits
==============  ==================================  ==========  ===================================
0x0100-0x013F   ``u_session_ram``                   addr[5:0]   27:0
0x1000-0x13FF   ``u_limit<addr[9:8]>``              addr[7:0]   31:0
0x2000-0x2FFF   ``u_trader<addr[11:10]>``, half     addr[9:2]   63:32 when addr[0] is 1, else 31:0
                ``_hi`` when addr[1] is 1, else
                ``_lo``
0x4000-0x4FFF   ``u_firm<addr[11:10]>``, half       addr[9:2]   63:32 when addr[0] is 1, else 31:0
                ``_hi`` when addr[1] is 1, else
                ``_lo``
==============  ==================================  ==========  ===================================

==============  ==============================  ===================================================
address         meaning                         place
==============  ==============================  ===================================================
0x013F          session 63                      ``u_session_ram`` word 63, bits 27:0
0x13FF          trader 1023, both limits        ``u_limit3`` word 255, bits 31:0
0x2FFF          trader 1023, accepted cancels   ``u_trader3_hi`` word 255, bits 63:32
0x4FFE          group 3, firm 255, buy limit    ``u_firm3_hi`` word 255, bits 31:0
==============  ==============================  ===================================================

Every register access takes one slot through the arbiter, and an access to a counter or position
entry passes through its bank's lane and forward register like a message. A read returns the
entry with every older committed message applied. The macros have no write mask, so a register
write of one word rewrites the rest of the macro word as read in the same slot. A trader counter
write rewrites both halves of the entry, and a firm position write only the half that holds the
word. A limit or session write replaces the whole word.

After every core reset the init sweep writes zero to every word of every macro before any
register access is served, except the window start of each trader counter entry (bits 63:32 of
each ``_lo`` half), which it sets to 0x8000_0000. The window refresh (Specification of risk_gate,
Pipeline) reads one trader counter entry every 64 cycles at an edge at which no slot uses the
entry's bank. When the start lies 2^30 or more units back, it rewrites the low half with the start
moved at the next such edge, unless a commit of the same trader lands first. A refresh whose read
fell while the macros were disabled writes nothing. While ``test_mode`` is high every macro's chip
enable is held low, so no memory is read or written.

Stores in flops
---------------

These stores are flops and have no macro, in the plan as now.

=======================  ==========================  ============================================
store                    size                        register access
=======================  ==========================  ============================================
kill bits                256 x 1, one per firm       read at 0x0010-0x0017, with firm 32i + j in
                                                     bit j of word i, set at 0x0003 and cleared
                                                     at 0x0004
global kill              1                           read at 0x0001 bit 1, set and cleared at
                                                     0x0002
settings                 10, 4 and 32 bits           ``THROTTLE_DEPTH`` at 0x0008,
                                                     ``REFILL_SHIFT`` at 0x0009, ``RATE_WINDOW``
                                                     at 0x000A
session ages             64 x 2                      none, set to 3 by a core reset and cleared
                                                     by the session's message or a write to its
                                                     word
forward registers        one per firm bank and one   none, but every access to a counter or
                         for the trader counters,    position entry passes through them
                         each an entry, key, valid
                         and committed flag, and
                         one for the session word
verdict and cancel       8 entries each, and the     none
queues                   verdict output flops
=======================  ==========================  ============================================

The session ages came with the fix of the stamp wrap (Design review, R8) and the forward
registers' ageing with the fix of stale forwarding (R4). The rate window's wrap (F4) needs no
store in flops, since the window refresh keeps it in the trader counter macros. Field layouts of
the registers are in Interface of risk_gate (Registers).

Why the latency holds
---------------------

- Both halves of a bank share address, chip enable and clock and are read at the same RD edge,
  so the checker has the whole 128-bit entry in the same cycle as in the 256x128 plan.
- ``fakeram_256x64`` has the same 218 ps clock to output as ``fakeram_256x128`` in the kit's
  views, and a ``fakeram_256x128`` (16.72 by 84 um) is two 256x64 (16.72 by 42 um) stacked. Side
  by side, the pair faces one pin channel along a 42 um pin edge each, so the wire from the
  farthest pin to the checker is shorter than from the 84 um edge of the old shape.
- Both halves are written at the same WB edge, so an entry still changes as a whole.
- The limits are still read at IS, a stage before they are used, and a 4:1 select of the four
  limit words takes the place of the old lane select.
- The pipeline keeps its stages, and the testbench workload of run rel-1.8 measured seven cycles
  from acceptance to verdict without contention.
