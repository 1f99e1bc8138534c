# ----------------------------------------------------------------------
# power_grid.tcl   supply grid of irlc, M1 to M9
# ----------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6, a mesh on M7 to M9 that the
# supply bumps feed. M8 and M9 carry only supply.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer

# Rail and strap    layer  width  spacing  pitch   offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.000 -extend_to_boundary

# Vias above M6 are spaced out, or the cuts break the kit's V6 and V8 rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# The macro's supply pins are M4 bars across its width, so M5 straps over
# it reach every bar of their net.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -orient {R0 R180 MX MY} -halo [list $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
