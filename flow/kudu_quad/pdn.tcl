# ============================================================================
# pdn.tcl   quad power grid, rails to M6 pins
# ============================================================================

# The quad has no ring: the top drops onto its M6 straps from M7, so those
# straps are the supply pins.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name quad -voltage_domains CORE -pins M6

# M1 and M2 follow the cell rails
add_pdn_stripe -grid quad -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps stay sparse, because M5 also carries the vertical signal tracks
add_pdn_stripe -grid quad -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.5 \
  -extend_to_core_ring
add_pdn_stripe -grid quad -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 \
  -extend_to_core_ring

add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}
