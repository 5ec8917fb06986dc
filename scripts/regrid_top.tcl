# ============================================================================
# regrid_top.tcl   routed top with its supply grid built again
# ============================================================================

# Reads KUDU_REGRID_IN, a copy of a routed database, and writes KUDU_REGRID_OUT
# with the grid of PDN_TCL. Signal wires stay as routed, and new straps may
# cross them, so the result serves only the drop analysis.

read_db $::env(KUDU_REGRID_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Old grid and pins
# ----------------------------------------------------------------------------

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# ----------------------------------------------------------------------------
# New grid
# ----------------------------------------------------------------------------

source $::env(PDN_TCL)
pdngen -failed_via_report $::env(KUDU_REGRID_OUT).failed_vias.rpt

foreach name {VDD VSS} {
  set shapes 0
  set vias 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      } else {
        incr shapes
      }
    }
  }
  puts "regrid: $name $shapes wires, $vias vias"
  check_power_grid -net $name
}

write_db $::env(KUDU_REGRID_OUT)
