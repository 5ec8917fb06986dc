# ============================================================================
# supply_network.tcl   resistor network of a top's power net
# ============================================================================

# Reads KUDU_NETWORK_DB and writes KUDU_NETWORK_OUT.sp, the resistors of
# the VDD grid as the drop analysis builds them, and KUDU_NETWORK_OUT.quads,
# the outline of every quad in database units.

read_db $::env(KUDU_NETWORK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# Sign-off's values in ohm per square and per cut. The platform leaves M8
# and M9 at zero.
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.38   V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Quads
# ----------------------------------------------------------------------------

set quads [open $::env(KUDU_NETWORK_OUT).quads w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kudu_quad"} {
    continue
  }
  set box [$inst getBBox]
  puts $quads "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $quads

# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Without a power analysis the writer stops at the current sinks, after
# the resistors are written.
catch {write_pg_spice -net VDD $::env(KUDU_NETWORK_OUT).sp} message
puts "supply_network: $message"
