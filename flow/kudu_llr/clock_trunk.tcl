# ============================================================================
# clock_trunk.tcl   core clock trunk from the west pin to the quads
# ============================================================================

# The core clock enters at the west end and runs east on a buffered spine to
# the middle of the quad row, where it splits to the middle of each half.
# Each half net runs on to the two quads of its half, and at each quad it
# drives a buffer for the quad's core_clk pin and the root of a designed tree
# for the top registers, clock gates and SRAMs of that quarter
# (flow/common/clock_tree.tcl). The tree builder is not run.

global kudu_clock
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. common clock_tree.tcl]

# The trunk is routed on M6 and M7 (pre_global_route.tcl), and the clock
# wires are estimated there, in place of the platform's far higher default.
set_wire_rc -clock -layer M6

# Taps and branches are larger than in the quad, so that a quarter of the
# band has one level of branches. A read buffer slot gates 64 or 65
# registers over up to 60 um, which one gate drove with 223 ps of slew, so
# each such gate is cloned by groups of its registers.
set kudu_tree(gate_size)   40
# A gate's registers within 40 um (width plus height): the skid gate of a
# write channel drove its 40 registers over 77 um with 78.7 ps of slew at TT.
set kudu_tree(gate_span)   40.0
set kudu_tree(tap_size)    24
set kudu_tree(tap_span)    70.0
set kudu_tree(branch_size) 8
set kudu_tree(branch_span) 150.0

# The top's branches, taps and leaves are SLVT. With the LVT cells of the
# quad the register groups of the middle quarters came 36 ps after the
# quads' registers at SS.
set kudu_tree(tap_cell)  BUFx16f_ASAP7_75t_SL
set kudu_tree(leaf_cell) BUFx12f_ASAP7_75t_SL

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

# Trunk stages of SLVT BUFx16f no longer than 136 um, the length of least
# delay per um on M6 at SS (plan section 12). The LVT stages were 7 to 10 ps
# slower each.
set kudu_clock(cell)      BUFx16f_ASAP7_75t_SL
set kudu_clock(root_cell) BUFx24_ASAP7_75t_SL
set kudu_clock(repeat)    136.0
set kudu_clock(trunk)     {}

