# ============================================================================
# final_report.tcl   quad's final figures, TAPER marks for the GDS
# ============================================================================

source [file join [file dirname [info script]] .. common final_timing.tcl]

# ----------------------------------------------------------------------------
# Tapered pieces of the wide clock nets
# ----------------------------------------------------------------------------

# The router draws the pieces of a rule net at a pin with the default rule.
# Once a session has routed again on a read database (the hold ECO),
# write_def leaves out the TAPER mark of some of them, and the GDS drew such
# a piece at the rule's width (0.09 um of M2 at a branch pin over a signal
# wire, a short in sign-off's LVS). A wire piece of a rule net written
# without extensions is such a piece, and gets its mark back here.
set path $::env(RESULTS_DIR)/6_final.def
set file [open $path]
set lines [split [read $file] \n]
close $file

set in_nets 0
set rule_net 0
set tapered 0
set output {}
foreach line $lines {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
  if {$in_nets} {
    if {[regexp {^\s+- } $line]} {
      set rule_net [regexp {\+ NONDEFAULTRULE } $line]
    } elseif {[regexp {\+ NONDEFAULTRULE } $line]} {
      set rule_net 1
    }
    if {$rule_net && [regexp {^(\s+(?:\+ ROUTED|NEW) M[0-9]) (\( [0-9*]+ [0-9*]+ \) \( [0-9*]+ [0-9*]+ \).*)$} $line -> head rest]} {
      set line "$head TAPER $rest"
      incr tapered
    }
  }
  lappend output $line
}

set file [open $path w]
puts -nonewline $file [join $output \n]
close $file
utl::info FLW 136 "final_report: $tapered pieces of rule nets marked TAPER in 6_final.def"
