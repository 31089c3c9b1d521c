# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps over the core and across the macros, whose obstructions stop at M4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Mesh, M8 horizontal and M9 vertical, with no signal on either
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Vias
# The M5 to M8 stack passes V6 and V7, whose cuts need 45 nm of space, so the cut pitch is
# widened from the generator's default; M8 to M9 likewise.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack is also held to seven rows of cuts: over the whole 1.6 um width of an M8 strap, pdngen
# stacked 20 and 21 rows with an M6 pad as tall between, which broke M6.W.2 (M6 at most 640 nm
# across its direction) on run full-2. Seven rows at 78 nm keep the pads near 520 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros, whose supply stripes run on M4 under the M5 straps
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
