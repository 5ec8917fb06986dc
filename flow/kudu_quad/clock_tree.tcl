# ============================================================================
# clock_tree.tcl   designed clock trees of the quad
# ============================================================================

# Every clock of the quad gets a fixed structure instead of the tree
# builder's: a root buffer at the clock pin, branches and taps by location,
# and below each tap the clock gates and one leaf buffer for each group of
# registers. The builder made H-trees of four to six levels and then added
# delay buffers to level them, 237 ps behind core_clk at SS.

source [file join [file dirname [info script]] .. common clock_tree.tcl]
set_wire_rc -clock -layer M5

proc build_tree {port} {
  global kudu_tree
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $port] getNet]
  $clock_net setSigType CLOCK

  set gates {}
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "clock_tree: $port reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock pin"
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks [list $iterm {*}[tree_centre $iterm]]
    }
  }

  lassign [tree_centre [lindex [[$block findBTerm $port] getBPins] 0]] pin_x pin_y
  set root [tree_buffer ${port}_tree_root $kudu_tree(root_cell) $clock_net $pin_x $pin_y]
  lassign [hang_sinks $root ${port}_tree $sinks $gates] branches taps leaves
  utl::info FLW 130 "clock_tree: $port, $branches branches, $taps taps, [llength $gates] gates and $leaves leaves"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

foreach port {core_clk tx_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4} {
  build_tree $port
}

# ----------------------------------------------------------------------------
# Buffers clear of the strap columns
# ----------------------------------------------------------------------------

# A wide wire finds no room on M4 or M5 beside an M5 strap pair, and a
# branch buffer placed under one took its drop on 7.3 um of minimum M3. The
# root, branch and tap buffers of core_clk therefore keep 0.5 um from every
# strap column.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set clear  [expr {round(0.5 * $dbu)}]
set strips {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strips [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set columns {}
foreach strip [lsort -integer -index 0 $strips] {
  lassign $strip left right
  if {[llength $columns] && $left - [lindex $columns end 1] < $dbu} {
    lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
  } else {
    lappend columns [list $left $right]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^core_clk_tree_(root|branch[0-9]+|tap[0-9]+)$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach column $columns {
    lassign $column left right
    if {$x + $width > $left - $clear && $x < $right + $clear} {
      set west [expr {$left - $clear - $width}]
      set east [expr {$right + $clear}]
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  if {$x != [lindex [$inst getLocation] 0]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 133 "clock_tree: $moved core_clk buffers moved clear of the strap columns"

# ----------------------------------------------------------------------------
# Routing rules
# ----------------------------------------------------------------------------

# The core_clk root and branch nets carry 6 to 31 uA at FF, more than
# minimum wires hold within 1 MA/cm2, so they are drawn 0.12 um wide on M4
# and M5, the kit's first wide width there. Their short runs on M2 and M3
# at the pins are widened too, 0.09 um on the branches and 0.162 um on the
# root, which carries twice the current.
create_ndr -name kudu_quad_root -width {M2:M3 0.162 M4:M5 0.12}
create_ndr -name kudu_quad_branch -width {M2:M3 0.09 M4:M5 0.12}
foreach net [$block getNets] {
  switch -regexp -- [$net getName] {
    {^core_clk_tree_root_net$}          { assign_ndr -ndr kudu_quad_root -net [$net getName] }
    {^core_clk_tree_branch[0-9]+_net$}  { assign_ndr -ndr kudu_quad_branch -net [$net getName] }
  }
}

# Every clock pin now drives a root that this script placed, and the tree
# builder would buffer each of them again. This version of the builder has
# no way to skip a net, so the flow's call to it is answered here.
if {[info commands kudu_tree_builder] eq ""} {
  rename clock_tree_synthesis kudu_tree_builder
  proc clock_tree_synthesis {args} {
    utl::info FLW 131 "clock_tree: the designed trees stand, the tree builder is not run"
  }
}
utl::info FLW 132 "clock_tree: $kudu_tree(cells) clock buffers placed"
