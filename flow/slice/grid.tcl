# ============================================================================
# grid.tcl : slice power grid, M1 rails to M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# M6 straps become the slice's supply pins. Their 4.32 um pitch is half the
# common y grid, so every slice presents them at the same places to the
# top's vertical M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.184 -offset 0.864
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cuts of the M5 to M6 arrays are spread to the deck's spacing.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM's supplies are M4 bars across its width, which the M5 straps
# cross. The halo keeps the straps off the pin edge.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
