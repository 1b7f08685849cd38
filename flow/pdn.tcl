# supply nets of cells and macros; the pad ring has its own from the pad script
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring on both top metals, a mesh over the core and rails along the rows
# The ring is tied to the supply pads by the pad strap script. It is 16 um wide because
# it carries each pad's current along the core edge, and it still clears the pad cells.
# Its VDD and VSS lines stand 5 um apart: on the north and south sides they are TopMetal2
# lines wider than 5 um over the whole side, which need 5 um between them (TM2.bR, a rule
# that the deck runs among its recommended rules).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 16.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 60.48 -offset 15.12 \
    -extend_to_core_ring
# The TopMetal2 stripes are 10 um wide, and the mesh has no Metal4 straps. With 3 um
# stripes and Metal4 straps the routed design of run P9 dropped 2.03% on VDD and 2.16% on
# VSS with the nine macros in MBIST at 1.25 times the load. Wider stripes alone cut that
# to 1.53% and 1.65%, but global routing then overflowed (run P10): the via stacks from the
# Metal4 straps grew with the stripes and closed Metal5 around the accumulator channel.
# Without the straps the drop is 1.66% and 1.74% on the same design.
# Wide TopMetal2 needs 5 um to its neighbour (TM2.bR), which a 3 um gap broke in run P11.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 60.48 -offset 15.12 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, which the core grid never
# reaches. Metal5 straps across each macro join them and meet the TopMetal1 stripes above.
set lane_state RM_IHPSG13_1P_64x64_c2_bm_bist
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not -exact $::env(MACRO_MASTERS) $lane_state] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.24 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# The 64x64 macro is too short for that pitch. Its VDDARRAY! band lies 45.465 to 64.36 um
# above its pin edge, which the second VDD strap at 36.24 um misses when the macro is placed
# R0. A pitch of 45.36 um puts one VDD strap in each band in both orientations and keeps two
# strap pairs over the macro.
define_pdn_grid -name lane_states -macro -cells $lane_state -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lane_states -layer Metal5 -width 2.0 -spacing 2.0 -pitch 45.36 -offset 6.0
add_pdn_connect -grid lane_states -layers {Metal4 Metal5}
add_pdn_connect -grid lane_states -layers {Metal5 TopMetal1}
