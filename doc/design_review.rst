Design review
=============

The plan was read against the requirements for faults in normal operation, at limits, across
resets and mode changes, and against its own budgets. Each row below is a failing case that held
for the plan, with the fix now in Specification of risk_gate and the test or run that covers it.
Tests are the testbench's runs by name, with their cases in parentheses, and flow runs by the
names of their records in runs. R13 to R16 are further failing cases of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A kill of firm F landing at edge w left F's messages accepted at w-2, w-4 and w-6 to
       leave as accepts, and no mass cancel was sent if F sent nothing later.
     - high
     - A kill write takes a slot and cuts the message sequence. Older messages keep their
       verdicts, and one cancel from a reserved entry follows the verdict of the youngest of
       them. As built, the kill bits change at the kill slot's decode edge, when no younger
       message is past decode, so every younger message reads them at its own decode and gets
       reason kill. The plan's squash through CM is not needed and is not built.
     - kill (firm_kill, global_kill)
   * - R2
     - With exposure 90, limit 100 and a 20-lot order on the key every slot, the messages squashed
       by the first breach still breached when checked, purged a message accepted after the
       window and queued further cancels.
     - high
     - A rejected flag travels with every message, and only a live message raises breach bits
       or asks for a cancel.
     - breach (rejected_no_breach)
   * - R3
     - One 10-bit squash key could not tell trader 0x123 from firm 0x23 in group 1, nor name a
       message that breaches its trader and several groups at once.
     - medium
     - The squash bus carries a trader key and a firm key with a group mask, and one cancel
       record names every key the message breached.
     - breach (breach_keys)
   * - R4
     - A forward register kept a committed entry across a reset, a limit write and idle slots, so
       a later order on the key was checked against stale data and its write undid the register
       write.
     - high
     - An entry is valid only while its write is pending, and is cleared at the write edge, on
       abort and on reset. Register accesses to a bank pass through its lane and load the
       register.
     - regport (forward_aging), core_reset (after a reset)
   * - R5
     - A gated register group whose enable stayed 0 during reset missed the synchronous reset, so a
       verdict-queue pointer could start at 3 and raise ``vd_valid`` with garbage.
     - high
     - Every clock gate opens on its enable, its domain's synchronized reset and ``scan_en``.
       Four gates stay shut in reset, on registers that hold no reset: the register port's
       request word, which loads only as the request level rises, and the core's capture of it
       and the two response registers, which capture only under a synchronized level.
     - core_reset (quiet outputs after reset), and the four-state reset simulation
       (``make check-reset``) on the RTL. At gate level: signoff gatesim from random starts
       (runs full-01, full-02)
   * - R6
     - A read answered at 12 ns, ``rst_n`` fell at 19 ns, the core reset cleared the response at
       22 ns, and ``rp_ack`` rose at 30 ns with zero data.
     - medium
     - A synchronized core-ready level gates ``rp_ack``, the response data has no reset, and a
       request cut by a core reset is served after the init sweep.
     - core_reset (12 phases of a register access)
   * - R7
     - With a plain two-flop reset synchronizer, ``gw_ready`` loaded at r+1 was still high when
       the core flops reset at r+2, so a transfer at r+2 was lost without a verdict.
     - medium
     - The synchronizer's second stage clears ``gw_ready`` one edge before a further flop resets
       the core.
     - core_reset (16 phases, with 2- and 3-slot messages)
   * - R8
     - The session stamp wraps after 2^18 ticks (308 us at a refill shift of 0), so a session
       idle for just over a wrap was throttled as if its bucket were nearly empty.
     - medium
     - Each session has a two-bit age in flops, advanced when the low 16 bits of the tick count
       roll over and cleared by the session's own message. Age 3 means a full bucket.
     - throttle (stamp_wrap)
   * - R9
     - At two checkers with checker 0 fixed to banks 0 and 1, an order with legs in groups 0 and 1
       took two slots.
     - medium
     - Below four checkers a bank-to-checker multiplexer lets any checker take any bank. At the
       delivered four checkers each checker owns its bank, and no multiplexer is built.
     - contention (leg_slots, same_group_legs) at ``N_CHECKERS`` = 4
   * - R10
     - About 57.6 mW over the core is 1.6 W/mm2, and 1.9 W/mm2 over a macro row. With one source
       point per bump at a 50 um pitch, this kit read 2.7% of drop against a 2% limit.
     - medium
     - Each rail's bumps at a 50 um pitch along rows 50 um apart, with rows over both macro rows
       and alternating their starting rail, each bump taken as points on the M9 straps under its
       16 um pad, and an M5, M8 and M9 mesh sized for it. The bump map is in Integration notes
       (Power and bumps).
     - signoff ir: 2.74% on VSS in full-01, trials ir-01, 1.89% in full-02
   * - R11
     - (6,000 + 12,728) / 0.52 is 36,015 um2, a core near 208 by 173 um rather than the
       200 by 168 um first written, and the channels are then about 11 um wide rather than 8.
     - medium
     - Utilization is counted as initialize_floorplan counts it, on the first synthesized netlist
       after the scan swap with the macros, and the outline follows from it. The cells came to
       about half of the estimate, so the built channels are narrower than 11 um
       (Specification of risk_gate, Budgets).
     - floorplan check in CI
   * - R12
     - A macro clock offset sized at SS to 30 to 50 ps gives only 18 to 30 ps at FF, where hold
       at a macro input needs about 35 ps beyond the flop's clock to output, so about 1,400 macro
       pins missed hold or needed some 7,000 buffers.
     - medium
     - The offset is sized at FF to about 35 ps (about 57 ps at SS) and taken from the setup of
       the macro inputs.
     - signoff hold at FF on every macro input (full-01, full-02); 12 and 0 hold buffers on
       macro input chains
   * - R13
     - Message K of trader 9 breaches and squashes, and order M of trader 9, accepted after the
       purge window, passes. With ``cx_ready`` low, M's accept reached the book first, and K's
       cancel then removed M as well.
     - high
     - Verdicts and cancels leave as one sequence in accept order, and every verdict younger than
       K waits until K's cancel has transferred. Without back-pressure the cancel leaves first, so
       latency is unchanged.
     - backpressure (cancel_holds_verdicts), breach
   * - R14
     - Kill write A waited in the core for a cancel entry. ``rp_rst_n`` alone cleared the register
       port, software then wrote kill B, and the core's late acknowledge of A completed B's
       handshake, so B was acknowledged but never executed.
     - high
     - After its own reset, the register port passes no request to the core until a synchronized
       core-idle level shows that the old access has finished and its acknowledge is low.
     - rp_reset (old_ack_after_port_reset)
   * - R15
     - With exposure 90, limit 100 and two legs of 20 and 5 in one group, the plan did not say
       whether slot 2 saw 110 or 90 after slot 1 breached, so an order of the same key accepted
       at edge 6 was purged under one reading and accepted under the other.
     - medium
     - Candidates stay after an early breach and the breach mask accumulates over all slots. As
       built, the squash is driven once, after the last slot, with the whole mask, and one cancel
       is built from it. The plan's squash after every breaching slot is not built, since it
       would only mark the same messages.
     - breach (early_slot_breach), contention (same_group_legs)
   * - R16
     - After a mass cancel the trader's open-order count and the firm's exposures stayed charged,
       so the next order breached again and sent another cancel, although the book held nothing
       of the key.
     - medium
     - None in hardware, since the block has no feed from the order book. The specification
       states that a cancel leaves the counts as they are, and that software kills the key,
       rewrites the counts from the book and then clears the kill.
     - limits (recount_after_cancel)

