ir-01: power mesh and bump array against the drop
===================================================

The sign-off drop check failed on full-01 at 2.74% on VSS (limit 2%), at the session macro on
the west edge. The workload draws 86.5 mW, well above the 57.6 mW that the plan estimated, over
a core half the planned size, so the mesh carries about 2.9 W/mm2 over the core.

Each trial rebuilt the power grid of the routed full-01 database with ``pdngen -ripup`` and a
changed grid script, and ran ``signoff run --only ir`` on that copy with the same workload power.
Signal routing is on M2 to M7 and the trials changed only M5, M8, M9 and the via stacks, so the
copies stand for the grid alone. They are trials, not sign-off results.

=====  ==============================================================  ========  ========
trial  change from full-01                                             VDD       VSS
=====  ==============================================================  ========  ========
base   none (full-01)                                                  pass      2.74%
b      two cut columns in the M6 to M9 stacks (M7 width rule)          pass      2.87%
c      b, and M8 straps 2.0 um instead of 1.6                          pass      2.66%
e      bumps alternating rail from row to row, grid as full-01         pass      2.35%
f      c and e                                                         2.04%     2.31%
g      c, M9 straps 2.0 um instead of 1.6                              pass      2.21%
h1     g and e, with an own M5 grid over the session macro             2.46%     pass
h2     g, with an own M5 grid over the session macro                   2.26%     2.13%
i1     g and e, M5 straps 0.216 um instead of 0.12                     1.57%     1.89%
i2     g, M5 straps 0.216 um instead of 0.12                           1.38%     2.24%
=====  ==============================================================  ========  ========

The session macro stayed the worst point in every trial, 4 to 6 mV below its neighbours. Its
supply bars are M4 lines 0.096 um high across a macro 6 um tall, so about one M6 strap pair
crosses it, and the current climbs to M6 through up to 3 um of 0.12 um M5 strap. Wider M5
straps cut that by a third. Away from the macro, the drop follows the distance to a bump of the
rail. With the rails alternating every 25 um along a row and every row alike, VDD had bumps
22 um from each edge and VSS 45 um. Alternating the starting rail from row to row gives each
rail bumps near both edges and keeps each rail at a 50 um pitch along a row and the rows 50 um
apart. The own grid over the session macro (h1, h2) took the core grid off the macro and made
it worse.

Fix. Trial i1 is taken into full-02: M5 straps of 0.216 um, M8 and M9 straps of 2.0 um (the
widest the kit allows), two cut columns per stack, and the bump rows alternating their starting
rail. The committed bump map follows.

Left open: the margin on VSS is 0.11 points of the 2% in the trial, and full-02 adds the
buffers of ``scan_en``, so its own figure decides.
