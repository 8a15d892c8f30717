# Power grid

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# The block's supply pins are its M9 straps. Offsets count from the core's
# lower left corner to a strap's centre, VSS first. The M6 straps sit
# halfway between M8 straps, because an M6 strap under an M8 strap of the
# other net would block the vias from M5 to M8 there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 4.05
add_pdn_stripe -grid core -layer M8 -width 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch 5.4 -offset 2.7

# Join the layers of the core grid
# Vias through V6 keep 46 nm between cuts and those on V8 74 nm; the
# router's checker takes the default pitches as too close. The M5 to M8
# stacks keep to seven rows of cuts, because a stack as tall as the 1 um M8
# strap leaves M6 pads over M6's 640 nm limit on a vertical extent.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the M4 supply pins of every macro with M5 straps
# The halo matches the rows cut around each macro.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
