# ============================================================================
# clock_balance.tcl   branch delays across the levels after the trees
# ============================================================================

# Runs in the clock tree step after clock_trunk.tcl, with the names that it
# left in kudu_clock.

global kudu_clock kudu_leaf kudu_stage_type kudu_stage_nets stage_delay
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# latest rising arrival at a pin, in ps
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {[$path arrival] * 1e12}]
}

# leaf drivers below a net: each cell that clocks registers or SRAMs
# directly, with its branch and the mean arrival at those pins
proc clock_leaves {net branch} {
  global kudu_leaf
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set total 0.0
    set pins 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      if {[regexp {^(BUF|ICG)} $master]} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        set total [expr {$total + [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr pins
      }
    }
    if {$pins} {
      set driver [$current getFirstOutput]
      set kudu_leaf([[$driver getInst] getName]) [list $branch [expr {$total / $pins}]]
    }
  }
}

# delay stages in front of the clock input of a cell
proc clock_delay {inst_name count} {
  set block [ord::get_db_block]
  set inst  [$block findInst $inst_name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL"} {
    return
  }
  set box [$inst getBBox]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set from [$input getNet]
    set name ${inst_name}_delay_[$from getId]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $::kudu_stage_type
    lappend ::kudu_stage_nets $net
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $net
    $input disconnect
    $input connect $net
  }
}

# ----------------------------------------------------------------------------
# Branch arrivals
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set kudu_stage_type CLOCK
set kudu_stage_nets {}

# The quad's own tree, from its clock pin to its latest register, comes from
# the slow view of the quad. A view written before the quad's tree was built
# has no such figure, and KUDU_QUAD_TREE_PS then gives the one measured on
# the quad's own tree.
set handle [open $::env(KUDU_QUAD_SLOW_LIB) r]
set view [read $handle]
close $handle
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $view -> quad_tree]} {
  error "clock_balance: no max_clock_tree_path on core_clk in $::env(KUDU_QUAD_SLOW_LIB)"
}
if {[info exists ::env(KUDU_QUAD_TREE_PS)] && $::env(KUDU_QUAD_TREE_PS) ne ""} {
  set quad_tree $::env(KUDU_QUAD_TREE_PS)
}
utl::info FLW 129 "clock_balance: quad tree latency $quad_tree ps"

# Branches are the trunk's end drivers: taps, gate taps and quad pins. The
# register clock's leaves form a branch of their own. Each leaf driver is one
# group of registers.
proc clock_survey {quad_tree} {
  global kudu_leaf kudu_clock
  array unset kudu_leaf
  report_wns > /dev/null
  foreach net $kudu_clock(taps) {
    clock_leaves $net [[[$net getFirstOutput] getInst] getName]
  }
  set register_clock [[[[ord::get_db_block] findInst u_clock_reset.u_reg_clock_mux.u_mux] findITerm Y] getNet]
  clock_leaves $register_clock core_clock_divider
  foreach quad {0 1 2 3} {
    set kudu_leaf(core_clock_quad$quad) [list core_clock_quad$quad \
      [expr {[clock_arrival u_quad_$quad/core_clk] + $quad_tree}]]
  }
}

# earliest and latest register group, quads included
proc clock_spread {} {
  global kudu_leaf
  set early 1e9
  set late 0.0
  foreach {leaf entry} [array get kudu_leaf] {
    set early [expr {min($early, [lindex $entry 1])}]
    set late  [expr {max($late, [lindex $entry 1])}]
  }
  return [list $early $late]
}

# The latest register group, in the top or in a quad, sets the target, so
# the skew counts the quads' registers too. The register clock's groups are
# levelled to the same target, since core_clk and reg_clk paths are single
# core periods.
clock_survey $quad_tree
lassign [clock_spread] early target
foreach quad {0 1 2 3} {
  utl::info FLW 126 [format "clock_balance: quad %d registers at %.1f ps" $quad \
    [lindex $kudu_leaf(core_clock_quad$quad) 1]]
}
utl::info FLW 122 [format "clock_balance: %d register groups from %.1f to %.1f ps" \
  [array size kudu_leaf] $early $target]

# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

# Each branch moves as a whole until its latest group comes within 40 ps of
# the latest group of all. A stage adds more than its own cell delay on a
# long chain, so each branch is measured after its first stages and topped
# up. The 40 ps cover the wire that legalisation adds to a long chain, which
# no later pass could take back.
proc clock_branch_late {branch} {
  global kudu_leaf
  set late 0.0
  foreach {leaf entry} [array get kudu_leaf] {
    if {[lindex $entry 0] eq $branch} {
      set late [expr {max($late, [lindex $entry 1])}]
    }
  }
  return $late
}

