# ============================================================================
# eco_hold.tcl   hold ECO on the routed top, every mode and corner
# ============================================================================

# The slack of each endpoint and of each of its startpoints near a miss
# comes from eco_slack.tcl, one session for each mode and corner. This
# session loads the slow corner in the functional mode, where it reads the
# setup slack behind each startpoint.

unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/eco_liberty.tcl
read_eco_liberty slow

set base $::env(KUDU_ECO_BASE)
read_db $base/6_final.odb
read_spef $::env(KUDU_ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(KUDU_ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Slack lists of both modes
# ----------------------------------------------------------------------------

# hold:  endpoint -> corner -> worst slack over the modes (ps)
# pairs: endpoint -> startpoint -> corner -> worst slack over the modes
# setup: endpoint -> worst slack at the slow corner over the modes
set corners {slow typical fast}
set hold [dict create]
set pairs [dict create]
set setup [dict create]
set ports [dict create]

proc keep_worst {variable keys slack} {
  upvar 1 $variable table
  if {![dict exists $table {*}$keys] || $slack < [dict get $table {*}$keys]} {
    dict set table {*}$keys $slack
  }
}

foreach mode {func shift} {
  foreach corner $corners {
    set file [open $::env(KUDU_ECO_SLACK_DIR)/base_${mode}_$corner.tsv]
    while {[gets $file line] >= 0} {
      lassign [split $line \t] kind name slack from_port start
      switch $kind {
        hold {
          keep_worst hold [list $name $corner] $slack
        }
        hold_from {
          keep_worst pairs [list $name $start $corner] $slack
          if {$from_port} {
            dict set ports $start 1
          }
        }
        setup {
          if {$corner eq "slow"} {
            keep_worst setup [list $name] $slack
          }
        }
        default {
          error "eco_hold: unknown line in base_${mode}_$corner.tsv: $line"
        }
      }
    }
    close $file
  }
}

# Endpoints within 5 ps of a miss are taken too. Those fed from a port are
# timed against the scan clock's mean arrival, which moves by a few ps with
# the Liberty of the clock gates, and the new route moves every other path
# by a few ps as well.
set targets {}
dict for {name slacks} $hold {
  if {[dict size $slacks] != 3} {
    error "eco_hold: $name lacks a corner in the slack lists"
  }
  if {[tcl::mathfunc::min {*}[dict values $slacks]] < 5} {
    lappend targets $name
  }
}
puts "eco_hold: [llength $targets] endpoints within 5 ps of a hold miss in some mode and corner"

# ----------------------------------------------------------------------------
# Delay cells and margins
# ----------------------------------------------------------------------------

# Gains are hold at slow, typical and fast, costs setup at slow, each with
# the SDC's derates. The gains are the Liberty's at a flop's input and came
# within 2 ps of trial insertions. The costs are 15% above the Liberty's,
# as in the trials, where each cell drove another's input.
set gains_of [dict create \
  HB1xp67_ASAP7_75t_SL {17.9 13.4 10.5} \
  HB2xp67_ASAP7_75t_SL {27.2 20.0 15.9} \
  HB3xp67_ASAP7_75t_SL {37.9 27.5 21.8} \
  HB4xp67_ASAP7_75t_SL {49.8 36.0 28.6}]
set cost_of [dict create \
  HB1xp67_ASAP7_75t_SL 22.8 \
  HB2xp67_ASAP7_75t_SL 34.6 \
  HB3xp67_ASAP7_75t_SL 48.1 \
  HB4xp67_ASAP7_75t_SL 63.4]
set ratios {1.74 1.26 1.0}
set cost_ratio 2.2

# Cells that cover every corner's need within the setup allowance: the
# smallest that covers all, else the largest that fits, cell by cell.
proc chain_for {needs allowance} {
  global gains_of cost_of
  set chain {}
  while {[tcl::mathfunc::max {*}$needs] > 0} {
    set chosen ""
    dict for {cell gains} $gains_of {
      if {[dict get $cost_of $cell] > $allowance} {
        break
      }
      set chosen $cell
      set enough 1
      foreach need $needs gain $gains {
        if {$need > $gain} {
          set enough 0
        }
      }
      if {$enough} {
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lappend chain $chosen
    set needs [lmap need $needs gain [dict get $gains_of $chosen] {expr {$need - $gain}}]
    set allowance [expr {$allowance - [dict get $cost_of $chosen]}]
  }
  return $chain
}

proc chain_gains {chain} {
  global gains_of
  set total {0.0 0.0 0.0}
  foreach cell $chain {
    set total [lmap sum $total gain [dict get $gains_of $cell] {expr {$sum + $gain}}]
  }
  return $total
}

proc chain_cost {chain} {
  global cost_of
  set total 0.0
  foreach cell $chain {
    set total [expr {$total + [dict get $cost_of $cell]}]
  }
  return $total
}

# Each endpoint is brought to 10 ps of hold at every corner while keeping
# 10 ps of setup at the slow corner. A cell costs setup at slow about 2.2
# times what it gains for hold at fast, so where both margins cannot be had
# at the endpoint, it gets the largest equal margin on both sides, down to 0.
set margins [dict create]
foreach name $targets {
  if {![dict exists $setup $name]} {
    error "eco_hold: $name has no setup slack at the slow corner"
  }
  set slack [dict get $setup $name]
  for {set margin 10} {$margin > 0} {incr margin -1} {
    set needed 0.0
    foreach corner $corners ratio $ratios {
      set needed [expr {max($needed, ($margin - [dict get $hold $name $corner]) / $ratio)}]
    }
    if {$slack - $margin >= $cost_ratio * $needed} {
      break
    }
  }
  dict set margins $name $margin
}

# ----------------------------------------------------------------------------
# Startpoint chains
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Cells as they are before the ECO, so that new and resized cells alone are
# legalized.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Where a register launches the hold misses and its own paths have setup to
# spare, one chain after its output brings every endpoint it reaches to the
# full 10 ps. This matters for the register clock's configuration flops: the
# endpoints they reach in the core clock tree have their setup paths from
# elsewhere.
set starts [dict create]
foreach name $targets {
  if {![dict exists $pairs $name]} {
    continue
  }
  dict for {start slacks} [dict get $pairs $name] {
    if {[dict exists $ports $start]} {
      continue
    }
    foreach corner $corners {
      set slack [expr {[dict exists $slacks $corner] ? [dict get $slacks $corner] : 1e6}]
      if {$slack < 10} {
        dict lappend starts $start $name
        break
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]

# A startpoint chain drives every load of the startpoint's net. Placed by
# the driver, its last delay cell (a weak cell with slow edges by design)
# drove the whole net: in top_rebuild (7) an HB4 behind a lockup latch drove
# a 104 um scan net and broke the slew and capacitance limits at sign-off.
# The chain therefore goes to the middle of the loads where they lie within
# LOAD_SPREAD_UM of each other, so that the stronger driver keeps the long
# wire; only a net with spread loads keeps its chain by the driver.
set load_spread_um 20.0
proc chain_place {pin} {
  global dbu load_spread_um
  set driver [sta::sta_to_db_pin $pin]
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver} {
      lappend loads [[$iterm getInst] getBBox]
    }
  }
  lassign [[$driver getInst] getLocation] x y
  if {![llength $loads] || [llength [[$driver getNet] getBTerms]]} {
    return [list $x $y]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $loads {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $loads {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $loads {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $loads {$box yMax}]]
  if {($x1 - $x0) + ($y1 - $y0) > $load_spread_um * $dbu} {
    puts [format "eco_hold: %s has loads over %.1f um, its chain stays by the driver" \
      [get_full_name $pin] [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]]
    return [list $x $y]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set start_chains [dict create]
set start_gains [dict create]
dict for {start names} $starts {
  set needs {0.0 0.0 0.0}
  foreach name $names {
    set slacks [dict get $pairs $name $start]
    set needs [lmap need $needs corner $corners {
      expr {[dict exists $slacks $corner] ? max($need, 10.0 - [dict get $slacks $corner]) : $need}
    }]
  }
  set pin [get_pins $start]
  set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set allowance [expr {[[lindex $ends 0] slack] * 1e12 - 10.0}]
  set chain [chain_for $needs $allowance]
  if {![llength $chain] || [tcl::mathfunc::max {*}[lmap need $needs gain [chain_gains $chain] {expr {$need - $gain}}]] > 0} {
    continue
  }

  lassign [chain_place $pin] x y
  foreach cell $chain {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_delay -net_name eco_hold_net
  }
  dict set start_chains $start $chain
  dict set start_gains $start [chain_gains $chain]
  puts [format "eco_hold: %-56s %-20s setup %6.1f ps, %d endpoints" $start \
    [string map {xp67_ASAP7_75t_SL {}} [join $chain +]] [expr {$allowance + 10.0}] [llength $names]]
}
puts "eco_hold: [dict size $start_chains] startpoint chains"

# ----------------------------------------------------------------------------
# Endpoint chains
# ----------------------------------------------------------------------------

# What remains is needed on the endpoint's own pin: the worst of its
# startpoints after their chains, or its worst slack where no startpoint was
# listed.
set end_chains [dict create]
set expected [dict create]
foreach name $targets {
  set margin [dict get $margins $name]
  set needs {}
  foreach corner $corners index {0 1 2} {
    set listed {}
    if {[dict exists $pairs $name]} {
      dict for {start slacks} [dict get $pairs $name] {
        if {[dict exists $slacks $corner]} {
          set gain [expr {[dict exists $start_gains $start] ? [lindex [dict get $start_gains $start] $index] : 0.0}]
          lappend listed [expr {$margin - [dict get $slacks $corner] - $gain}]
        }
      }
    }
    if {[llength $listed]} {
      lappend needs [tcl::mathfunc::max {*}$listed]
    } else {
      lappend needs [expr {$margin - [dict get $hold $name $corner]}]
    }
  }
  # An output port takes its delay from the chain after its register only.
  set chain {}
  if {[string first / $name] >= 0} {
    set chain [chain_for $needs [expr {[dict get $setup $name] - $margin}]]
  }
  if {[llength $chain]} {
    set pin [get_pins $name]
    set owner [[sta::sta_to_db_pin $pin] getInst]
    lassign [$owner getLocation] x y
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_delay -net_name eco_hold_net
    }
    dict set end_chains $name $chain
  }
  set gains [chain_gains $chain]
  dict set expected $name hold [lmap need $needs gain $gains {expr {$gain - $need + $margin}}]
  dict set expected $name setup [expr {[dict get $setup $name] - [chain_cost $chain]}]
}
puts "eco_hold: [dict size $end_chains] endpoint chains"

# ----------------------------------------------------------------------------
# Expected slack
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/eco_hold.rpt w]
puts $report "Startpoint chains (setup is the worst behind the startpoint before the ECO)"
dict for {start chain} $start_chains {
  puts $report [format "  %-64s %-24s %3d endpoints" $start \
    [string map {xp67_ASAP7_75t_SL {}} [join $chain +]] [llength [dict get $starts $start]]]
}
puts $report ""
puts $report [format "%-64s %-24s %6s | %7s %7s %7s %7s | %7s %7s %7s %7s" endpoint cells margin \
  slow typical fast setup slow typical fast setup]
set short 0
foreach name $targets {
  set chain [expr {[dict exists $end_chains $name] ? [dict get $end_chains $name] : {}}]
  set row [format "%-64s %-24s %6d |" $name [string map {xp67_ASAP7_75t_SL {}} [join $chain +]] \
    [dict get $margins $name]]
  foreach corner $corners {
    append row [format " %7.1f" [dict get $hold $name $corner]]
  }
  append row [format " %7.1f |" [dict get $setup $name]]
  foreach value [dict get $expected $name hold] {
    append row [format " %7.1f" $value]
    if {$value < 0} {
      incr short
    }
  }
  append row [format " %7.1f" [dict get $expected $name setup]]
  puts $report $row
}
close $report
puts [exec cat $::env(REPORTS_DIR)/eco_hold.rpt]
if {$short} {
  utl::warn FLW 131 "eco_hold: $short endpoint and corner pairs are expected to miss hold"
}

# ----------------------------------------------------------------------------
# Slew repair on the extracted wires
# ----------------------------------------------------------------------------

# Nets that the detailed router took round detours broke the slew limit at
# sign-off (up to 397 ps against 320 behind the read buffers), though the
# last repair after global routing had passed them with 30% margin.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off holds the output ports to the library's 320 ps as well, but no
# session of the flow gives them a limit, so the port buffers of scan_out[0]
# to [3], 135 um from their ports, were never repaired (365 ps at SS after
# this ECO's route in trial top_fanout_limit).
set_max_transition 320 [all_outputs]
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so the detailed placer moves only the delay
# cells, repair buffers and resized cells into the gaps that the fillers left.
set new_insts {}
set locked {}
set delay_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
    if {[string match eco_hold_delay* $name]} {
      incr delay_cells
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_hold: $delay_cells delay cells, [expr {[llength $new_insts] - $delay_cells}] new or resized by slew repair"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Half perimeter of each delay cell's output net after legalization: a long
# one is where sign-off's slew and capacitance limits can break.
set longest 0.0
set long_nets 0
foreach inst $new_insts {
  if {![string match eco_hold_delay* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set length [expr {double(
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] +
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / $dbu}]
  set longest [expr {max($longest, $length)}]
  if {$length > 40.0} {
    incr long_nets
    puts [format "eco_hold: %s drives %s over %.1f um" [$inst getName] [$net getName] $length]
  }
}
puts [format "eco_hold: longest delay cell output net %.1f um, %d over 40 um" $longest $long_nets]

# ----------------------------------------------------------------------------
# Detailed routing from the guides
# ----------------------------------------------------------------------------

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every signal and clock wire is destroyed, and the whole top is routed again
# from the global routing guides. A route of the touched nets alone stopped
# three times with DRT-1231 (a pin without access point) in the first pass,
# each time on another untouched register of the write data buffers, even
# with the nets of every cell beside a delay cell routed again.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_hold: $destroyed wires destroyed"

# The router's later passes grow long: on the rebuilt top one M4 short
# stood from pass 17 to pass 43, while a stubborn pass went from 3 to 18
# minutes. The route stops after 32 passes, and the V1 repair stage takes
# what is left from the report.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 32 -verbose 1

if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and stage for the final report
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The constraints and scan chains are the routed top's. The database is
# written before any extraction, which drops the router's patch wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $base/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
