# ============================================================================
# clock_tree.tcl   root, taps, gates and leaves of a designed tree
# ============================================================================

# Sourced by the clock tree hooks of both levels. A clock gate drives its
# registers itself, sized up for them and cloned where they are many, so
# gated and free registers are both two cells below their tap.

global kudu_tree
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A leaf drives as many registers as a clock gate, so both take about the
# same time. The DC clock gate is the kit's fastest for 32 registers.
set kudu_tree(leaf_size) 32
set kudu_tree(leaf_span) 30.0
set kudu_tree(gate_size) 48
# A gate whose registers spread wider than this is cloned too (the quad's
# gates stay within it).
set kudu_tree(gate_span) 1e9
set kudu_tree(tap_size)  10
set kudu_tree(tap_span)  50.0
set kudu_tree(branch_size) 4
set kudu_tree(branch_span) 90.0
set kudu_tree(leaf_cell) BUFx12f_ASAP7_75t_L
set kudu_tree(tap_cell)  BUFx16f_ASAP7_75t_L
set kudu_tree(root_cell) BUFx24_ASAP7_75t_L
set kudu_tree(gate_cell) ICGx8DC_ASAP7_75t_L
set kudu_tree(cells)     0
# Rows beside a macro's side end in a rail fed from one side only, up to one
# M5 strap pitch (5.4 um) past the row halo of 1 um. A big clock buffer there
# read 14.2 mV of static drop against about 6 mV a few um further in, so
# root, branch and tap buffers keep this far from a macro's side
# (legalization moved them by up to 1.2 um). Leaves and clock gates stay
# among their registers: a leaf moved 7 um from its 28 registers beside a
# read buffer gave them 81.7 ps of clock slew.
set kudu_tree(edge_clear) 8.0

