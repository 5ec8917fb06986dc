# ============================================================================
# eco_hold.tcl   shift-mode hold ECO on the routed quad
# ============================================================================

# The session runs in the shift mode alone, because OpenSTA here cannot hold
# both modes (a second mode crashes on input delays with a reference pin).
# Only the failing endpoints get delay cells, each on its own D pin, so
# functional paths through the same drivers keep their timing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Routed quad and its extracted wires
# ----------------------------------------------------------------------------

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# The database before extraction, which holds the router's patches
set base $::env(KUDU_ECO_BASE)
read_db $base/6_1_fill.odb

# ASAP7 has one set of extraction rules, so every corner reads the same file.
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(KUDU_SHIFT_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

proc hold_slack {pin corner} {
  set ends [find_timing_paths -scenes $corner -path_delay min -to $pin]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set targets {}
foreach corner $corners {
  foreach end [find_timing_paths -scenes $corner -path_delay min \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend targets [get_full_name [$end pin]]
  }
}
# Sign-off's copy of the sequential Liberty moves the scan clock's mean
# arrival a little, which shifts every port-fed endpoint against this
# session (one passed here at +0.5 ps and failed sign-off by 0.5 ps). Port-fed
# endpoints within 5 ps are therefore treated as misses too.
foreach corner $corners {
  foreach end [find_timing_paths -scenes $corner -path_delay min \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
    if {[[get_property $end startpoint] is_top_level_port]} {
      lappend targets [get_full_name [$end pin]]
    }
  }
}
set targets [lsort -unique $targets]
puts "eco_hold: [llength $targets] endpoints miss hold in shift mode"

set before [dict create]
foreach name $targets {
  foreach corner $corners {
    dict set before $name $corner [hold_slack [get_pins $name] $corner]
  }
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Each endpoint is brought to 15 ps of hold slack at every corner. An
# endpoint fed from an input port gets 10 ps, because its delay comes out of
# the functional input budget. The gains are what each cell added on a first
# stage of a Gray synchronizer at slow, typical and fast, without wire. The
# fast corner binds.
set margins [dict create]
foreach name $targets {
  set ends [find_timing_paths -path_delay min -to [get_pins $name]]
  if {[[get_property [lindex $ends 0] startpoint] is_top_level_port]} {
    dict set margins $name 10.0
  } else {
    dict set margins $name 15.0
  }
}
set delay_cells {
  HB1xp67_ASAP7_75t_L {18 10  9}
  HB2xp67_ASAP7_75t_L {32 21 16}
  HB3xp67_ASAP7_75t_L {49 33 25}
  HB4xp67_ASAP7_75t_L {67 48 34}
}

# Functional setup room
#
# Port-fed endpoints keep less setup slack since the port share keeps the
# OCV of the unshared clock paths, and an HB3 took one 6.7 ps below zero at
# the slow corner. A cell's setup cost is taken as 1.2 times its slow gain
# (56.7 ps for that HB3), and each endpoint keeps 10 ps of its functional
# setup slack (eco_setup.tcl), about what sign-off reads worse than the flow.
# Where no cell both fits and gives the margin, the smallest one that fits
# and leaves 3 ps of hold is used.
set setup_room [dict create]
set file [open $::env(KUDU_ECO_SETUP)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name slack
  dict set setup_room $name [expr {$slack - 10.0}]
}
close $file
if {![dict size $setup_room]} {
  error "eco_hold: no setup slack in $::env(KUDU_ECO_SETUP)"
}

proc setup_cost {gains} {
  return [expr {1.2 * [lindex $gains 0]}]
}

# smallest cell within room that covers each need, or ""
proc fitting_cell {needs room} {
  global delay_cells
  foreach {cell gains} $delay_cells {
    if {[setup_cost $gains] > $room} {
      break
    }
    set enough 1
    foreach need $needs gain $gains {
      if {$need > $gain} {
        set enough 0
      }
    }
    if {$enough} {
      return $cell
    }
  }
  return ""
}

set block [ord::get_db_block]
set cells_of [dict create]
set squeezed {}
for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  foreach name $targets {
    set pin [get_pins $name]
    set needs {}
    set bare {}
    foreach corner $corners {
      set slack [hold_slack $pin $corner]
      lappend needs [expr {[dict get $margins $name] - $slack}]
      lappend bare [expr {3.0 - $slack}]
    }
    if {[tcl::mathfunc::max {*}$needs] <= 0} {
      continue
    }
    set room 1e6
    if {[dict exists $setup_room $name]} {
      set room [dict get $setup_room $name]
    }

    # smallest cell that covers every corner within the setup room, then
    # the same with 3 ps of margin, else the smallest that covers every
    # corner and the largest where none does
    set cell [fitting_cell $needs $room]
    if {$cell eq "" && [tcl::mathfunc::max {*}$bare] <= 0} {
      continue
    }
    if {$cell eq ""} {
      set cell [fitting_cell $bare $room]
      if {$cell ne ""} {
        lappend squeezed $name
      }
    }
    if {$cell eq ""} {
      set cell [fitting_cell $needs 1e6]
      if {$cell eq ""} {
        set cell [lindex $delay_cells end-1]
      }
      utl::warn FLW 135 "eco_hold: $cell on $name goes beyond its functional setup room"
    }
    if {[dict exists $setup_room $name]} {
      dict set setup_room $name [expr {$room - [setup_cost [dict get $delay_cells $cell]]}]
    }

    set flop [[sta::sta_to_db_pin $pin] getInst]
    lassign [$flop getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_delay -net_name eco_hold_net
    dict lappend cells_of $name $cell
    incr inserted
  }
  puts "eco_hold: round $round inserted $inserted delay cells"
  if {!$inserted} {
    break
  }
}
puts "eco_hold: [llength [lsort -unique $squeezed]] endpoints take a smaller cell for their setup room"

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so the detailed placer moves only the delay
# cells into the gaps that the fillers left.
set new_insts {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_delay* [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "eco_hold: [llength $new_insts] delay cells in all"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set reroute_list $::env(OBJECTS_DIR)/eco_hold_reroute.txt
if {[file exists $reroute_list]} {
  set file [open $reroute_list]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched $net
    }
  }
  close $file
}
# The wide clock nets are routed again whole. Left in place, the root net
# came out of the ECO's route in two parts (branch1 and branch2 cut off),
# which sign-off's LVS found as an open.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [llength $touched] nets rerouted"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch, and a second route in the same session does
# not converge. Such nets are therefore listed, the run stops, and the next
# run destroys their wires along with the touched ones.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "eco_hold: detailed route failed: $message"
  }
  set file [open $reroute_list a]
  foreach {line name} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    puts $file [$net getName]
  }
  close $file
  error "eco_hold: pins without access point, their nets are listed in $reroute_list for the next run"
}

