# ============================================================================
# pdn_slice.tcl
# Slice power grid, M1 to M6, pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand 2.7 um apart. At 5.4 um the followpin rails between
# them took the clock leaves in the pin channels to 0.63% of drop (run R26).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Table SRAMs
# ----------------------------------------------------------------------------
# The SRAM rails run on M4 across the macro, so the M5 straps above take
# them with a via each.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
