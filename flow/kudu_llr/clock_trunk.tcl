# ============================================================================
# clock_trunk.tcl   core clock trunk from the west pin to the quads
# ============================================================================

# The core clock enters at the west end and runs east on a buffered spine to
# the middle of the quad row. From there a binary tree reaches a point above
# each quad's core_clk pin, so every quad and every register group sits at the
# same trunk length. Each end point feeds the quad pin through its own buffer
# and the top registers of that quarter through a tap buffer. The tree builder
# then works only below the taps.

global kudu_clock
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Wire estimate of the clock nets on M5, the layer they are routed on, in
# place of the platform's far higher default.
set_wire_rc -clock -layer M5

proc clock_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# buffer of the trunk at x, y (um), driven by net from, driving a new net
proc clock_buffer {name master from x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [clock_dbu $x] [clock_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  # a net named as its driver stops Yosys reading the netlist
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# chain of buffers from (x_from, y) to (x_to, y), no stage longer than the
# repeater distance, the last one at x_to
proc clock_run {prefix from x_from x_to y} {
  global kudu_clock
  set stages [expr {max(1, int(ceil(abs($x_to - $x_from) / $kudu_clock(repeat))))}]
  set net $from
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x_from + ($x_to - $x_from) * $stage / double($stages)}]
    set net [clock_buffer ${prefix}_$stage $kudu_clock(cell) $net $x $y]
    lappend kudu_clock(trunk) $net
  }
  return $net
}

proc clock_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set kudu_clock(cell)   BUFx16f_ASAP7_75t_L
set kudu_clock(repeat) 170.0
set kudu_clock(trunk)  {}

