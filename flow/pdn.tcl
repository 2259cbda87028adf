# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine mesh on M5 and M6, and a coarse one on M8 and M9 with the block's
# supply pins on M9. M7 is left to the chip, so M6 and M8 meet only through the via stacks below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Every M8 strap lies centred over an M6 strap of its own net. Offsets are to strap centres, and
# the M6 centres of VSS and VDD sit at 0.513 and 0.897 um plus multiples of 5.4 um.
# The kit's M8 and M9 are no thicker than M7 (0.4 ohm a square), so the M8 run from a point to its
# nearest M9 strap sets most of the drop. Eight M9 straps across the width keep that run under
# 10.4 um, and an M8 strap of each net every 10.8 um halves the current that each one carries.
add_pdn_stripe -grid core -layer M8 -nets VDD -width 1.6 -pitch 10.8 -offset 6.297 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch 10.8 -offset 11.313 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 20.7 -offset 5.19
add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch 20.7 -offset 15.54

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's generated V8 arrays break the GDS spacing rule at their default pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The fakeram supply rails are horizontal M4 bars across the whole macro. Each macro draws its
# current through the bars that the M5 straps meet, so the straps over a macro are five times as
# dense as the core's.
define_pdn_grid -name fakeram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fakeram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid fakeram -layers {M4 M5}
add_pdn_connect -grid fakeram -layers {M5 M6}