Release 1.2 ECO
---------------

The plan for the reserved-field ECO was read once against the requirements for faults, before
the patch and the ECO stage were written. Each row is a failing case of that plan, with the fix
as built and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The new case would never run. The testbench compiles only the cases it includes and ends
       any run whose test name it does not know, and the released bench and design.json name
       eleven runs.
     - high
     - The bench patch includes the case file, adds the test name to the known names with a
       run block of its own, and the ECO's design.json adds ``+test=reserved_field`` as the
       twelfth run.
     - reserved_field on the patched RTL, and gatesim on its synthesized and ECO netlists
   * - E2
     - The scan shift simulation and the floorplan check read the chain list of release 1.1, so
       one chain would be a flop longer than its listed length, and a new flop added to a long
       chain would leave the clk chains two flops apart.
     - medium
     - The ECO stage traces every chain in its own database and writes its own chain list. The
       new flop joins the shortest clk chain, which goes from 385 to 386 flops, so the eight clk
       chains stay within one flop of each other.
     - scan shift and the floorplan and scan check on the ECO database
   * - E3
     - Copying the changed registers' cones from the resynthesized netlist would bring in the
       256-to-1 kill-bit select, since the patched RTL synthesizes to 499 cells more than
       release 1.1 with the cone restructured, and would break the cell goal and the placement
       keep.
     - high
     - Nothing of the start netlist is copied or removed. One OR2 joins the held bit to the
       output of the OR gate that forms the format error, ahead of the buffer that carries it
       to the held reason, and an inverter turns the flop's QN into the held bit.
     - equiv, frozen and the cells_added goal of the ECO sign-off
   * - E4
     - The ungated clk leaf beside the gateway pins clocks ``gw_ready``. A new flop there would
       load on every edge, also while ``gw_ready`` is low, so it would not hold the bits of the
       message that ``in_data`` holds, and equiv would fail.
     - high
     - The new flop takes its clock from a leaf buffer below ``u_ingress.u_in_gate``, the gate of
       ``in_data``, on the leaf net of the two chain neighbours it is stitched between.
     - equiv, and gatesim of every run on the ECO netlist
   * - E5
     - Every row of the routed database is filled, so there is no free site for a new cell.
     - medium
     - The ECO stage takes out the fill, legalizes the new cells with every start cell locked,
       puts back each filler that overlaps no new cell under its own name, and fills the rest.
     - the frozen placement keep and the placement check of the ECO sign-off

