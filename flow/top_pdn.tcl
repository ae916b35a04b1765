source flow/load.tcl
source flow/checks.tcl
open_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry supply only, so they are filled with straps at the widest that needs no double cut. The bumps
# feed M9 and sit 40 um apart on each rail, so the current spreads over those two layers, and the M7 straps carry it
# no more than 4 um to the nearest M8 strap of their rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8 -offset 1
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8 -offset 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 at the default pitch break V6 spacing, and between M8 and M9 the via rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice brings its supply on its M6 straps, which the top's M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dtu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x256} -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supply

save_stage pdn