proc tree_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc tree_centre {object} {
  set box [$object getBBox]
  return [list [tree_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [tree_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# x (um) of a cell of this width at x, y, moved out of the rail ends
# beside each macro's sides. In a gap too narrow for both clearances the
# cell keeps its place.
proc tree_clear {x y width} {
  global kudu_tree
  set start $x
  set clear $kudu_tree(edge_clear)
  if {![info exists kudu_tree(macros)]} {
    set kudu_tree(macros) {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend kudu_tree(macros) [list [tree_um [$box xMin]] [tree_um [$box yMin]] \
                                        [tree_um [$box xMax]] [tree_um [$box yMax]]]
      }
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $kudu_tree(macros) {
      lassign $box left bottom right top
      if {$y < $bottom - 0.3 || $y > $top} {
        continue
      }
      if {$x + $width <= $left - $clear || $x >= $right + $clear} {
        continue
      }
      if {$x + $width / 2 < ($left + $right) / 2} {
        set x [expr {$left - $clear - $width}]
      } else {
        set x [expr {$right + $clear}]
      }
      set moved 1
    }
    if {!$moved} {
      return $x
    }
  }
  return $start
}

# buffer at x, y (um) driven by net from, with a new clock net on its output
proc tree_buffer {name master from x y} {
  global kudu_tree
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [[ord::get_db] findMaster $master]
  if {$master ne $kudu_tree(leaf_cell)} {
    set x [tree_clear $x $y [tree_um [$cell getWidth]]]
  }
  set x [expr {min(max($x * $dbu, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y * $dbu, [$core yMin]), [$core yMax] - 300)}]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr kudu_tree(cells)
  return $net
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point end-1]}]
    set y [expr {$y + [lindex $point end]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split {object x y} points along their longer side until each group holds
# at most size points within span um (width plus height).
proc tree_groups {points size span} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [tree_groups [lrange $sorted $half end] $size $span]]
}

# ----------------------------------------------------------------------------
# One clock: root, taps, then gates and leaves
# ----------------------------------------------------------------------------

# Below net from, sinks are {iterm x y} clock pins of registers and gates are
# clock gate instances. Returns the number of leaves.
proc hang_sinks {from prefix sinks gates} {
  global kudu_tree
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Each gate moves to the middle of its registers and drives them itself.
  # A gate with more registers than a gate drives well is cloned, and each
  # copy takes the registers of one group.
  set loads {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated_sinks [list $iterm {*}[tree_centre $iterm]]
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $kudu_tree(gate_cell)]
    $gated_net setSigType CLOCK
    set groups [list $gated_sinks]
    set xs [lsort -real [lmap sink $gated_sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $gated_sinks {lindex $sink 2}]]
    set spread [expr {[llength $xs] ? [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] : 0}]
    if {[llength $gated_sinks] > $kudu_tree(gate_size) || $spread > $kudu_tree(gate_span)} {
      set groups [tree_groups $gated_sinks $kudu_tree(leaf_size) $kudu_tree(leaf_span)]
    }
    set copy 0
    foreach group $groups {
      set instance $gate
      if {$copy > 0} {
        set instance [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
        foreach pin {ENA SE} {
          [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
        $copy_net setSigType CLOCK
        [$instance findITerm GCLK] connect $copy_net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $copy_net
        }
        incr kudu_tree(cells)
      }
      lassign [mean_point $group] x y
      $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $instance setPlacementStatus PLACED
      lappend loads [list [list gate [$instance findITerm CLK]] $x $y]
      incr copy
    }
  }

  # leaf groups of registers
  set leaves {}
  if {[llength $sinks]} {
    set leaves [tree_groups $sinks $kudu_tree(leaf_size) $kudu_tree(leaf_span)]
  }
  set index 0
  foreach group $leaves {
    lappend loads [list [list leaf $index] {*}[mean_point $group]]
    incr index
  }

  # Taps over the gates and leaves, and branches over the taps where one
  # net cannot reach all of them, each buffer in the middle of its loads. A
  # single net over the whole quad took 110 ps in its wire.
  set taps {}
  if {[llength $loads]} {
    set taps [tree_groups $loads $kudu_tree(tap_size) $kudu_tree(tap_span)]
  }
  set tap_points {}
  set index 0
  foreach tap_loads $taps {
    lappend tap_points [list $index {*}[mean_point $tap_loads]]
    incr index
  }
  set branches [list $tap_points]
  if {[llength $tap_points] > $kudu_tree(branch_size)} {
    set branches [tree_groups $tap_points $kudu_tree(branch_size) $kudu_tree(branch_span)]
  }

  set tap_count 0
  set branch_count 0
  set kudu_tree(children) {}
  foreach branch $branches {
    set branch_net $from
    if {[llength $branches] > 1} {
      lassign [mean_point $branch] x y
      set branch_net [tree_buffer ${prefix}_branch[incr branch_count] $kudu_tree(tap_cell) $from $x $y]
      lappend kudu_tree(children) $branch_net
    }
    foreach tap_point $branch {
      set tap_loads [lindex $taps [lindex $tap_point 0]]
      set tap $branch_net
      if {[llength $taps] > 1} {
        lassign $tap_point index x y
        set tap [tree_buffer ${prefix}_tap[incr tap_count] $kudu_tree(tap_cell) $branch_net $x $y]
        if {$branch_net eq $from} {
          lappend kudu_tree(children) $tap
        }
      }
      foreach load $tap_loads {
        lassign [lindex $load 0] kind item
        if {$kind eq "gate"} {
          $item disconnect
          $item connect $tap
          continue
        }
        set group [lindex $leaves $item]
        lassign [mean_point $group] x y
        set leaf [tree_buffer ${prefix}_leaf$item $kudu_tree(leaf_cell) $tap $x $y]
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $leaf
        }
      }
    }
  }

  return [list $branch_count $tap_count [llength $leaves]]
}


# The designed trees stand, and the tree builder would buffer each root
# again. This version of the builder has no way to skip a net, so the flow's
# call to it is answered here.
proc skip_tree_builder {} {
  if {[info commands kudu_tree_builder] eq ""} {
    rename ::clock_tree_synthesis ::kudu_tree_builder
    proc ::clock_tree_synthesis {args} {
      utl::info FLW 131 "clock_tree: the designed trees stand, the tree builder is not run"
    }
  }
}