set branches {}
foreach {leaf entry} [array get kudu_leaf] {
  lappend branches [lindex $entry 0]
}
set stage_delay 16.0
set measured {}
foreach branch [lsort -unique $branches] {
  set before [clock_branch_late $branch]
  set count [expr {int(($target - 40.0 - $before) / $stage_delay)}]
  if {$count < 1} {
    continue
  }
  clock_delay $branch $count
  estimate_parasitics -placement
  clock_survey $quad_tree
  set after [clock_branch_late $branch]
  set step [expr {($after - $before) / $count}]
  lappend measured $step
  set more [expr {int(($target - 40.0 - $after) / $step)}]
  if {$more > 0} {
    clock_delay $branch $more
  }
  utl::info FLW 123 [format "clock_balance: %-20s %3d stages of %.1f ps" $branch [expr {$count + max($more, 0)}] $step]
}
if {[llength $measured]} {
  set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
}

# The designed trees keep the groups of a branch within a few tens of ps, so
# only a group more than 50 ps before the target gets stages of its own. The
# stages are stacked at first and spread by legalisation, so the groups are
# measured on a legal placement. Stages in front of some loads of a tap
# lighten it, so its other loads come earlier (gate copies 80 ps before the
# target after two rounds), and rounds repeat until none is needed.
#
# A quad's registers spread over 54 ps behind its pin (the view's shortest
# and longest tree paths), so its pin is brought to within 10 ps of the
# target. Left 50 ps early like a top group, the quad's earliest registers
# would set the skew.
proc clock_level_round {target} {
  global kudu_leaf stage_delay
  set added 0
  foreach {leaf entry} [array get kudu_leaf] {
    set early [expr {$target - [lindex $entry 1]}]
    if {[string match core_clock_quad* $leaf]} {
      set count [expr {int(($early - 10.0) / $stage_delay + 0.5)}]
    } elseif {$early > 50.0} {
      set count [expr {int(($early - 25.0) / $stage_delay + 0.5)}]
    } else {
      continue
    }
    if {$count > 0} {
      clock_delay $leaf $count
      incr added $count
    }
  }
  return $added
}

proc clock_report {code source} {
  global kudu_leaf
  lassign [clock_spread] early late
  utl::info FLW $code [format "clock_balance: %d register groups from %.1f to %.1f ps on %s" \
    [array size kudu_leaf] $early $late $source]
  foreach quad {0 1 2 3} {
    utl::info FLW [expr {$code + 1}] [format "clock_balance: quad %d registers at %.1f ps on %s" $quad \
      [lindex $kudu_leaf(core_clock_quad$quad) 1] $source]
  }
}

set added 0
for {set round 1} {$round <= 5} {incr round} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  clock_survey $quad_tree
  set count [clock_level_round $target]
  incr added $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 124 "clock_balance: $added stages in front of leaf groups in [expr {min($round, 5)}] rounds"

global_connect
detailed_placement
estimate_parasitics -placement
clock_survey $quad_tree
clock_report 125 placement

# ----------------------------------------------------------------------------
# Second balance on global routes
# ----------------------------------------------------------------------------

# Only the trunk is routed on M6 and M7, and the rest of the tree as
# signals on M2 to M7, where the placement estimate misses single nets by
# up to 20 ps. The groups are therefore measured again on a trial global
# route with the route step's settings, without pin access to save its
# time, and early groups get stages there by the same rules. The trial
# routes are dropped, and the route step routes the tree again after the
# repairs of this step.
#
# The pass is off by default: on the placed top of rebuild (8) it took
# setup at global route from +37.9 to +3.3 ps through the port repair of
# mc1_wdata_ready (runs/top_clock_balance.rst), and no routed build has it.
if {$::env(KUDU_BALANCE_ROUTED)} {
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  source [file join [file dirname [info script]] pre_global_route.tcl]
  global_route -congestion_iterations 30 -allow_congestion
  set kudu_stage_type SIGNAL

  estimate_parasitics -global_routing
  clock_survey $quad_tree
  lassign [clock_spread] early target
  clock_report 140 "global routes"

  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set count [clock_level_round $target]
    incr added $count
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    clock_survey $quad_tree
    if {$count == 0} {
      break
    }
  }
  utl::info FLW 142 "clock_balance: $added stages in front of leaf groups on global routes in [expr {min($round, 3)}] rounds"
  clock_report 143 "global routes"

  # Views of the balanced tree for the own clock tree check (TOP_CORNER.spef)
  if {[info exists ::env(KUDU_BALANCE_VIEWS)] && $::env(KUDU_BALANCE_VIEWS) ne ""} {
    file mkdir $::env(KUDU_BALANCE_VIEWS)
    estimate_parasitics -global_routing -spef_file $::env(KUDU_BALANCE_VIEWS)/top.spef
    write_verilog $::env(KUDU_BALANCE_VIEWS)/top.v -remove_cells [find_physical_only_masters]
  }

  # The estimator takes every net of the CLOCK type as a clock wire, so the
  # types are given back for the repairs that follow. The port constraints
  # read next pick their reference register at the mean clock arrival of the
  # estimate in force, so the placement estimate is made again first.
  foreach net [concat $clock_nets $kudu_stage_nets] {
    $net setSigType CLOCK
  }
  grt::clear_route_guides
  estimate_parasitics -placement
}
