# ============================================================================
# handoff_sdc.tcl   standalone hand-off SDC for one mode and corner
# ============================================================================

set check_name handoff_sdc
source [file join [file dirname [info script]] handoff_read.tcl]

set committed [file join $root constraints ${level}_$mode.sdc]
if {![info exists ::env(KUDU_SDC)]} {
  verdict 0 "KUDU_SDC is not set"
}
set output $::env(KUDU_SDC)

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

# The flow and the abstract views read these files with settings of their
# own. The hand-off takes the sign-off reading, which has neither.
unset -nocomplain ::env(KUDU_FLOW) ::env(KUDU_ABSTRACT)

# The helper leaves the clock pins of macros out of the mean, and finds them
# as the database's block masters, which a netlist session has not got. The
# cells of the macro views stand in for them once the helper is read.
proc skip_macros {command args} {
  if {[lindex $command end] eq "/opt/signoff/sdc.tcl"} {
    proc ::clock_arrival::macros {} [list return $::macro_cells]
  }
}
trace add execution source leave skip_macros

set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $committed]} message]} {
  verdict 0 "could not read $committed: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The arrivals asked for while the file was read leave each net's reduced
# model in place, which a later set_load does not reach.
read_spef $::env(KUDU_SPEF)
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# For each clock that a port delay counts from, the register that the
# committed file chose and that register's early and late rising arrival
# after the clock's own source. A generated clock's source counts, because
# the timer adds the insertion up to it to a port delay without a reference
# pin.
proc source_arrival {clock side} {
  if {![$clock is_generated]} {
    return 0.0
  }
  set source [lindex [$clock sources] 0]
  set times [::clock_arrival::edges [lindex [$source vertices] 0] rise $side]
  set name [sta::get_name $clock]
  dict for {key time} $times {
    if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
      return $time
    }
  }
  return 0.0
}

set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set pin [set ::clock_arrival::chosen($key)]
  set name [lindex [split $key ,] 0]
  set clock [sta::find_clock $name]
  set vertex [lindex [$pin vertices] 0]
  foreach {side label} {min early max late} {
    set arrival ""
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $name && [lindex $edge 2] eq "rise"} {
        set arrival $time
      }
    }
    if {$arrival eq ""} {
      verdict 0 "no rising $name arrival at [sta::get_full_name $pin]"
    }
    dict set references $name $label [ps [expr {$arrival - [source_arrival $clock $side]}]]
  }
  dict set references $name pin [sta::get_full_name $pin]
}

# The timer takes a reference pin's late arrival for -max and its early
# arrival for -min. An input is launched that much later, and an output is
# captured that much later outside, which shortens its external delay.
set arrival_side [dict create max late min early]
set arrival_sign [dict create set_input_delay + set_output_delay -]

# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

# Complete commands of a script, each with its own lines
proc commands {text} {
  set found {}
  set buffer ""
  foreach line [split $text \n] {
    append buffer $line
    if {[info complete "$buffer\n"]} {
      lappend found $buffer
      set buffer ""
    } else {
      append buffer \n
    }
  }
  if {$buffer ne ""} {
    error "unfinished command: [string range $buffer 0 60]"
  }
  return $found
}

proc indent_of {text} {
  regexp {^ *} $text spaces
  return [string length $spaces]
}

# A body's lines moved to the given indentation
proc shift_body {body indent} {
  set lines [split [string trimright $body] \n]
  if {[string trim [lindex $lines 0]] eq ""} {
    set lines [lrange $lines 1 end]
  }
  set least ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    set depth [indent_of $line]
    if {$least eq "" || $depth < $least} {
      set least $depth
    }
  }
  set moved {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      lappend moved ""
    } else {
      lappend moved "[string repeat " " $indent][string range $line $least end]"
    }
  }
  return [join $moved \n]
}