Release 1.3 spare cells
-----------------------

The spare plan was read once against the requirements for faults, before the spare stage and its
checks were written. Each row is a failing case of that plan, with the fix as built and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare scan flop with its SI tied stops the chain tracer of the release 1.2 stage, and the
       floorplan and scan check fails once the chains hold fewer flops than the database has
       ``SDFH`` cells.
     - serious
     - The spare stage's tracer and the floorplan and scan check set aside the ``SDFH`` cells
       named ``spare_*`` whose D, SI and SE are on tie nets, print how many, and still fail on
       any other scan flop outside the chains.
     - ``spare-check-floorplan-bad`` (an unstitched flop that is not a spare fails, a tied spare
       is set aside), the floorplan and scan check on releases 1.1, 1.2 and 1.3
   * - S2
     - Islands in the band alone leave the ten pin channels out of reach. The channels are 42 um
       deep and hold 131 cells, and with the band's 27 islands alone 120 of them lie farther than
       25 um from an island, the farthest 65.6 um.
     - serious
     - Each channel has an island of its own on its centre line, halfway in, so that 37 islands
       serve the block.
     - ``spare-report`` (largest distance from a standard cell to a complete island), and its
       bad case with one island incomplete
   * - S3
     - A spare flop on a ``macro_clock_*`` net, the nearest free-running leaf at the south channel
       mouths, would arrive 57.6 to 82.9 ps early, break the skew target and load a net sized
       for the macros' hold.
     - serious
     - Spare flops never take a macro clock net. Each takes the nearest ``clk`` leaf that keeps
       it inside the start's clk window at the placement estimate, one spare flop a leaf, and
       the stage stops before routing if a spare flop or a start flop leaves the window.
     - the stage's window check, ``spare-report`` (clock of every spare flop), targets (clk
       skew of all flops)
   * - S4
     - Holding every start net as it is leaves the router no way past a held wire over a spare's
       pin, so the route never gets clean.
     - serious
     - Start wires stay regular wires, held by the router's incremental passes, which route only
       nets without wires. Its later passes run in DRC mode only, which rips up a start net only
       inside a window where a violation names it, so that a start net is released exactly where
       a violation asks for it. Each start net that changed is recorded with the violation that
       named it, or the nearest one for a net moved inside that violation's window. (Holding the
       start nets as special wires, the earlier method, hid corner spacing and end-of-line rules
       from the router.)
     - the router's violations of every pass and the list of changed start nets, the
       ``nets_rerouted`` goal, the routing and drc checks of the spare sign-off (run spares-06)
   * - S5
     - Spare cells serve no function, against the rule that every cell of the block serves it.
     - minor
     - The specification states that the spares are a provision for metal-only fixes and no part
       of the planned size, and the targets script counts them apart.
     - equiv of the spare configuration against release 1.2's netlist, targets

Release 1.4 order cancels
-------------------------

