# ============================================================================
# pdn.tcl   top power grid, rails to M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 carries every cell's and quad's current sideways from the bump
# columns, 43.2 um apart in a row, so its pairs stand at half the M9 pitch.
# At 21.6 um the top's own cells read 1.54% (VDD) and a quad's current node
# 2.15%.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the GDS wire checks.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The fakeram supplies are M4 rails across the macro, reached by M5 straps.
# The SRAM grid's halo is 0.5 um, inside the 1 um row halo, so the core M5
# straps still cross every rail that ends beside or below a macro. With 2 um
# the four top rails under each SRAM were fed only beyond its ends, and the
# rails beside it ran up to 6.4 um past their last strap. The pin side needs
# the straps as well: with 2 um on that side alone the rail ends beside
# retry bank 2 read 2.49%.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Quad grid
# ----------------------------------------------------------------------------

# Each quad offers its M6 straps as supply pins, and the top's M7 straps
# cross them.
define_pdn_grid -name quad -macro -cells kudu_quad -voltage_domains CORE
add_pdn_connect -grid quad -layers {M6 M7} -cut_pitch 0.078
