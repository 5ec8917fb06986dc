# ============================================================================
# own_gray_skew.tcl   per-bus delay and spread of the Gray pointers
# ============================================================================

# KUDU_CORNER slow or fast measures one corner in OpenSTA and writes
# gray_skew_CORNER.txt. KUDU_CORNER both joins the two corners in tclsh into
# the table named by KUDU_GRAY_TABLE.

set check_name own_gray_skew
set root [file normalize [file join [file dirname [info script]] ..]]
set step ""
if {[info exists ::env(KUDU_CORNER)]} {
  set step $::env(KUDU_CORNER)
}

if {$step eq "both"} {
  set corner table
  set out [file join $root build own_checks]
  if {[info exists ::env(KUDU_OWN_OUT)]} {
    set out $::env(KUDU_OWN_OUT)
  }
  proc verdict {pass summary} {
    global check_name corner
    puts "$check_name $corner: [expr {$pass ? "PASS" : "FAIL"}] $summary"
    exit [expr {$pass ? 0 : 1}]
  }
} else {
  source [file join $root scripts own_flat_read.tcl]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The delay limit is the quad's crossing bound (max_delay_ns). The spread
# limit has no key in the limits files. A trial may lower a limit through
# the environment, never raise it.
proc lowered {key limit} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    return $limit
  }
  set value $::env($key)
  if {![string is double -strict $value] || $value <= 0 || $value > $limit} {
    verdict 0 "$key = $value is not a limit above 0 and at most [format %g $limit] ps"
  }
  return $value
}

