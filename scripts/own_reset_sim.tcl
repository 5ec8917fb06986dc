# ============================================================================
# own_reset_sim.tcl   four-state reset simulation in Icarus
# ============================================================================

# tclsh own_reset_sim.tcl, with KUDU_TOP_NETLIST and KUDU_QUAD_NETLIST set.
# The RTL is tried first. Icarus does not take the packed array parameters
# of link_crc.sv, so the netlists are simulated when the RTL fails to parse.

set root [file normalize [file join [file dirname [info script]] ..]]
set out  [file join $root build own_checks]
if {[info exists ::env(KUDU_OWN_OUT)]} {
  set out $::env(KUDU_OWN_OUT)
}
set work [file join $out reset_sim]
file mkdir $work
cd $root

proc verdict {pass summary} {
  puts "own_reset_sim: [expr {$pass ? "PASS" : "FAIL"}] $summary"
  exit [expr {$pass ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set packages {rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv}
set rtl_files $packages
foreach source [lsort [glob rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv]] {
  if {$source ni $packages} {
    lappend rtl_files $source
  }
}
set models [lsort [glob rtl/models/*.sv]]
set bench  {tb/gate/kudu_reset_tb.sv}
set simulation [file join $work reset.vvp]
file delete -force $simulation

set rtl_failed [catch {
  exec iverilog -g2012 -I tb/gate -s kudu_reset_tb -o $simulation {*}$bench {*}$rtl_files {*}$models
} rtl_message]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {$rtl_failed} {
  set first_error [lindex [split [string trim $rtl_message] \n] 0]
  puts "own_reset_sim: RTL not taken by Icarus ($first_error), netlists simulated"

  set netlists {}
  foreach key {KUDU_TOP_NETLIST KUDU_QUAD_NETLIST} {
    if {![info exists ::env($key)] || ![file readable $::env($key)]} {
      verdict 0 "missing netlist $key"
    }
    lappend netlists $::env($key)
  }

  set cells [file join $work asap7_cells.v]
  if {[catch {exec tclsh [file join $root scripts own_cell_models.tcl] $cells} message]} {
    verdict 0 "cell models: $message"
  }

  file delete -force $simulation

  # The kit's models give warnings on their specify blocks, which Icarus
  # does not use.
  catch {
    exec iverilog -g2012 -I tb/gate -s kudu_reset_tb -o $simulation \
      {*}$bench {*}$netlists {*}$models $cells
  } message
  if {![file exists $simulation]} {
    set errors [lsearch -all -inline -not [split $message \n] "*ifnone with an edge*"]
    verdict 0 "netlists did not compile: [string range [join $errors { }] 0 400]"
  }
  set design "netlists [join $netlists { and }]"
} else {
  set design "RTL"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set log [file join $work reset.log]
catch {exec vvp -n $simulation > $log 2>@1}
set channel [open $log]
set text [read $channel]
close $channel
puts -nonewline $text

if {![regexp -line {^kudu_reset_tb: (PASS|FAIL) (.*)$} $text -> result detail]} {
  verdict 0 "no result from the bench, log $log"
}
verdict [expr {$result eq "PASS"}] "$detail ($design)"
