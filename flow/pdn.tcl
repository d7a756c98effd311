source [file join [file dirname [info script]] connect_supplies.tcl]

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 with M5 and M6 straps, as in the kit's grid. The M5
# straps are 0.216 um wide, since a macro's supply bars reach M6 only
# through them, and at 0.12 um the session macro's own drop was 6 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.252
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BUMP MESH
# M8 and M9 straps are 2 um wide, the widest the kit allows, and M9 at an
# 8 um pitch puts two straps of each rail under every 16 um bump pad. M7
# carries no strap, so M9 reaches M6 through via stacks. An M8 strap over an
# M6 strap of the other rail blocks those stacks (PDN-0178), so the M8 straps
# sit centred in the gaps between M6 pairs. The cut pitches avoid the deck's
# V6 and V8 spacing errors, and two cut columns keep each stack's M7 pad
# within the 0.64 um that M7 allows across its direction.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.205
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.8
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The fakeram supply pins are M4 bars across the macro. The M5 straps of the
# cell grid run over the macros, which block M1 to M4 only.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
