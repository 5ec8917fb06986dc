# ============================================================================
# own_scan_shift.tcl   scan shift simulation of the final netlists
# ============================================================================

# tclsh own_scan_shift.tcl, with KUDU_TOP_NETLIST, KUDU_QUAD_NETLIST,
# KUDU_TOP_CHAINS and KUDU_QUAD_CHAINS set. The chain files are the ones the
# flow's stitching writes (scan_chains.txt of each level).

set root [file normalize [file join [file dirname [info script]] ..]]
set out  [file join $root build own_checks]
if {[info exists ::env(KUDU_OWN_OUT)]} {
  set out $::env(KUDU_OWN_OUT)
}
set work [file join $out scan_shift]
file mkdir $work
cd $root

proc verdict {pass summary} {
  puts "own_scan_shift: [expr {$pass ? "PASS" : "FAIL"}] $summary"
  exit [expr {$pass ? 0 : 1}]
}

set inputs [dict create]
foreach key {KUDU_TOP_NETLIST KUDU_QUAD_NETLIST KUDU_TOP_CHAINS KUDU_QUAD_CHAINS} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    verdict 0 "missing input $key ([expr {[info exists ::env($key)] ? $::env($key) : "not set"}])"
  }
  dict set inputs $key $::env($key)
}

# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------

# Returns index -> {flops inversion}. The header line gives flops and
# latches, each element line its position, kind, clock, inversions from
# scan_in and instance. Any other line fails the check.
proc read_chains {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set chains [dict create]
  set index ""
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([0-9]+) ([0-9]+)$} \
          $line -> index in_bit out_bit flops latches]} {
      if {$in_bit != $index || $out_bit != $index || [dict exists $chains $index]} {
        verdict 0 "$path: chain header '$line' not understood"
      }
      dict set chains $index [dict create flops $flops latches $latches \
        flop_lines 0 latch_lines 0 inversion "" position 0]
      continue
    }
    if {![regexp {^ *([0-9]+) (flop|latch) +([^ ]+) +([01]) (.+)$} \
          $line -> position kind clock inversion instance]} {
      verdict 0 "$path: line '$line' not understood"
    }
    if {$index eq ""} {
      verdict 0 "$path: element before the first chain header"
    }
    set chain [dict get $chains $index]
    if {$position != [dict get $chain flop_lines]} {
      verdict 0 "$path: chain $index element at position $position out of order"
    }
    dict incr chain ${kind}_lines
    dict set chain inversion $inversion
    dict set chains $index $chain
  }

  set result [dict create]
  dict for {index chain} $chains {
    if {[dict get $chain flop_lines] != [dict get $chain flops] ||
        [dict get $chain latch_lines] != [dict get $chain latches] ||
        [dict get $chain flops] == 0} {
      verdict 0 "$path: chain $index lists [dict get $chain flop_lines] flops and\
        [dict get $chain latch_lines] latches against its header"
    }
    dict set result $index [list [dict get $chain flops] [dict get $chain inversion]]
  }
  return $result
}

set top_chains  [read_chains [dict get $inputs KUDU_TOP_CHAINS]]
set quad_chains [read_chains [dict get $inputs KUDU_QUAD_CHAINS]]

# Chains 4Q to 4Q+3 are chains 0 to 3 of quad Q, joined straight to the top
# ports. Chains 16 to 19 are the top's own.
set table [file join $work chains.txt]
set channel [open $table w]
set flop_total 0
for {set chain 0} {$chain < 20} {incr chain} {
  if {[dict exists $top_chains $chain]} {
    set entry [dict get $top_chains $chain]
  } elseif {$chain < 16 && [dict exists $quad_chains [expr {$chain % 4}]]} {
    set entry [dict get $quad_chains [expr {$chain % 4}]]
  } else {
    close $channel
    verdict 0 "chain $chain is in neither chain file"
  }
  puts $channel $entry
  incr flop_total [lindex $entry 0]
}
close $channel

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set cells [file join $work asap7_cells.v]
if {[catch {exec tclsh [file join $root scripts own_cell_models.tcl] $cells} message]} {
  verdict 0 "cell models: $message"
}

set simulation [file join $work scan.vvp]
file delete -force $simulation
catch {
  exec iverilog -g2012 -I tb/gate -s kudu_scan_tb -o $simulation tb/gate/kudu_scan_tb.sv \
    [dict get $inputs KUDU_TOP_NETLIST] [dict get $inputs KUDU_QUAD_NETLIST] \
    {*}[lsort [glob rtl/models/*.sv]] $cells
} message
if {![file exists $simulation]} {
  set errors [lsearch -all -inline -not [split $message \n] "*ifnone with an edge*"]
  verdict 0 "netlists did not compile: [string range [join $errors { }] 0 400]"
}

set log [file join $work scan.log]
catch {exec vvp -n $simulation +chains=$table > $log 2>@1}
set channel [open $log]
set text [read $channel]
close $channel
puts -nonewline $text

if {![regexp -line {^kudu_scan_tb: (PASS|FAIL) (.*)$} $text -> result detail]} {
  verdict 0 "no result from the bench, log $log"
}
verdict [expr {$result eq "PASS"}] "$detail, $flop_total flops in all"