if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Stage for the flow's final report
# ----------------------------------------------------------------------------

# The functional SDC of the routed quad goes on unchanged, because the ECO
# changes no constraint. The scan chains are the same as well. The database
# is written before extraction, which drops the router's patch wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $base/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_hold.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/eco_hold.rpt w]
puts $report [format "%-72s %-28s %8s %8s %8s %8s %8s %8s" endpoint cells \
  slow typical fast slow typical fast]
set short 0
foreach name $targets {
  set pin [get_pins $name]
  set row [format "%-72s %-28s" $name [join [string map {xp67_ASAP7_75t_L {}} [dict get $cells_of $name]] +]]
  foreach corner $corners {
    append row [format " %8.1f" [dict get $before $name $corner]]
  }
  foreach corner $corners {
    set slack [hold_slack $pin $corner]
    append row [format " %8.1f" $slack]
    if {$slack < 0} {
      incr short
    }
  }
  puts $report $row
}
foreach corner $corners {
  set ends [find_timing_paths -scenes $corner -path_delay min -group_path_count 1 -sort_by_slack]
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]
  puts $report [format "worst hold %-8s %8.1f ps  %s" $corner $worst [get_full_name [[lindex $ends 0] pin]]]
  set ends [find_timing_paths -scenes $corner -path_delay max -group_path_count 1 -sort_by_slack]
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]
  puts $report [format "worst setup %-8s %8.1f ps  %s" $corner $worst [get_full_name [[lindex $ends 0] pin]]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/eco_hold.rpt]

if {$short} {
  utl::warn FLW 130 "eco_hold: $short endpoint and corner pairs still miss hold"
}

