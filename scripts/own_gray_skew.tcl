# ============================================================================
# own_gray_skew.tcl   spread and delay of every Gray pointer bus
# ============================================================================

set check_name own_gray_skew
source [file join [file dirname [info script]] own_flat_read.tcl]

set spread_limit 200.0
set delay_limit  700.0

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# A bus is the set of first synchronizer stages (kudu_sync stage[0]) that
# one pointer of rx_lane or tx_lane feeds. Four pointers in each of the 20
# lanes make 80 buses of 5 bits.
set pattern {^(u_quad_[0-3])/(g_(rx|tx)_lane\[[0-4]\]\.u_(rx|tx)_lane)\.g_(read|write)_gray_sync\[([0-9]+)\]\.u_sync\.stage\[0\]}
set buses [dict create]
foreach cell [get_cells -hierarchical {g_*_gray_sync[*].u_sync.stage[0]*}] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name -> quad lane_scope - - pointer bit]} {
    continue
  }
  dict lappend buses "$quad/$lane_scope.${pointer}_gray" [list $bit $name]
}
if {[dict size $buses] != 80} {
  verdict 0 "found [dict size $buses] Gray buses, expected 80"
}

sta::find_timing 1

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# The delay runs from the launching flop's clock pin to the D pin of the
# first stage, without clock latency (the crossing bound in the session
# ignores it). The spread compares, bit by bit, launch latency plus delay
# less capture latency, so that skew of either tree counts.
set table [file join $out gray_skew_$corner.txt]
set file [open $table w]
puts $file [format "%-48s %-9s %-9s %4s %9s %10s  %s" \
  bus launch capture bits delay_ps spread_ps status]

set over {}
set worst_delay  0.0
set worst_spread 0.0
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits [lsort -integer -index 0 [dict get $buses $bus]]
  set launch_clocks  {}
  set capture_clocks {}
  set terms {}
  set delays {}
  set problems {}
  foreach bit $bits {
    lassign $bit index name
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

  set launch_clocks  [lsort -unique $launch_clocks]
  set capture_clocks [lsort -unique $capture_clocks]
  if {[llength $bits] != 5} {
    lappend problems "[llength $bits] bits"
  }
  if {[llength $launch_clocks] > 1 || [llength $capture_clocks] > 1} {
    lappend problems "mixed clocks"
  }

  if {[llength $problems] > 0} {
    puts $file [format "%-48s %-9s %-9s %4d %9s %10s  %s" $bus $launch_clocks $capture_clocks \
      [llength $bits] - - "FAIL [join $problems {, }]"]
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
  puts $file [format "%-48s %-9s %-9s %4d %9.1f %10.1f  %s" $bus $launch_clocks $capture_clocks \
    [llength $bits] $delay $spread $status]
}

puts $file ""
puts $file [format "corner %s, limits: delay %.0f ps, spread %.0f ps; worst delay %.1f ps, worst spread %.1f ps, %d of 80 buses over or unmeasured" \
  $corner $delay_limit $spread_limit $worst_delay $worst_spread [llength $over]]
close $file

verdict [expr {[llength $over] == 0}] [format \
  "80 buses, worst delay %.1f ps (limit %.0f), worst spread %.1f ps (limit %.0f), %d over or unmeasured, table %s" \
  $worst_delay $delay_limit $worst_spread $spread_limit [llength $over] $table]
