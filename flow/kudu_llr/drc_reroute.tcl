# ============================================================================
# drc_reroute.tcl   V1 repair leftovers routed again in the top
# ============================================================================

# The nets named by the markers that the V1 repair's scratch routes leave are
# routed again with every other wire of the top in place. A flop pin that
# then has no access point (DRT-1231) stops the route; its net is given in
# the pins file for a second run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(KUDU_REROUTE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

proc file_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Wires taken out
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set nets {}
foreach name [file_lines $::env(KUDU_REROUTE_NETS)] {
  lappend nets [$block findNet $name]
}
foreach pin [file_lines $::env(KUDU_REROUTE_PINS)] {
  set slash [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  lappend nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "drc_reroute: [$net getName] routed again"
}

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(KUDU_REROUTE_DRC) -droute_end_iter 32 -verbose 1
if {![design_is_routed]} {
  error "drc_reroute: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(KUDU_REROUTE_OUT)