# The branch of an if on the environment that the sign-off reading takes
proc taken_branch {command} {
  set words [lrange $command 1 end]
  while {[llength $words]} {
    set words [lassign $words condition body]
    if {[uplevel #0 [list expr $condition]]} {
      return $body
    }
    switch -- [lindex $words 0] {
      ""      { return "" }
      else    { return [lindex $words 1] }
      elseif  { set words [lrange $words 1 end] }
      default { error "unexpected if form: [string range $command 0 60]" }
    }
  }
  return ""
}

# The script with every environment test resolved, the helper left out and
# each delay from a mean register arrival written with its number
proc rewrite {text} {
  global references arrival_side arrival_sign means
  set written {}
  set comments {}
  foreach command [commands $text] {
    set trimmed [string trim $command]
    set indent [string repeat " " [indent_of $command]]
    set verb [lindex [regexp -inline {^\S+} $trimmed] 0]

    if {[string index $trimmed 0] eq "#"} {
      lappend comments $command
      continue
    }
    if {$trimmed eq ""} {
      lappend written {*}$comments $command
      set comments {}
      continue
    }

    # Environment tests, with the comments that explain them
    if {$verb eq "if" && [string match {*::env(*} [lindex $trimmed 1]]} {
      set comments {}
      set body [taken_branch $trimmed]
      if {[string trim $body] ne ""} {
        lappend written [rewrite [shift_body $body [indent_of $command]]]
      }
      continue
    }
    lappend written {*}$comments
    set comments {}

    if {$verb eq "source"} {
      if {[lindex $trimmed end] ne "/opt/signoff/sdc.tcl"} {
        error "sources another file: $trimmed"
      }
      continue
    }

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
      dict set means $variable $clock
      if {[dict exists $references $clock]} {
        set reference [dict get $references $clock]
        lappend written "${indent}# Mean arrival of $clock: [dict get $reference pin],"
        lappend written "${indent}# early [dict get $reference early] ps and late [dict get $reference late] ps after its source"
      }
      continue
    }

    if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)(\s+)(\S+)(\s+)(.*)$} \
           $trimmed -> delay gap variable side space value space2 rest]} {
      if {![dict exists $means $variable]} {
        error "no mean arrival in \$$variable: $trimmed"
      }
      set clock [dict get $means $variable]
      if {[dict exists $references $clock]} {
        set arrival [dict get $references $clock [dict get $arrival_side $side]]
        set value "\[expr {$value [dict get $arrival_sign $delay] $arrival}\]"
      }
      lappend written "\x01${indent}${delay}${gap}-clock $clock -$side $value $rest"
      continue
    }

    if {$verb in {foreach for while}} {
      set body [lindex $trimmed end]
      set at [string last $body $command]
      set inner [rewrite $body]
      lappend written [string replace $command $at [expr {$at + [string length $body] - 1}] $inner]
      continue
    }

    lappend written $command
  }
  lappend written {*}$comments
  return [join $written \n]
}

# Rewritten delays, marked by a leading \x01, line up in columns within each
# group, and blank lines left by removed commands fall together.
proc align {text} {
  regsub -all {\n{3,}} $text "\n\n" text
  set pattern {^\x01(\s*set_(?:input|output)_delay\s+-clock \S+ -m(?:ax|in) )(\[expr \{[^\}]*\}\]|\S+)( .*)$}
  set lines [split $text \n]
  set group {}
  set aligned {}
  lappend lines ""
  foreach line $lines {
    if {[regexp $pattern $line -> head value tail]} {
      lappend group [list $head $value $tail]
      continue
    }
    set width 0
    foreach entry $group {
      set width [expr {max($width, [string length [lindex $entry 1]])}]
    }
    foreach entry $group {
      lassign $entry head value tail
      lappend aligned "$head[format %-${width}s $value]$tail"
    }
    set group {}
    lappend aligned $line
  }
  return [join [lrange $aligned 0 end-1] \n]
}

set channel [open $committed]
set text [read $channel]
close $channel

# The committed banner gives way to the hand-off file's own
regsub {^#\s*=+\n#[^\n]*\n#\s*=+\n} $text "" text

set means [dict create]
if {[catch {align [rewrite $text]} body]} {
  verdict 0 "could not rewrite $committed: $body"
}
foreach word {::env( at_mean_arrival mean_clock_arrival {{*}$} /opt/signoff} {
  if {[string first $word $body] >= 0} {
    verdict 0 "the rewritten file still holds '$word'"
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set name [file tail $output]
set channel [open $output w]
puts $channel "# [string repeat = 76]"
puts $channel "# $name   $level hand-off constraints, $mode, $corner corner"
puts $channel "# [string repeat = 76]"
puts $channel ""
puts $channel "# Written by scripts/handoff_sdc.tcl from constraints/${level}_$mode.sdc and"
puts $channel "# the routed netlist and SPEF at the $corner corner. A port delay that the"
puts $channel "# committed file counts from the mean register arrival of its clock holds"
puts $channel "# that arrival here as a number, taken after the clock's own source: added"
puts $channel "# to an input delay, subtracted from an output delay."
puts $channel [string trimright $body]
puts $channel ""
puts $channel "# [string repeat - 76]"
puts $channel "# Routed block"
puts $channel "# [string repeat - 76]"
puts $channel ""
puts $channel "# The arrivals above belong to the built clock tree and to OCV timing with"
puts $channel "# the derates of this file."
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
close $channel

set count [dict size $references]
verdict 1 "$output, $count clocks with a mean-arrival reference"
