place-02: global placement diverged
===================================

On the full netlist (20,284 cells after synthesis) global placement stalled and then
stopped::

    [INFO GPL-0101]    Iter: 664, overflow: 0.194, keep resizer changes at: 1, HPWL: 245662326
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

Diagnosis. The cells fill only about a quarter of the free area of the band between the
macro rows, so a target density of 0.38 or more asks the placer to pack them into a few
dense clumps against the macro halos and the soft blockages over the pin channels. The same
stall (overflow held between 0.12 and 0.22) happened with and without the channel
blockages, and without rows in the channels, so the blockages are not the cause.

Fix. ``PLACE_DENSITY`` is 0.30, which is still above the least density the placer accepts
for this area. Global placement then converged in 97 s on 8 threads.

Open. The root cause of the divergence at higher density was not found. A later run can try
the timing-driven and routability-driven settings one at a time at 0.38 to find it.