set clock_net [[$block findBTerm core_clk] getNet]

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set quad_pins     {}
set divider_pin   NULL
set mux_pins      {}
set register_pins {}
set gate_pins     {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "kudu_quad"} {
    lappend quad_pins $iterm
  } elseif {[string match u_clock_reset.divider* [$inst getName]]} {
    set divider_pin $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[string match u_clock_reset.u_reg_clock_mux* [$inst getName]]} {
    lappend mux_pins $iterm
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
set root_net [clock_buffer core_clock_root $kudu_clock(root_cell) $clock_net $root_x $root_y]
lappend kudu_clock(trunk) $root_net
set middle_net [clock_run core_clock_spine $root_net $root_x $middle_x $trunk_y]

set half_nets [list \
  [clock_run core_clock_west $middle_net $middle_x $west_x $trunk_y] \
  [clock_run core_clock_east $middle_net $middle_x $east_x $trunk_y]]

# ----------------------------------------------------------------------------
# Quad pins and register trees
# ----------------------------------------------------------------------------

# Each register, SRAM clock pin and gate joins the tree of its own quarter of
# the strip. The quarter tree's branches are what the balance step moves.
set bounds [list $west_x $middle_x $east_x]
proc clock_quarter {iterm bounds} {
  set x [lindex [clock_pin_centre $iterm] 0]
  set quarter 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr quarter
    }
  }
  return $quarter
}
set quarter_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
set quarter_gates [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $register_pins {
  dict lappend quarter_sinks [clock_quarter $iterm $bounds] [list $iterm {*}[clock_pin_centre $iterm]]
  $iterm disconnect
}
foreach iterm $gate_pins {
  dict lappend quarter_gates [clock_quarter $iterm $bounds] [$iterm getInst]
  $iterm disconnect
}

set kudu_clock(quads) {}
set kudu_clock(taps)  {}
# The quad's buffer and the quarter's root hang side by side on the half
# net. An end buffer shared by both cost the quad pins a cell delay and the
# load of the quarter tree.
foreach quad {0 1 2 3} iterm $quad_pins x $quad_x {
  set half [lindex $half_nets [expr {$quad / 2}]]
  $iterm disconnect
  set quad_net [clock_buffer core_clock_quad$quad $kudu_clock(cell) $half $x [expr {$quad_top + 1.2}]]
  $iterm connect $quad_net
  lappend kudu_clock(quads) core_clock_quad$quad
  lappend kudu_clock(trunk) $quad_net

  set quarter_net [clock_buffer core_clock_end$quad $kudu_clock(cell) $half $x $trunk_y]
  lappend kudu_clock(trunk) $quarter_net
  lassign [hang_sinks $quarter_net core_clock_q$quad [dict get $quarter_sinks $quad] \
    [dict get $quarter_gates $quad]] branches taps leaves
  lappend kudu_clock(taps) {*}$kudu_tree(children)
  utl::info FLW 135 "clock_trunk: quarter $quad, $branches branches, $taps taps and $leaves leaves"
}

# ----------------------------------------------------------------------------
# Register clock divider
# ----------------------------------------------------------------------------

# The divider takes its clock through a buffer of its own from the net into
# the last stage of the west half, so that its insertion is mostly trunk
# wire and buffers, as the quads' is. Fed from the first spine stage, the
# register clock needed 34 delay stages to come level at SS, and those
# shrink at FF as cells do: on the routed top its registers came up to
# 56 ps before every other register at FF. The buffer is the trunk cell: with a BUFx4 the latest reg_clk group
# set the balance target 19 ps later, and every other group took delay
# stages to follow it. The divider then runs ahead of the top reset that
# holds it, which arrives at the end of a fan-out tree over every top
# register: its gate takes the reset from the tree's root flop through a
# buffer (or an inverter, where the tree inverts) of its own.
set divider [$divider_pin getInst]
set divider_box [$divider getBBox]
$divider_pin disconnect
set west_last [[[lindex $half_nets 0] getFirstOutput] getInst]
set divider_net [clock_buffer core_clock_divider $kudu_clock(cell) [[$west_last findITerm A] getNet] \
  [clock_um [$divider_box xMin]] [clock_um [$divider_box yMin]]]
$divider_pin connect $divider_net
lappend kudu_clock(trunk) $divider_net

# In test mode the register clock mux passes core_clk, from the same branch.
foreach iterm $mux_pins {
  $iterm disconnect
  $iterm connect $divider_net
}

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
# Register clock tree
# ----------------------------------------------------------------------------

set mux [$block findInst u_clock_reset.u_reg_clock_mux.u_mux]
set register_clock [[$mux findITerm Y] getNet]
set register_sinks {}
foreach iterm [$register_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_sinks [list $iterm {*}[clock_pin_centre $iterm]]
    $iterm disconnect
  }
}
lassign [clock_pin_centre [$mux findITerm Y]] mux_x mux_y
set register_root [clock_buffer reg_clock_root $kudu_clock(cell) $register_clock $mux_x $mux_y]
lassign [hang_sinks $register_root reg_clock $register_sinks {}] branches taps leaves
utl::info FLW 136 "clock_trunk: reg_clk, $branches branches, $taps taps and $leaves leaves"

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Double spacing keeps the coupling of the leaf nets away from the trunk.
# Double width broke RECTONLY on M4 and M5 at every turn of the trunk (72 of
# the 76 violations left after five rounds of detailed routing).
#
# KUDU_TRUNK_WIDE gives the trunk the kit's first wide widths, 0.16 um on
# M6 and M7 and 0.12 um on M4 and M5, which hold its average current at FF
# within 1 MA/cm2. The quarter trees' branches and the register clock's root
# take the width on M5 to M7 only: a 0.12 um M4 drop to a tap under a VDD
# strap could not keep its 72 nm from the grid's via stack, and such a drop
# carries only the tap's charge.
set rule_nets   {^core_clock_(root|spine|west|east|end)}
set branch_nets {^core_clock_q[0-9]+_branch}
set wide [expr {[info exists ::env(KUDU_TRUNK_WIDE)] && $::env(KUDU_TRUNK_WIDE)}]
if {$wide} {
  create_ndr -name kudu_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M2:M7 *2}
  create_ndr -name kudu_branch -width {M5 0.12 M6:M7 0.16} -spacing {M2:M7 *2}
  assign_ndr -ndr kudu_branch -net [$register_root getName]
} else {
  create_ndr -name kudu_trunk -spacing {M2:M7 *2}
}
foreach net [concat $kudu_clock(trunk) $kudu_clock(taps)] {
  if {[regexp $rule_nets [$net getName]]} {
    assign_ndr -ndr kudu_trunk -net [$net getName]
  } elseif {$wide && [regexp $branch_nets [$net getName]]} {
    assign_ndr -ndr kudu_branch -net [$net getName]
  }
}

skip_tree_builder
utl::info FLW 120 "clock_trunk: [llength $kudu_clock(trunk)] trunk buffers, $kudu_tree(cells) tree cells"
