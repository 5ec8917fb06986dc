# ============================================================================
# own_clock_tree.tcl   clock insertion and skew across both levels
# ============================================================================

set check_name own_clock_tree
source [file join [file dirname [info script]] own_flat_read.tcl]

proc pin_has_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limits [dict create core_clk {600 100}]
for {set lane 0} {$lane < 20} {incr lane} {
  dict set limits rx_clk_$lane {350 80}
}
for {set quad 0} {$quad < 4} {incr quad} {
  dict set limits tx_clk_$quad {350 80}
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Flops of every level, and for core_clk also the registers of reg_clk and
# the SRAM clock pins, as the specification counts the core clock's skew.
# The divider's own clock pin is the source of reg_clk and sits on an early
# branch on purpose, so it is left out. Clock gates and lockup latches are
# left out too. Each pin's latest rising arrival counts, so OCV derates
# enter the insertion but not the skew.
sta::find_timing 1

set table [file join $out clock_tree_$corner.txt]
set file [open $table w]
puts $file [format "%-10s %6s %12s %12s %10s %6s  %s" \
  clock pins insertion_ps limit_ps skew_ps limit "earliest and latest pin"]

set failures {}
dict for {clock_name limit} $limits {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    lappend failures "$clock_name missing"
    continue
  }
  # Registers of reg_clk, which is divided from core_clk, come back from
  # all_registers too and are counted with core_clk.
  set members [list $clock_name]
  if {$clock_name eq "core_clk"} {
    lappend members reg_clk
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match *u_clock_reset.divider* [get_full_name $pin]]} {
      continue
    }
    foreach member $members {
      if {[pin_has_clock $pin $member]} {
        lappend pins $pin
        break
      }
    }
  }
  if {$clock_name eq "core_clk"} {
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
      lappend pins [get_pins [get_full_name $macro]/clk]
    }
  }

  set earliest ""
  set latest ""
  set missing {}
  foreach pin $pins {
    set arrival ""
    foreach member $members {
      if {[pin_has_clock $pin $member]} {
        set arrival [clock_arrival $pin]
      }
    }
    if {$arrival eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest eq "" || [llength $missing] > 0} {
    lappend failures "$clock_name: [llength $missing] of [llength $pins] pins without its clock ([lrange $missing 0 2])"
    puts $file [format "%-10s %6d  no clock at %s" $clock_name [llength $pins] [lrange $missing 0 9]]
    continue
  }

  set insertion [ps [lindex $latest 0]]
  set skew      [ps [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  lassign $limit insertion_limit skew_limit
  set status ""
  if {$insertion > $insertion_limit} {
    append status " insertion"
  }
  if {$skew > $skew_limit} {
    append status " skew"
  }
  if {$status ne ""} {
    lappend failures "$clock_name$status"
  }
  puts $file [format "%-10s %6d %12s %12s %10s %6s  %s %s%s" $clock_name [llength $pins] \
    $insertion $insertion_limit $skew $skew_limit [lindex $earliest 1] [lindex $latest 1] \
    [expr {$status eq "" ? "" : "  OVER:$status"}]]
  if {$clock_name in {core_clk rx_clk_0 tx_clk_0}} {
    puts "$check_name $corner: $clock_name [llength $pins] pins, insertion $insertion ps, skew $skew ps"
  }
}
close $file

verdict [expr {[llength $failures] == 0}] \
  "[dict size $limits] clocks, [llength $failures] over or unmeasured [lrange $failures 0 5], table $table"
