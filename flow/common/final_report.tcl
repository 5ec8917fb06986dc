# ============================================================================
# final_report.tcl   final figures and TAPER marks of a routed level
# ============================================================================

source [file join [file dirname [info script]] final_timing.tcl]

# ----------------------------------------------------------------------------
# Tapered pieces of rule wires
# ----------------------------------------------------------------------------

# The router draws a rule net's pieces at a pin with the default width and
# marks them TAPER. After a second route of a read database, write_def left
# out some of those marks in the quad, and the GDS then drew such a piece at
# the rule's width (0.09 um of M2 at a branch pin over a signal wire, a
# short in sign-off's LVS). A piece drawn at a widened width is written with
# its extension, so a piece on a layer that the rule widens, written without
# extension or mark, is a tapered one and gets its mark back.
set tech [[ord::get_db] getTech]
set path $::env(RESULTS_DIR)/6_final.def
set file [open $path]
set lines [split [read $file] \n]
close $file

set units 0
set section ""
set rule ""
set widened [dict create]
set net_rule ""
set marks 0
set restored 0
set output {}
set point {\( [0-9*]+ [0-9*]+ \)}
foreach line $lines {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
  if {[regexp {^(NONDEFAULTRULES|NETS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END (NONDEFAULTRULES|NETS)} $line]} {
    set section ""
  }

  if {$section eq "NONDEFAULTRULES"} {
    regexp {^\s+- (\S+)} $line -> rule
    if {[regexp {\+ LAYER (\S+) WIDTH ([0-9]+)} $line -> layer width]} {
      set layer_width [[$tech findLayer $layer] getWidth]
      if {double($width) / $units > double($layer_width) / [$tech getDbUnitsPerMicron]} {
        dict lappend widened $rule $layer
      }
    }
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s+- } $line]} {
      set net_rule ""
    }
    regexp {\+ NONDEFAULTRULE (\S+)} $line -> net_rule
    if {$net_rule ne ""} {
      incr marks [regexp -all { TAPER } $line]
      if {[regexp "^(\\s+(?:\\+ ROUTED|NEW) (M\[0-9\]+)) ($point $point.*)\$" $line -> head layer rest]
          && [dict exists $widened $net_rule] && $layer in [dict get $widened $net_rule]} {
        set line "$head TAPER $rest"
        incr restored
      }
    }
  }
  lappend output $line
}
if {!$units} {
  error "final_report: no UNITS line in $path"
}

set file [open $path w]
puts -nonewline $file [join $output \n]
close $file
utl::info FLW 151 "final_report: rule nets hold $marks TAPER marks in 6_final.def, $restored pieces on widened layers marked"