The plan for the metal-only cancel fix was read once for faults against the requirements, the
release 1.2 and 1.3 stages and the tool documentation, before the stage was written. Each row is
a failing case of that plan, with the fix as built and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A detailed router limited to M4 stops on the 107 start nets whose pins lie on M5 (register
       port, clock, reset and scan pins, DRT-415), or stacks new vias onto them.
     - serious
     - The router keeps the flow's M2 to M7. The fix's nets alone are routed globally, with no
       capacity on M5 to M7 for the session, and their guides bind in the incremental passes.
       The stage fails when a routed or changed net differs from its start on V4 or above.
     - the stage's layer check (run cancel-01: no net changes a layer from V4 up), the
       ``frozen`` layers item of the cancel sign-off
   * - C2
     - A start net that gains a pin keeps its wire, so the incremental passes, which route only
       nets without wires, leave the new pin open, or route it off the held layers.
     - serious
     - Each net whose pins change loses its wire and is rerouted whole. The taps are chosen by
       query as the nets next to their registers whose wiring lies on M4 or below, and the
       stage prints their layers and stops on any above M4. The net that loses
       ``reserved_join/B`` is rerouted too, and both tie nets that lose a spare's inputs.
     - the tap lines of the stage's log, the ``nets_rerouted`` goal, the routing check of the
       cancel sign-off
   * - C3
     - Comparing the fan-in cones of the resynthesized and routed netlists cannot find the gate
       to change: the resynthesis numbers its nets afresh, ``reserved_join`` exists only in the
       routed database, and the changed registers' cone holds the kill-bit select.
     - serious
     - The splice is found by query, ``reserved_join/B`` driven through ``reserved_inverter``
       from the QN of ``in_reserved``, and the kind bit as the QN of ``in_data[0]``. ``equiv``
       against the resynthesized netlist proves the whole change.
     - the splice lines of the stage's log, ``equiv`` of the cancel sign-off
   * - C4
     - A one-gate fix (the island's only NOR2) leaves its island incomplete and breaks the 25 um
       reach, and a spare report that only knows tied spares fails on the used ones or loses
       its bad case.
     - serious
     - The fix takes a NAND2 and an inverter from one island, of which each island holds two,
       so the island stays complete. The spare report takes the list of used spares, checks
       that each drives what the list says and counts only free spares for completeness and
       reach; without a list it is release 1.3's report.
     - ``spare-report`` with and without the list, ``spare-report-bad`` (five faults) and
       ``spare-report-unlisted-bad`` (a loaded spare not on the list)
   * - C5
     - Release 1.3's finish step places fill again, which on a filled start fills the rows twice
       (DPL-0033, as the first ECO run saw).
     - minor
     - The stage places no filler, keeps the start's fill and fails unless the fill count equals
       the start's.
     - the fill line of the stage's log, the ``frozen`` base layers item
   * - C6
     - Masking the kind bit into ``in_reserved``'s D puts new gates and load on the gateway's
       376 ps from pin to flop.
     - minor
     - The change is made after the input registers, so the fix is a register-to-register path
       and the gateway paths keep their gates.
     - the fix path's slack in the stage's log, the port budgets of the cancel sign-off

Releases 1.6 and 1.7
--------------------

Release 1.6 laid out the whole block again from RTL that holds the function of release 1.4, and
release 1.7 lays it out again with the window refresh beside the slots. Rows F1 to F5 are failing
cases of release 1.4, rows G1 to G6 failing cases of the first layout of this repair (run
rel-1.5), and rows G7 and G8 failing cases of release 1.6, each with the fix as it stands in
release 1.7 and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``rp_rst_n`` was low for two ``rp_clk`` edges, and software raised a write in the first
       cycle after it rose. The port passed the write at the next edge, the domain reset, which
       lags the pin by three edges, then cleared the request level after the core had taken it,
       and the port passed the same write again once the reset ended, so it ran twice.
     - medium
     - The port's start is gated by the synchronizer's early output and by the domain reset, so
       no request passes from edge r + 2 until the reset has ended, and a request raised as
       ``rp_rst_n`` rises runs once, after it.
     - rp_reset
   * - F2
     - A request waited in the core for the end of its sweep when ``rp_rst_n`` fell. The
       request word's clock gate opened on the port's reset and loaded whatever ``rp_we``,
       ``rp_addr`` and ``rp_wdata`` held, and the sweep ended while the core's synchronizer
       still showed the request level high, so the core could run an access that software
       never made.
     - high
     - The request word's gate no longer opens on reset, so the word loads only at the edge that
       raises the request level and stays as passed while the core can take it.
     - core_reset
   * - F3
     - With ``REFILL_SHIFT`` at 4, T was C >> 4. A write of 0 made T equal to C, sixteen times
       its value, so every session found a large elapsed count at its next message and got a
       full bucket, however many tokens it had spent.
     - high
     - T is a tick counter of its own with a refill phase, and a tick falls when the phase
       reaches the period of the current ``REFILL_SHIFT``. A write changes only the spacing of
       later ticks and never moves T.
     - throttle
   * - F4
     - A trader that reached its order-rate limit sent nothing for 2^32 units plus a few (about
       86 minutes at 850 MHz). The 32-bit compare of now against the window start wrapped, so
       its next new order fell in the old window again and was rejected for order rate, with a
       breach and a mass cancel.
     - medium
     - The window length is held to 2^30 units, and a window refresh visits one trader every
       64 cycles at edges at which no slot uses its bank and moves a start that lies 2^30 or more
       units back to 2^31 units back, so no start comes within reach of a wrap (G1, G7).
     - limits
   * - F5
     - The SDC derated the typical-only fakeram views by only 10% each way, while the kit's LVT
       flops and strong buffers take 1.52 times their TT delay at SS and 0.70 times at FF. The
       218 ps macro read of the CK loop was timed at 240 ps at SS where the cells around it
       would put it near 349 ps.
     - high
     - The SDC scales the macros' own delays by the kit's spread from TT to each corner with the
       5% OCV on top (Specification of risk_gate, Budgets, CK cycle), and every memory path is
       timed with it (``make macro-paths``).
     - runs rg15-01 and rel-1.5
   * - G1
     - The first mend of F4 kept an age for each trader in two flops: 2,048 flops, each with its
       own update, and a 1,024-way read. The netlist grew from 20,567 to 29,297 cells and filled
       the frozen outline to 0.5652 as the plan counts it, against 0.52.
     - high
     - The state lives in the trader counter macros: the window refresh reads one entry every 64
       cycles and rewrites an old start. It costs a 10-bit trader count, a subtract and a 64-bit
       refresh word (G7), and the netlist fills the outline to 0.52 as the plan counts it.
     - ``window_refresh`` case of the limits run, the targets script (run rel-1.7)
   * - G2
     - At 0.5652 timing-driven global placement diverged and was turned off, and the tree
       builder hung a flop directly on a first-level buffer of the ungated tree, whose pin slew
       at TT read 60.64 ps against sign-off's 60 ps.
     - high
     - At the planned utilization the flow takes release 1.4's placement and tree settings
       again: timing-driven placement, the tool's own sink clusters, and slew repaired to the
       Liberty limits.
     - sign-off ``clocks`` (run rel-1.6)
   * - G3
     - ``clk`` skew was 63.9 ps at SS in the targets script, against the project's 50 ps. The
       ungated tree's leaves lay up to 56 ps apart.
     - medium
     - As G2, and clock leaves longer than 60 um are split after the tree. The gate balance
       brings the tree within the target (runs rg16-01 to rg16-06 and rel-1.6).
     - targets script (run rel-1.6)
   * - G4
     - The hand-off SDC's slacks on all 249 ports timed on ``clk`` lay 2.43 to 2.45 ps off
       sign-off's at SS, against the check's 2 ps, and the check stopped there, so it never
       compared FF or shift.
     - medium
     - The cause was not confirmed, since the build of rel-1.5 was not kept. An offset the same
       on every ``clk`` port and none on ``rp_clk`` is the distance of the views' one reference
       register from the mean arrival that sign-off counts from at each corner, and rel-1.5's
       reference register was the flop hung on a first-level buffer (G2). On the rebalanced
       tree the views' register lies near the mean at both corners, and the database session
       that picks it and the netlist session that checks it read the same arrival at every
       register. The check runs every mode and corner before it fails.
     - ``make check-handoff`` (run rel-1.6)
   * - G5
     - The fast timing abstract read ``scan_out[3]`` 5.28 ps optimistic against flat timing,
       over the check's 5 ps, and the first build of this repair (run rg16-03) read ``rp_ack``
       5.03 ps optimistic at SS. ``rp_ack``'s buffer stood 80 um inside the band, so its port net ran
       110 um through the pin channel with 38.9 ps of wire delay, which a Liberty pin lumps into
       one capacitance.
     - minor
     - After global placement every buffer of a north or south pin that lies deeper in the band
       than its edge moves to the edge, in line with its pin, so the port net is at most the
       channel, and the ``rp_*`` ports lie within 4.07 ps at SS. Where rel-1.5's ``scan_out[3]``
       buffer stood was not read.
     - ``check-abstract`` (run rel-1.6)
   * - G6
     - The targets script, the floorplan check and the abstract check turned a missed target
       whose key stood in ``signoff/pending`` into a pass with a listed miss, so ``make ci`` and
       ``make signoff`` passed with targets missed.
     - high
     - The three checks read no pending list and fail every missed target. The floorplan check's
       bad case also states a utilization of 0.60, which the check must reject.
     - ``make check-floorplan-bad``, ``make check-targets-bad``, ``make check-abstract-bad``
   * - G7
     - The window refresh of release 1.6 took a boundary at which no slot issued, and on a busy
       link there was none. A refresh still waiting at a C mod 65,536 mark held ``gw_ready`` low
       for one boundary, so a saturated link lost the slot of the order that would have been
       accepted at the end of cycle 65,540, and one at every later mark at which a refresh
       waited.
     - high
     - The refresh runs beside the slots in the trader lane, reads and writes its bank only at
       odd edges at which no slot uses it, and never takes a slot (Specification of risk_gate,
       Pipeline, Window refresh). Release 1.8 changes when it is issued and writes (H1, H2).
     - limits (``window_refresh``, ``refresh_bank_load``, ``refresh_retry``)
   * - G8
     - A refresh issued in the last cycles of ``test_mode`` read its entry while the macros were
       disabled and wrote the macro model's unknown word back over the trader's counters once
       ``test_mode`` fell (trader 12, refresh issued at the end of cycle 834, ``test_mode`` low
       from cycle 836).
     - high
     - A flag taken at the refresh's read edge holds whether ``test_mode`` disabled the macros,
       and a refresh whose read returned no entry writes nothing. Of the accesses that the block
       makes by itself, the init sweep only writes, so no other write uses such a read.
     - regport (``refresh_test_mode``)

Release 1.8
-----------

Release 1.8 lays the block out again with the window refresh's issue and write rule repaired and
the port hold paths repaired after the last routing of global route. Rows H1 to H3 are failing
cases of release 1.7, each with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A refresh issued next to a message of two or more slots of its trader read the entry before
       the message's commit and wrote the old counts back after it. A two-slot order of trader 64
       accepted at the end of cycle 4,156, next to the refresh issued at the end of cycle 4,162,
       left 0x00000000 and 0x80000004 in words 0 and 1 instead of 0x00010001 and 0x00000004, in
       every bank, and a two-slot cancel left five open orders where four were due.
     - high
     - A commit of the refresh's trader that lands between its read and its write cancels the
       write, and an accepted cancel moves an aged start itself, so whichever writes first the
       message's counts stand and no start older than the refresh's is written back.
     - limits (``refresh_multi_slot``), ``make bench-checkers`` at 2 and 3 checkers
   * - H2
     - A refresh needed its bank free at three boundary edges in a row and waited again for the
       same trader on a clash, so a link with bank 0 in one slot of three or two held every
       refresh while it lasted (20,000 cycles of the pattern after a core reset visited no
       trader).
     - high
     - A refresh is issued at any boundary edge whose slot leaves its bank free and writes at the
       first later such edge. No refresh is repeated, so one trader can no longer hold the rest.
     - limits (``refresh_bank_pattern``, ``refresh_bank_load``, ``refresh_retry``)
   * - H3
     - Hold at FF read +3.24 ps from ``rp_we`` to ``u_regport.cross_write``, under the 6 ps kept
       for the chip top. The path left global route at +13.0 ps, under the flow's 16 ps, since
       the stage's last incremental routing followed its hold repair.
     - minor
     - The paths from the input ports are repaired again after that routing, to 20 ps, and the
       stage stops when a path from an input or to an output stays under 20 ps.
     - the global route log, sign-off hold at FF (run rel-1.8)