set clock_net [[$block findBTerm core_clk] getNet]

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set quad_pins     {}
set sram_pins     {}
set divider_pin   NULL
set register_pins {}
set gate_pins     {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "kudu_quad"} {
    lappend quad_pins $iterm
  } elseif {[string match fakeram* $master]} {
    lappend sram_pins $iterm
  } elseif {[string match u_clock_reset.divider* [$inst getName]]} {
    set divider_pin $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
if {[llength $quad_pins] != 4 || $divider_pin eq "NULL"} {
  error "clock_trunk: expected 4 quad pins and the register clock divider on core_clk"
}
set quad_pins [lsort -command {apply {{a b} {
  expr {[lindex [clock_pin_centre $a] 0] < [lindex [clock_pin_centre $b] 0] ? -1 : 1}
}}} $quad_pins]

# SRAM clock pins wait outside the tree builder, which would give them a
# macro tree of their own, and join the register tree afterwards.
set kudu_clock(sram_pins) {}
foreach iterm $sram_pins {
  lappend kudu_clock(sram_pins) [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set quad_x {}
foreach iterm $quad_pins {
  lappend quad_x [lindex [clock_pin_centre $iterm] 0]
}
set quad_top [clock_um [[[[lindex $quad_pins 0] getInst] getBBox] yMax]]
set core     [$block getCoreArea]

# The trunk runs in the row channel between the quads and the retry banks,
# the taps in the middle of the band above each quad.
set trunk_y  [expr {$quad_top + 2.3}]
set tap_y    [expr {($quad_top + [clock_um [$core yMax]]) / 2}]
set middle_x [expr {([lindex $quad_x 1] + [lindex $quad_x 2]) / 2}]
set west_x   [expr {([lindex $quad_x 0] + [lindex $quad_x 1]) / 2}]
set east_x   [expr {([lindex $quad_x 2] + [lindex $quad_x 3]) / 2}]

set root_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[clock_um [$core xMin]] + 1.0}]
set root_y [clock_um [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]

# ----------------------------------------------------------------------------
# Spine and binary tree
# ----------------------------------------------------------------------------

$clock_net setSigType CLOCK
set root_net [clock_buffer core_clock_root $kudu_clock(cell) $clock_net $root_x $root_y]
lappend kudu_clock(trunk) $root_net
set middle_net [clock_run core_clock_spine $root_net $root_x $middle_x $trunk_y]

set half_nets [list \
  [clock_run core_clock_west $middle_net $middle_x $west_x $trunk_y] \
  [clock_run core_clock_east $middle_net $middle_x $east_x $trunk_y]]

set end_nets {}
foreach quad {0 1 2 3} {
  set half [lindex $half_nets [expr {$quad / 2}]]
  set half_x [expr {$quad < 2 ? $west_x : $east_x}]
  lappend end_nets [clock_run core_clock_end$quad $half $half_x [lindex $quad_x $quad] $trunk_y]
}

# ----------------------------------------------------------------------------
# Quad pins and register taps
# ----------------------------------------------------------------------------

# Clock gates hang on a tap of their own, one level above the registers,
# because the tree below each gate is as deep as the register tree.
set kudu_clock(quads) {}
set kudu_clock(taps)  {}
set gate_taps {}
foreach quad {0 1 2 3} iterm $quad_pins end $end_nets x $quad_x {
  $iterm disconnect
  set quad_net [clock_buffer core_clock_quad$quad BUFx16f_ASAP7_75t_L $end $x [expr {$quad_top + 1.2}]]
  $iterm connect $quad_net
  lappend kudu_clock(quads) core_clock_quad$quad
  lappend kudu_clock(trunk) $quad_net

  lappend kudu_clock(taps) [clock_buffer core_clock_tap$quad $kudu_clock(cell) $end $x $tap_y]
  lappend gate_taps [clock_buffer core_clock_gate$quad $kudu_clock(cell) $end [expr {$x + 2.0}] $tap_y]
}

# Each register and gate joins the tap of its own quarter of the strip.
set bounds [list $west_x $middle_x $east_x]
foreach pins [list $register_pins $gate_pins] taps [list $kudu_clock(taps) $gate_taps] {
  foreach iterm $pins {
    set x [lindex [clock_pin_centre $iterm] 0]
    set quarter 0
    foreach bound $bounds {
      if {$x > $bound} {
        incr quarter
      }
    }
    $iterm disconnect
    $iterm connect [lindex $taps $quarter]
  }
}
lappend kudu_clock(taps) {*}$gate_taps

# ----------------------------------------------------------------------------
# Register clock divider
# ----------------------------------------------------------------------------

# The divider is clocked from a branch of its own off the root, so that the
# register clock it makes can be brought level with the core registers
# afterwards. The divider then runs ahead of the top reset that holds it,
# which arrives at the end of a fan-out tree over every top register: its
# gate takes the reset from the tree's root flop through a buffer (or an
# inverter, where the tree inverts) of its own.
set divider [$divider_pin getInst]
set divider_box [$divider getBBox]
$divider_pin disconnect
set divider_net [clock_buffer core_clock_divider BUFx4_ASAP7_75t_L $root_net \
  [clock_um [$divider_box xMin]] [clock_um [$divider_box yMin]]]
$divider_pin connect $divider_net
lappend kudu_clock(trunk) $divider_net

set divider_gate [[[$divider findITerm D] getNet] getFirstDriverInst]
foreach iterm [$divider_gate getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getNet] getFirstDriverInst] eq $divider} {
    continue
  }
  set net [$iterm getNet]
  set inversions 0
  while {[regexp {^(BUF|INV)} [[[$net getFirstDriverInst] getMaster] getName] -> kind]} {
    if {$kind eq "INV"} {
      set inversions [expr {1 - $inversions}]
    }
    set net [[[$net getFirstDriverInst] findITerm A] getNet]
  }
  if {![string match SDF* [[[$net getFirstDriverInst] getMaster] getName]]} {
    utl::warn FLW 127 "clock_trunk: the divider's reset does not come from a register through buffers"
    continue
  }
  set gate_box [$divider_gate getBBox]
  set tap_cell [expr {$inversions ? "INVx4_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set reset_net [clock_buffer divider_reset $tap_cell $net \
    [clock_um [$gate_box xMin]] [clock_um [$gate_box yMin]]]
  $reset_net setSigType SIGNAL
  $iterm disconnect
  $iterm connect $reset_net
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# A clock gate is too weak for the wire to its registers, which the placer
# spreads over up to 100 um. Each gate therefore drives one buffer beside it.
# That buffer drives the registers itself when they are few and close, and
# otherwise one leaf buffer for every 24 registers or 40 um of spread along
# the strip, placed at their centre. The gated branch stays two levels deep,
# because the gate's clock arrives that much before its registers' clock and
# the enable paths into the gate lose the same time.
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[clock_pin_centre $iterm]]
    }
  }
  set sinks [lsort -real -index 1 $sinks]
  set span  [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
  lassign [clock_pin_centre [$inst findITerm GCLK]] gate_x gate_y
  set first [clock_buffer core_clock_gated[incr gated] BUFx16f_ASAP7_75t_L $gated_net $gate_x $gate_y]
  if {[llength $sinks] <= 16 && $span <= 20.0} {
    foreach member $sinks {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $first
    }
    continue
  }
  set groups [expr {max(int(ceil([llength $sinks] / 24.0)), int(ceil($span / 40.0)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    set leaf [clock_buffer core_clock_gated[incr gated] BUFx12f_ASAP7_75t_L $first \
      [expr {$x / $count}] [expr {$y / $count}]]
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $leaf
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Double spacing keeps the coupling of the leaf nets away from the trunk.
# Double width broke RECTONLY on M4 and M5 at every turn of the trunk (72 of
# the 76 violations left after five rounds of detailed routing).
create_ndr -name kudu_trunk -spacing {M2:M7 *2}
foreach net $kudu_clock(trunk) {
  assign_ndr -ndr kudu_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Tree builder below the taps
# ----------------------------------------------------------------------------

# The builder works on the register taps, the gate taps and the register
# clock, and on nothing else.
set leaf_nets {}
foreach net $kudu_clock(taps) {
  lappend leaf_nets [$net getName]
}
set register_clock [[[$block findInst u_clock_reset.u_reg_clock_mux.u_mux] findITerm Y] getNet]
lappend leaf_nets [$register_clock getName]

# The builder splits the list at blanks and takes each name as it stands.
# Its clock net repair is left out, because it cuts the trunk's long stages
# with buffers of its own.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $leaf_nets " "]]
utl::info FLW 120 "clock_trunk: [llength $kudu_clock(trunk)] trunk buffers, $gated gated leaf buffers, [llength $leaf_nets] nets for the tree builder"
