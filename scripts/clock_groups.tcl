# ============================================================================
# clock_groups.tcl   core clock group arrivals of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KUDU_GROUPS_STAGE).odb $::env(KUDU_GROUPS_STAGE).sdc

set ::clock_tree_built 1
read_sdc $::env(KUDU_SDC)
set_propagated_clock [all_clocks]
set block  [ord::get_db_block]
set source $::env(KUDU_GROUPS_SOURCE)
set corner $::env(CORNERS)
set out    $::env(KUDU_GROUPS_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Wire classes
# ----------------------------------------------------------------------------

# Ohm and fF per um of placement length of each class in the routed top of
# rebuild (8) with sign-off's extraction
set wire_class(trunk)  {15.2 0.140}
set wire_class(branch) {20.6 0.148}
set wire_class(tap)    {36.9 0.168}
set wire_class(leaf)   {75.2 0.171}
set wire_class(gate)   {50.0 0.201}
set wire_class(delay)  {61.6 0.147}

proc net_class {net} {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *_delay_* [$inst getName]]} {
      return delay
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gate
    }
  }
  foreach {class pattern} {
    trunk  {^core_clock_(root|spine_[0-9]+|west_[0-9]+|east_[0-9]+|end[0-9]+)_net$}
    branch {(_branch[0-9]+|^reg_clock_root)_net$}
    tap    {_tap[0-9]+_net$}
    leaf   {_leaf[0-9]+_net$}
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return feed
}

# latest rising arrival at a pin (ps), -1 where none arrives
proc arrival {pin_name} {
  if {[catch {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set value [expr {[$path arrival] * 1e12}]
  }]} {
    return -1.0
  }
  return $value
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

# Every net below the core clock port and the register clock mux, through
# buffers and clock gates, with the net that feeds its driver
set nets [list [[$block findBTerm core_clk] getNet] \
  [[[$block findInst u_clock_reset.u_reg_clock_mux.u_mux] findITerm Y] getNet]]
set parent [dict create]
set tree {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set next [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$next ne "NULL"} {
      lappend nets $next
      dict set parent [$next getName] [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $source {
  placement {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  }
  classes {
    # The estimator knows one clock wire, so each class is estimated again
    # net by net with its own figures.
    estimate_parasitics -placement
    foreach net $tree {
      lassign $wire_class([expr {[net_class $net] eq "feed" ? "trunk" : [net_class $net]}]) ohms farads
      set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance $farads
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
  global {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $source
  }
}
report_wns > /dev/null

# ----------------------------------------------------------------------------
# Groups and stages
# ----------------------------------------------------------------------------

# A group is the registers, latches and SRAMs that one cell clocks, as the
# balance step counts them, and a quad is its core_clk pin. A net's stage
# runs from its driver's input to its latest load.
set net_file   [open $out/nets_$corner.tsv w]
set group_file [open $out/groups_$corner.tsv w]
puts $net_file   "net\tclass\tparent\tdriver_input_ps\tlatest_load_ps\twire_ff"
puts $group_file "driver\tnet\tpins\tmean_ps\tearliest_ps\tlatest_ps"
foreach net $tree {
  set driver [$net getFirstOutput]
  set start 0.0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] ne "NULL"} {
      set start [arrival [$inst getName]/$input]
    }
  }
  set latest 0.0
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst  [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set pin   [$inst getName]/$mterm
    set value [arrival $pin]
    set latest [expr {max($latest, $value)}]
    if {[[$inst getMaster] getName] eq "kudu_quad" && $mterm eq "core_clk"} {
      puts $group_file [format "%s\t%s\t1\t%.2f\t%.2f\t%.2f" [$inst getName] [$net getName] $value $value $value]
    } elseif {$mterm in {CLK clk} && ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] \
              && ![string match u_clock_reset.divider* [$inst getName]]} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals]} {
    puts $group_file [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f" [[$driver getInst] getName] [$net getName] \
      [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }

  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set report [sta::redirect_string_end]
  set wire 0.0
  regexp {Wire capacitance:\s*([0-9.]+)} $report -> wire
  set up [expr {[dict exists $parent [$net getName]] ? [dict get $parent [$net getName]] : "-"}]
  puts $net_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.4f" [$net getName] [net_class $net] $up $start $latest $wire]
}
close $net_file
close $group_file
utl::info FLW 145 "clock_groups: $source on $::env(KUDU_GROUPS_STAGE) at $corner in $out"
