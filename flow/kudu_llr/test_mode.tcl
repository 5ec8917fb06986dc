# ============================================================================
# test_mode.tcl   buffer tree of the test_mode input
# ============================================================================

# test_mode is held by case analysis in every mode, so buffer_ports skips
# its port and repair_design never repairs its constant net. Its tree is
# therefore built here, after global placement and ahead of repair, and
# detailed placement legalizes the buffers.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set buffer_cell BUFx12f_ASAP7_75t_R

set port_net [$block findNet test_mode]
if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} {
  error "test_mode: no net test_mode driven by its port"
}
foreach iterm [$port_net getITerms] {
  if {[string match test_mode_* [[$iterm getInst] getName]]} {
    error "test_mode: the net is buffered already ([[$iterm getInst] getName])"
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# One region for each quad, from west to east. A sink belongs to the quad
# whose middle is nearest.
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kudu_quad"} {
    set box [$inst getBBox]
    lappend quads [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
set quads [lsort -integer -index 0 $quads]
if {![llength $quads]} {
  error "test_mode: no kudu_quad instance"
}

set region_sinks [lrepeat [llength $quads] {}]
foreach pin [get_pins -of_objects [get_nets test_mode] -filter "direction==input"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set nearest 0
  for {set index 1} {$index < [llength $quads]} {incr index} {
    if {abs($x - [lindex $quads $index 0]) < abs($x - [lindex $quads $nearest 0])} {
      set nearest $index
    }
  }
  lset region_sinks $nearest [concat [lindex $region_sinks $nearest] $pin]
}

# ----------------------------------------------------------------------------
# Root at the port
# ----------------------------------------------------------------------------

# The port lies beside the quad row, where there are no rows, so the root
# goes just north of the quads.
set row_top 0
foreach quad $quads {
  set row_top [expr {max($row_top, [[[lindex $quad 1] getBBox] yMax])}]
}
set core      [$block getCoreArea]
set port_box  [[lindex [$port_net getBTerms] 0] getBBox]
set root_x    [expr {max([$port_box xMin], [$core xMin]) / double($dbu)}]
set root_y    [expr {max([$port_box yMin], $row_top) / double($dbu) + 1.0}]

set root [insert_buffer -net test_mode -buffer_cell $buffer_cell -location [list $root_x $root_y] \
  -buffer_name test_mode_root_ -net_name test_mode_trunk_]
set tree_cells [list $root]

# ----------------------------------------------------------------------------
# Quad buffers and repeaters
# ----------------------------------------------------------------------------

# Each quad gets a buffer over its test_mode pin, which drives that pin, the
# top's sinks nearest to the quad and the rest of the chain to the east. The
# buffers go in from the east end back to the root. A repeater midway between
# two quads keeps each stretch of wire near 80 um, since 160 um gives about
# 216 ps of slew at SS before routing, too close to the 320 ps limit.
set pin_x {}
foreach quad $quads {
  lassign [[[lindex $quad 1] findITerm test_mode] getAvgXY] found x y
  lappend pin_x [expr {$found ? $x : [lindex $quad 0]}]
}
set buffer_y [expr {$row_top / double($dbu) + 1.0}]

set next_input {}
for {set index [expr {[llength $quads] - 1}]} {$index >= 0} {incr index -1} {
  set loads [concat [lindex $region_sinks $index] $next_input]
  if {[llength $loads]} {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
      -location [list [expr {[lindex $pin_x $index] / double($dbu)}] $buffer_y] \
      -buffer_name test_mode_quad${index}_ -net_name test_mode_quad${index}_]
    set next_input [get_pins [get_full_name $buffer]/A]
    lappend tree_cells $buffer
  }

  if {$index > 0 && [llength $next_input]} {
    set middle [expr {([lindex $pin_x $index] + [lindex $pin_x $index-1]) / 2.0 / $dbu}]
    set buffer [insert_buffer -load_pins $next_input -buffer_cell $buffer_cell \
      -location [list $middle $buffer_y] \
      -buffer_name test_mode_repeater${index}_ -net_name test_mode_repeater${index}_]
    set next_input [get_pins [get_full_name $buffer]/A]
    lappend tree_cells $buffer
  }
}

# The quad's pin limit is 60 ps, and the shared net of each quad buffer
# gave 65.7 ps at u_quad_1. Each pin therefore gets a buffer of its own
# beside it.
set quad_index 0
foreach quad $quads x $pin_x {
  set buffer [insert_buffer -load_pins [get_pins [[lindex $quad 1] getName]/test_mode] \
    -buffer_cell BUFx4f_ASAP7_75t_R -location [list [expr {$x / double($dbu)}] $buffer_y] \
    -buffer_name test_mode_pin${quad_index}_ -net_name test_mode_pin${quad_index}_]
  lappend tree_cells $buffer
  incr quad_index
}

# ----------------------------------------------------------------------------
# Protection and report
# ----------------------------------------------------------------------------

# Later repair would leave the constant nets alone anyway, but the buffers
# must neither be resized down nor removed by power recovery. global_connect
# skips dont_touch cells, so the supplies are connected first.
global_connect
set tree_nets [get_nets test_mode]
foreach cell $tree_cells {
  set_dont_touch $cell
  set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
  set_dont_touch $net
  lappend tree_nets $net
}

estimate_parasitics -placement
set worst 0
foreach net $tree_nets {
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
utl::info FLW 150 "test_mode: [llength $tree_cells] buffers, worst slew [format %.1f $worst] ps (placement parasitics)"
