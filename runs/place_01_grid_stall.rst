place-01: power grid stalled
============================

The first floorplan ran on the RTL skeleton (2,124 cells) and never left pdngen. It was
stopped after 25 minutes at 25 GB, with the last lines::

    [INFO PDN-0001] Inserting grid: macros - u_trader3_lo.u_macro
    [INFO PDN-0001] Inserting grid: core

Cause. The grid joined the M6 straps straight to the M9 mesh with one ``add_pdn_connect``
spanning M7 and M8, and let pdngen build a via stack at every crossing with its default
array size. The stacks and their repair dominated the run.

Fix. The stacks are kept to two cuts a side (``-max_rows 2 -max_columns 2``) with the cut
pitch the deck wants, and the M8 straps sit in the gaps between M6 pairs so they do not
block the stacks (PDN-0178). pdngen then took 14 to 18 s on the full netlist (place-04).

Not checked in this run: the via spacing against the DRC deck, which only a routed GDS
shows.