set limits_file [file join $root signoff kudu_quad.limits.toml]
if {[catch {open $limits_file} handle]} {
  verdict 0 "cannot read $limits_file"
}
set limits_text [read $handle]
close $handle
if {![regexp -line {^max_delay_ns\s*=\s*([0-9.]+)\s*(#.*)?$} $limits_text -> bound_ns]} {
  verdict 0 "no max_delay_ns in $limits_file"
}
set delay_limit  [lowered KUDU_GRAY_DELAY_LIMIT  [expr {$bound_ns * 1000.0}]]
set spread_limit [lowered KUDU_GRAY_SPREAD_LIMIT 200.0]
set bus_count    80
set pointer_bits 5

# ----------------------------------------------------------------------------
# Table of both corners
# ----------------------------------------------------------------------------

if {$step eq "both"} {
  if {![info exists ::env(KUDU_GRAY_TABLE)]} {
    verdict 0 "KUDU_GRAY_TABLE is not set"
  }
  set table $::env(KUDU_GRAY_TABLE)
  file delete -force $table

  # Each corner file ends with "# end" once its last bus is written.
  set rows    [dict create]
  set notes   [dict create]
  set missing {}
  foreach session {slow fast} {
    set path [file join $out gray_skew_$session.txt]
    dict set notes $session {}
    if {[catch {open $path} handle]} {
      lappend missing "$session corner not measured"
      continue
    }
    set complete 0
    foreach line [split [read $handle] \n] {
      if {$line eq "# end"} {
        set complete 1
      } elseif {[regexp {^# (input|count) (.*)$} $line -> kind text]} {
        dict lappend notes $session "$kind $text"
      } elseif {[string match "#*" $line] || [string match "bus *" $line] || [string trim $line] eq ""} {
        continue
      } else {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] < 9} {
          lappend missing "$session line not understood: $line"
          continue
        }
        dict set rows [lindex $fields 0] $session $fields
      }
    }
    close $handle
    if {!$complete} {
      lappend missing "$session corner file $path incomplete"
    }
  }

  set file [open $table w]
  puts $file "Kudu-LLR Gray pointer buses at SS and FF, written by scripts/own_gray_skew.tcl"
  puts $file ""
  set header [dict get $notes slow]
  foreach note [dict get $notes fast] {
    if {[lsearch -exact $header $note] < 0} {
      lappend header "$note (FF)"
    }
  }
  puts $file [join $header \n]
  puts $file [format "limits %.0f ps to the first synchronizer flop, %.0f ps bit-to-bit spread" \
    $delay_limit $spread_limit]
  puts $file ""
  set table_format "%-44s %5s %-9s %-9s %-34s %-40s %8s %9s %8s %9s  %s"
  puts $file [format $table_format bus width launch capture "source flops" "first synchronizer flops" \
    SS_delay SS_spread FF_delay FF_spread status]

  set over {}
  set worst [dict create slow,delay {- -} slow,spread {- -} fast,delay {- -} fast,spread {- -}]
  foreach bus [lsort -dictionary [dict keys $rows]] {
    set problems {}
    set figures {}
    set shape {}
    foreach session {slow fast} {
      if {![dict exists $rows $bus $session]} {
        lappend problems "no $session row"
        lappend figures - -
        continue
      }
      set fields [dict get $rows $bus $session]
      lassign [lrange $fields 1 7] width launch capture sources synchronizers delay spread
      set status [lrange $fields 8 end]
      lappend shape [list $width $launch $capture $sources $synchronizers]
      lappend figures $delay $spread
      if {[lindex $status 0] ne "ok" && [lindex $status 0] ne "OVER"} {
        lappend problems "$session: [lrange $status 1 end]"
        continue
      }
      foreach {kind value limit} [list delay $delay $delay_limit spread $spread $spread_limit] {
        if {$value > $limit} {
          lappend problems "$session $kind over"
        }
        set earlier [lindex [dict get $worst $session,$kind] 0]
        if {$earlier eq "-" || $value > $earlier} {
          dict set worst $session,$kind [list $value $bus]
        }
      }
    }
    if {[llength [lsort -unique $shape]] > 1} {
      lappend problems "netlists differ between corners"
    }
    lassign [lindex $shape 0] width launch capture sources synchronizers
    set status ok
    if {[llength $problems] > 0} {
      set status "FAIL [join $problems {, }]"
      lappend over $bus
    }
    puts $file [format $table_format $bus $width $launch $capture $sources $synchronizers {*}$figures $status]
  }

  set found [dict size $rows]
  if {$found != $bus_count} {
    lappend missing "$found buses in the table, expected $bus_count"
  }
  foreach session {slow fast} {
    set count_note [lsearch -inline [dict get $notes $session] "count *"]
    if {$count_note eq ""} {
      continue
    }
    if {![regexp {(\d+) found} $count_note -> netlist_count] || $netlist_count != $bus_count} {
      lappend missing "$session netlist count: [string range $count_note 6 end]"
    }
  }
  set summary [format "%d of %d buses within both limits at SS and FF" \
    [expr {$found - [llength $over]}] $bus_count]
  foreach {key label} {slow,delay "SS delay" slow,spread "SS spread" fast,delay "FF delay" fast,spread "FF spread"} {
    lassign [dict get $worst $key] value bus
    if {$value ne "-"} {
      set value [format %.1f $value]
    }
    append summary ", $label $value ps"
    puts $file [format "worst %-10s %7s ps  %s" $label $value $bus]
  }
  set pass [expr {[llength $over] == 0 && [llength $missing] == 0}]
  puts $file ""
  puts $file "verdict [expr {$pass ? "PASS" : "FAIL"}] $summary"
  foreach problem $missing {
    puts $file "        $problem"
  }
  close $file

  if {[llength $missing] > 0} {
    append summary "; [join $missing {; }]"
  }
  verdict $pass "$summary, table $table"
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Every lane of a quad has a receive unit (rx_lane) and a transmit unit
# (tx_lane), and each unit synchronizes a write and a read pointer through
# one kudu_sync per bit. The top's own logic has no lane clock. The count is
# therefore 4 kudu_quad x 10 units x 2 pointers = 80, with units and
# synchronizers both counted from the netlist.
set quads {}
foreach cell [get_cells -quiet -filter "ref_name == kudu_quad" *] {
  lappend quads [get_full_name $cell]
}
set quads [lsort -dictionary $quads]

set faults {}
set top_synchronizers [llength [get_cells -quiet *gray_sync*]]
if {$top_synchronizers > 0} {
  lappend faults "$top_synchronizers Gray synchronizer cells in the top's own logic"
}

set unit_pattern {^(g_(rx|tx)_lane\[[0-9]+\]\.u_(rx|tx)_lane)\.}
set sync_pattern {^(g_(rx|tx)_lane\[[0-9]+\]\.u_(rx|tx)_lane)\.g_(write|read)_gray_sync\[([0-9]+)\]\.u_sync\.stage\[([0-9]+)\]\$}
set units         [dict create]
set synchronizers [dict create]
set strays        {}
foreach quad $quads {
  foreach cell [get_cells -quiet $quad/*] {
    set name [get_name $cell]
    if {[regexp $unit_pattern $name -> unit]} {
      dict set units $quad/$unit 1
    }
    if {[string first gray_sync $name] < 0} {
      continue
    }
    if {![regexp $sync_pattern $name -> unit - - pointer bit stage]} {
      lappend strays [get_full_name $cell]
    } elseif {$stage == 0} {
      dict lappend synchronizers $quad/$unit.${pointer}_gray [list $bit [get_full_name $cell]]
    }
  }
}
if {[llength $strays] > 0} {
  lappend faults "[llength $strays] Gray synchronizer cells not understood ([lindex $strays 0])"
}

set expected {}
foreach unit [dict keys $units] {
  lappend expected $unit.write_gray $unit.read_gray
}
set count_rule [format "%d kudu_quad x %d units x 2 pointers = %d buses expected, %d found, %d wanted" \
  [llength $quads] [expr {[llength $quads] > 0 ? [dict size $units] / [llength $quads] : 0}] \
  [llength $expected] [dict size $synchronizers] $bus_count]
puts "$check_name $corner: $count_rule"
if {[llength $expected] != $bus_count || [dict size $synchronizers] != $bus_count} {
  lappend faults $count_rule
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# Flop names relative to the lane unit, without the synthesis suffix
proc local_name {name scope} {
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  if {[string first "$scope." $name] == 0} {
    set name [string range $name [string length "$scope."] end]
  }
  return $name
}

# Names of one bus's flops with the bit index folded into a range, as in
# write_gray[4:0], or write_gray[3:0],write_pointer[4] where synthesis
# merged the top bit of a Gray count with its binary count.
proc fold {names} {
  set groups [dict create]
  foreach name $names {
    dict lappend groups [regsub -all {\[[0-9]+\]} $name {[#]}] $name
  }
  set parts {}
  foreach {template members} $groups {
    set columns {}
    foreach member $members {
      lappend columns [regexp -all -inline {[0-9]+(?=\])} $member]
    }
    set varying {}
    for {set position 0} {$position < [llength [lindex $columns 0]]} {incr position} {
      set values {}
      foreach column $columns {
        lappend values [lindex $column $position]
      }
      if {[llength [lsort -unique $values]] > 1} {
        lappend varying $position $values
      }
    }
    if {[llength $members] == 1 || [llength $varying] != 2} {
      lappend parts {*}$members
      continue
    }
    lassign $varying fold_position values
    set values [lsort -integer -decreasing -unique $values]
    if {[lindex $values 0] - [lindex $values end] == [llength $values] - 1} {
      set range "[lindex $values 0]:[lindex $values end]"
    } else {
      set range [join $values ,]
    }
    set pieces [split $template #]
    set text [lindex $pieces 0]
    for {set position 0} {$position < [llength $pieces] - 1} {incr position} {
      append text [expr {$position == $fold_position ? $range : [lindex $columns 0 $position]}]
      append text [lindex $pieces [expr {$position + 1}]]
    }
    lappend parts $text
  }
  return [join $parts ,]
}

sta::find_timing 1

# The delay runs from the launching flop's clock pin to the D pin of the
# first stage, without clock latency, as the crossing bound is set. The
# spread compares, bit by bit, launch latency plus delay less capture
# latency, so that skew of either tree counts.
set table [file join $out gray_skew_$corner.txt]
file delete -force $table
set file [open $table w]
puts $file "# corner $corner"
foreach key {KUDU_TOP_NETLIST KUDU_TOP_SPEF KUDU_QUAD_NETLIST KUDU_QUAD_SPEF} {
  puts $file "# input [format %-17s $key] [dict get $inputs $key]"
}
puts $file "# count $count_rule"
set row_format "%-44s %5s %-9s %-9s %-34s %-40s %9s %10s  %s"
puts $file [format $row_format bus width launch capture sources synchronizers delay_ps spread_ps status]

set over {}
set worst_delay  0.0
set worst_spread 0.0
foreach bus [lsort -dictionary [lsort -unique [concat $expected [dict keys $synchronizers]]]] {
  regexp {^(.*)\.(write|read)_gray$} $bus -> scope pointer
  set problems {}
  set bits {}
  if {[dict exists $synchronizers $bus]} {
    set bits [lsort -integer -index 0 [dict get $synchronizers $bus]]
  } else {
    lappend problems "not found"
  }
  if {[lsearch -exact $expected $bus] < 0} {
    lappend problems "no such lane unit"
  }

  set indices        {}
  set source_names   {}
  set sync_names     {}
  set launch_clocks  {}
  set capture_clocks {}
  set terms          {}
  set delays         {}
  foreach bit $bits {
    lassign $bit index name
    lappend indices $index
    lappend sync_names [local_name $name $scope]
    set data_pin  [get_pins $name/D]
    set clock_pin [get_pins $name/CLK]
    set capture_clock [get_name [get_property $clock_pin clocks]]

    set launch_pins {}
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set start_clocks [get_property $start clocks]
      if {[llength $start_clocks] == 1 && [get_name $start_clocks] ne $capture_clock} {
        lappend launch_pins $start
      }
    }
    if {[llength $launch_pins] != 1} {
      lappend problems "bit $index has [llength $launch_pins] launching flops"
      continue
    }
    set launch_pin [lindex $launch_pins 0]
    set launch_clock [get_name [get_property $launch_pin clocks]]
    lappend source_names [local_name [get_full_name [get_cells -of_objects $launch_pin]] $scope]

    set ends [find_timing_paths -from $launch_pin -to $data_pin -path_delay max]
    set launch_arrival  [clock_arrival $launch_pin]
    set capture_arrival [clock_arrival $clock_pin]
    if {[llength $ends] != 1 || $launch_arrival eq "" || $capture_arrival eq ""} {
      lappend problems "bit $index not timed"
      continue
    }
    set delay [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    lappend delays $delay
    lappend terms [expr {($launch_arrival - $capture_arrival) * 1e12 + $delay}]
    lappend launch_clocks $launch_clock
    lappend capture_clocks $capture_clock
  }

  set width [llength $bits]
  if {$width > 0 && $width != $pointer_bits} {
    lappend problems "width $width, not $pointer_bits"
  }
  if {[llength [lsort -unique $indices]] != $width} {
    lappend problems "a bit index twice"
  }
  if {[llength [lsort -unique $source_names]] != [llength $source_names]} {
    lappend problems "two bits from one flop"
  }
  set launch_clocks  [lsort -unique $launch_clocks]
  set capture_clocks [lsort -unique $capture_clocks]
  if {[llength $launch_clocks] > 1 || [llength $capture_clocks] > 1} {
    lappend problems "mixed clocks"
  }
  set sources       [expr {[llength $source_names] > 0 ? [fold $source_names] : "-"}]
  set synchronized  [expr {[llength $sync_names] > 0 ? [fold $sync_names] : "-"}]
  set launch_text   [expr {[llength $launch_clocks] == 1 ? $launch_clocks : "-"}]
  set capture_text  [expr {[llength $capture_clocks] == 1 ? $capture_clocks : "-"}]

  if {[llength $problems] > 0} {
    puts $file [format $row_format $bus $width $launch_text $capture_text $sources $synchronized \
      - - "FAIL [join $problems {, }]"]
    lappend over $bus
    continue
  }

  set delay  [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$terms] - [tcl::mathfunc::min {*}$terms]}]
  set worst_delay  [expr {max($worst_delay, $delay)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  set status ok
  if {$delay > $delay_limit || $spread > $spread_limit} {
    set status OVER
    lappend over $bus
  }
  puts $file [format $row_format $bus $width $launch_text $capture_text $sources $synchronized \
    [format %.1f $delay] [format %.1f $spread] $status]
}
puts $file "# end"
close $file

set summary [format "%d buses, worst delay %.1f ps (limit %.0f), worst spread %.1f ps (limit %.0f), %d over or unmeasured" \
  [dict size $synchronizers] $worst_delay $delay_limit $worst_spread $spread_limit [llength $over]]
if {[llength $faults] > 0} {
  append summary "; [join $faults {; }]"
}
verdict [expr {[llength $over] == 0 && [llength $faults] == 0}] "$summary, table $table"
