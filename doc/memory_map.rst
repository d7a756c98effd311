Memory map from the 256x128 plan
================================

The architecture placed each 128-bit store in ``fakeram_256x128`` macros, one entry per word.
The current memory release withdraws that shape. Every store now lands on shapes the release
lists, the verdict latency stays at seven cycles, and no 256x128 instance remains anywhere in the
build. The platform copy that the build makes holds no view of that shape, so a stray reference
stops synthesis.

==================  ============================  ==================================
store               256x128 plan                  now
==================  ============================  ==================================
trader counters     4 macros, bank trader[9:8]    8 x ``fakeram_256x64``
firm positions      4 macros, one per group       8 x ``fakeram_256x64``
trader limits       1,024 x 32 bits               4 x ``fakeram7_256x32``
session throttle    64 x 28 bits                  1 x ``fakeram7_64x28``
==================  ============================  ==================================

A 128-bit entry is the four register words of Interface of risk_gate (Registers), word w in bits
32w+31 to 32w. The 256x128 plan kept the whole entry in one word. Now each bank is a pair of
``fakeram_256x64`` at the same address, the low half holding bits 63:0 (words 0 and 1) and the
high half bits 127:64 (words 2 and 3). After flat synthesis each macro is named by its wrapper,
for example ``u_trader2_hi.u_macro``.

Trader counters
---------------

====================  ============  ==================================  =====
trader t              256x128 plan  now                                 bits
====================  ============  ==================================  =====
bank                  t[9:8]        ``u_trader0`` to ``u_trader3``
address               t[7:0]        t[7:0] in both halves
open orders           entry 15:0    ``u_trader<b>_lo``                  15:0
rate count            entry 31:16   ``u_trader<b>_lo``                  31:16
window start          entry 63:32   ``u_trader<b>_lo``                  63:32
accepted new orders   entry 95:64   ``u_trader<b>_hi``                  31:0
accepted cancels      entry 127:96  ``u_trader<b>_hi``                  63:32
====================  ============  ==================================  =====

Here b = t[9:8]. The low half holds every field the checks read, and the high half the accepted
totals. A committed new order or cancel increments one of them, and every commit writes both
halves.

Firm positions
--------------

====================  ============  ==================================  =====
group g, firm f       256x128 plan  now                                 bits
====================  ============  ==================================  =====
bank                  g             ``u_firm0`` to ``u_firm3``
address               f             f in both halves
buy exposure          entry 31:0    ``u_firm<g>_lo``                    31:0
sell exposure         entry 63:32   ``u_firm<g>_lo``                    63:32
buy limit             entry 95:64   ``u_firm<g>_hi``                    31:0
sell limit            entry 127:96  ``u_firm<g>_hi``                    63:32
====================  ============  ==================================  =====

Commits write only the low half. The high half is written by register writes and the init sweep.

Trader limits
-------------

In 256x128 terms the store fills one macro with four traders to a word. Taking the lane from
t[9:8] makes each new macro one former lane, so trader t is at address t[7:0] of ``u_limit<b>``
with b = t[9:8], the open-order limit in bits 15:0 and the order-rate limit in bits 31:16.

Session throttle
----------------

The release has the exact shape. Session s is at address s of ``u_session_ram``, with tokens in
bits 9:0 and the stamp in bits 27:10. The two-bit ages are flops outside the macro.

Register addresses
------------------

The counter and position ranges of Interface of risk_gate (Registers) decode the same way. Bits
11:10 give the bank, bits 9:2 the macro address, bit 1 the half and bit 0 the 32-bit lane.

==============  ==================================  ==========  ==================================
range           macro                               address     bits
==============  ==================================  ==========  ==================================
0x0100-0x013F   ``u_session_ram``                   addr[5:0]   27:0
0x1000-0x13FF   ``u_limit<addr[9:8]>``              addr[7:0]   31:0
0x2000-0x2FFF   ``u_trader<addr[11:10]>``, half     addr[9:2]   63:32 when addr[0] is 1, else 31:0
                ``_hi`` when addr[1] is 1
0x4000-0x4FFF   ``u_firm<addr[11:10]>``, half       addr[9:2]   63:32 when addr[0] is 1, else 31:0
                ``_hi`` when addr[1] is 1
==============  ==================================  ==========  ==================================

The macros have no write mask, so a register write of one word rewrites the other words from the
read of the same slot. A firm position write rewrites its 64-bit half only, and a trader counter
write rewrites both halves.

Why the latency holds
---------------------

- Both halves of a bank share address, chip enable and clock and are read at the same RD edge,
  so the checker has the whole 128-bit entry in the same cycle as in the 256x128 plan.
- ``fakeram_256x64`` has the same 218 ps clock to output as ``fakeram_256x128``, and a
  ``fakeram_256x128`` (16.72 by 84 um) is two 256x64 stacked. Side by side, the pair faces one
  pin channel along a 42 um pin edge each, so the wire from the farthest pin to the checker is
  shorter than from the 84 um edge of the old shape.
- Both halves are written at the same WB edge, so an entry still changes as a whole.
- The limits are read at IS, a stage before they are used, and the 4:1 bank select replaces the
  lane select of the old word.
- The pipeline keeps its stages, and the verdict of a message without contention is presented
  seven cycles after it is accepted.
