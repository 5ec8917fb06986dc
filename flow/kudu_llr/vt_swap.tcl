# ============================================================================
# vt_swap.tcl   threshold swaps on the routed top, one mode and corner
# ============================================================================

# The flavours of a cell share one layout apart from the threshold implant,
# so a swap needs no new wire. One session for each mode and corner
# (CORNERS holds one name), as in eco_slack.tcl. KUDU_VT_PASS is one of:
#   table  worst slack of every cell output, for the other corner's guard
#   setup  faster flavours on paths that miss setup (slow corner)
#   hold   slower flavours on paths that miss hold (fast corner)
set corner $::env(CORNERS)
set pass   $::env(KUDU_VT_PASS)
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_liberty.tcl
read_routed_top $corner $::env(KUDU_VT_DB) $::env(KUDU_VT_SPEF) $::env(KUDU_VT_SDC)

set delay [expr {$pass eq "hold" || ($pass eq "table" && $corner eq "fast") ? "min" : "max"}]

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------

if {$pass eq "table"} {
  set file [open $::env(KUDU_VT_TABLE) w]
  set count 0
  foreach inst [get_cells *] {
    set worst {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_$delay]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $file [format "%s\t%.2f" [get_full_name $inst] $worst]
      incr count
    }
  }
  close $file
  puts "vt_swap: $count cells with a $delay slack at $corner"
  exit
}

# ----------------------------------------------------------------------------
# Guard from the other corner
# ----------------------------------------------------------------------------

# A setup swap may take hold margin and a hold swap setup margin, so a cell
# is swapped only where the other corner's worst slack through it keeps the
# guard. The tables list every cell output that has a slack.
set guard  $::env(KUDU_VT_GUARD)
set target $::env(KUDU_VT_TARGET)
array set other {}
foreach table [split $::env(KUDU_VT_GUARD_TABLES)] {
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name slack
    if {![info exists other($name)] || $slack < $other($name)} {
      set other($name) $slack
    }
  }
  close $file
}

set order [expr {$pass eq "setup" ? {R L SL} : {SL L R}}]

proc next_flavour {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [lsearch -exact $order $flavour]
  if {$index < 0 || $index == [llength $order] - 1} {
    return ""
  }
  set name $stem[lindex $order [expr {$index + 1}]]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Cells of a path with the delay of their arc, the launching register first
proc path_cells {end} {
  set cells {}
  set launch {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {$previous eq ""} {
        set launch [list $inst]
      } else {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  set names $launch
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    lappend names [lindex $cell 0]
  }
  return $names
}

proc end_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$ends eq ""} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set log [open $::env(KUDU_VT_LOG) a]
set stuck {}
set tried {}
set swaps 0
for {set round 0} {$round < 400} {incr round} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -slack_max $target \
                 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[lsearch -exact $stuck [get_full_name [$end pin]]] < 0} {
      set worst $end
      break
    }
  }
  if {$worst eq ""} {
    break
  }
  set pin [$worst pin]
  set name [get_full_name $pin]
  set before [$worst slack]

  set done 0
  foreach inst [path_cells $worst] {
    if {[lsearch -exact $tried $inst] >= 0} {
      continue
    }
    lappend tried $inst
    if {![info exists other($inst)] || $other($inst) < $guard} {
      continue
    }
    set master [get_property [get_cells $inst] ref_name]
    set flavour [next_flavour $master $order]
    if {$flavour eq ""} {
      continue
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$flavour] 0]
    set after [end_slack $pin $delay]
    if {$after <= $before} {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts $log [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $pass $corner $inst $master $flavour \
      [expr {$before * 1e12}] [expr {$after * 1e12}]]
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    lappend stuck $name
    puts [format "vt_swap: no swap left for %s at %.2f ps" $name [expr {$before * 1e12}]]
  }
}
close $log

set left [find_timing_paths -path_delay $delay -slack_max $target \
            -group_path_count 1000 -endpoint_path_count 1]
set worst_slack [expr {$left eq "" ? "none" : [format %.2f [expr {[[lindex $left 0] slack] * 1e12}]]}]
puts "vt_swap: $pass at $corner, $swaps swaps, [llength $left] endpoints below $target ps (worst $worst_slack)"
write_db $::env(KUDU_VT_DB_OUT)
