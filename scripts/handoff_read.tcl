# ============================================================================
# handoff_read.tcl   one level's hand-off netlist for one corner
# ============================================================================

# Sourced by the hand-off SDC scripts after they set check_name. Inputs come
# from the environment (see the hand-off section of flow/flow.mk).

set root [file normalize [file join [file dirname [info script]] ..]]

proc verdict {pass summary} {
  global check_name level mode corner
  puts "$check_name $level $mode $corner: [expr {$pass ? "PASS" : "FAIL"}] $summary"
  exit [expr {$pass ? 0 : 1}]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

suppress_msg 1212

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level  ?
set mode   ?
set corner ?
foreach key {KUDU_LEVEL KUDU_MODE KUDU_CORNER KUDU_NETLIST KUDU_SPEF KUDU_LIBERTY KUDU_GATE_LIBERTY FLOW_HOME} {
  if {![info exists ::env($key)]} {
    verdict 0 "$key is not set"
  }
}
set level  $::env(KUDU_LEVEL)
set mode   $::env(KUDU_MODE)
set corner $::env(KUDU_CORNER)

set corner_pvt [dict create slow SS typical TT fast FF]
if {![dict exists $corner_pvt $corner]} {
  verdict 0 "unknown corner $corner"
}
set pvt [dict get $corner_pvt $corner]

# Macro views: the fakeram copies and, at the top, the quad's view
set macro_libraries $::env(KUDU_LIBERTY)
foreach path [concat $::env(KUDU_NETLIST) $::env(KUDU_SPEF) $macro_libraries] {
  if {![file readable $path]} {
    verdict 0 "missing input $path"
  }
}

set macro_cells {}
foreach library $macro_libraries {
  set channel [open $library]
  foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $channel]] {
    lappend macro_cells $cell
  }
  close $channel
}

# The sequential libraries come from copies without the condition on the
# ICGs' clock arc (flow/flow.mk, handoff-liberty).
set kit_dir  "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
set gate_dir $::env(KUDU_GATE_LIBERTY)
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $kit_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$release
    if {$group eq "SEQ"} {
      set library $gate_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$release
    }
    if {![file readable $library]} {
      verdict 0 "missing library $library"
    }
    lappend libraries $library
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[catch {
  foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
  }
  read_verilog $::env(KUDU_NETLIST)
  link_design $level
  read_spef $::env(KUDU_SPEF)
} message]} {
  verdict 0 "could not read the design: $message"
}
