# ============================================================================
# check_floorplan.tcl   placed design against floorplan and scan targets
# ============================================================================

# Runs in openroad under the flow's environment (make -f flow/flow.mk
# quad-check or top-check), so the settings are the ones the run used.
# KUDU_CHECK_DB names another database than the placed one.

set level   $::env(DESIGN_NAME)
set db_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(KUDU_CHECK_DB)]} {
  set db_file $::env(KUDU_CHECK_DB)
}
read_db $db_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
set checks   0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {ok label detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-28s %s" $label $detail]
  } else {
    puts [format "FAIL  %-28s %s" $label $detail]
    incr failures
  }
}

# edge of the die nearest to a pin
proc pin_edge {term} {
  global die
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge ""
  set best ""
  dict for {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set edge $name
      set best $distance
    }
  }
  return $edge
}

proc pin_x {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# signal ports whose names match any pattern
proc terms_like {patterns} {
  global block
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend found $term
        break
      }
    }
  }
  return $found
}

# every port of a group on one edge
proc check_side {label patterns edge} {
  set terms [terms_like $patterns]
  set wrong {}
  foreach term $terms {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [pin_edge $term] ne $edge} {
      lappend wrong [$term getName]
    }
  }
  set detail "[llength $terms] pins on the $edge edge"
  if {[llength $wrong]} {
    set detail "[llength $wrong] of [llength $terms] off the $edge edge ([lrange $wrong 0 4])"
  }
  judge [expr {[llength $terms] > 0 && [llength $wrong] == 0}] $label $detail
}

proc mean_x {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [pin_x $term]}]
  }
  return [expr {$sum / [llength $terms]}]
}

# centre of the cells on the signal nets of an instance
proc logic_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# side of a macro that holds its signal pins, after orientation
proc pin_face {inst} {
  set box  [$inst getBBox]
  set x_low  [$box xMax]
  set x_high [$box xMin]
  set y_low  [$box yMax]
  set y_high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$iterm getBBox]
    set x_low  [expr {min($x_low, [$shape xMin])}]
    set x_high [expr {max($x_high, [$shape xMax])}]
    set y_low  [expr {min($y_low, [$shape yMin])}]
    set y_high [expr {max($y_high, [$shape yMax])}]
  }
  set spread_x [expr {$x_high - $x_low}]
  set spread_y [expr {$y_high - $y_low}]
  if {$spread_x < $spread_y} {
    return [expr {abs($x_low - [$box xMin]) < abs([$box xMax] - $x_high) ? "west" : "east"}]
  }
  return [expr {abs($y_low - [$box yMin]) < abs([$box yMax] - $y_high) ? "south" : "north"}]
}

# ----------------------------------------------------------------------------
# Cells and scan
# ----------------------------------------------------------------------------

set cell_area 0.0
set cells 0
set slvt 0
set plain_flops {}
set scan_flops 0
set macros {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match DFFHQN* $name] || [string match DFFHQx* $name]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}

judge [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] "scan flops" \
  "$scan_flops SDFH, [llength $plain_flops] plain flops left [lrange $plain_flops 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced back from its scan_out bit to the scan_in bit of the
# same index, through port and hold buffers, lockup latches and the chains of
# hardened blocks.

# net at the root of the tree that clocks a net, through gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*       { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      default    { return [$net getName] }
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match {*sync*.stage\[0\]*} $name] || [string match {*sync_stage\[0\]*} $name]}]
}

set chained [dict create]
set chain_faults {}
set chain_lengths {}
foreach term [terms_like scan_out*] {
  if {![regexp {\[([0-9]+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  set length 0
  set previous_root ""
  set last_flop ""
  set feeds_latch 0
  set reached ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && $net ne [$term getNet]} {
      set reached [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set reached "an undriven net"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch -glob [$master getName] {
      SDFH* {
        if {$feeds_latch && [first_stage $inst]} {
          lappend chain_faults "chain $index has the synchronizer stage [$inst getName] ahead of a lockup latch"
        }
        set feeds_latch 0
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_root ne "" && $root ne $previous_root} {
          lappend chain_faults "chain $index joins $root to $previous_root without a lockup latch"
        }
        if {$last_flop eq ""} {
          set last_flop $inst
        }
        if {[dict exists $chained [$inst getName]]} {
          lappend chain_faults "[$inst getName] twice"
          break
        }
        dict set chained [$inst getName] $index
        set previous_root $root
        incr length
        set net [[$inst findITerm SI] getNet]
      }
      DLL* {
        set feeds_latch 1
        set previous_root ""
        set net [[$inst findITerm D] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        if {[$master isBlock]} {
          set previous_root ""
          set net [[$inst findITerm "scan_in\[[regsub {.*\[([0-9]+)\]$} [[$driver getMTerm] getName] {\1}]\]"] getNet]
        } else {
          set reached [$master getName]
          break
        }
      }
    }
  }
  if {$reached ne "scan_in\[$index\]"} {
    lappend chain_faults "chain $index ends at $reached"
  }
  if {$last_flop ne "" && [first_stage $last_flop]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last_flop getName]"
  }
  lappend chain_lengths $length
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained} {
  lappend chain_faults "$unchained scan flops on no chain"
}
judge [expr {[llength $chain_lengths] > 0 && [llength $chain_faults] == 0}] "scan chains" \
  "[llength $chain_lengths] chains of $chain_lengths flops [lrange $chain_faults 0 2]"

set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
judge [expr {$slvt_share <= 25.0}] "SLVT share" [format "%.1f%% of %d cells (limit 25%%)" $slvt_share $cells]

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

set targets [dict create \
  kudu_quad {min M2 max M5 supply M6} \
  kudu_llr  {min M2 max M7 supply M9}]
set target [dict get $targets $level]

judge [expr {$::env(MIN_ROUTING_LAYER) eq [dict get $target min]}] "lowest signal layer" \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), target [dict get $target min]"
judge [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target max]}] "highest signal layer" \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $target max]"

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [dict get $target max]] getRoutingLevel]
set top_supply [[$tech findLayer [dict get $target supply]] getRoutingLevel]

set high_pins {}
foreach term [terms_like *] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_pins [$term getName]
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] "signal pin layers" \
  "[llength $high_pins] pins above [dict get $target max] [lrange $high_pins 0 2]"

set supply_layers {}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest 0
dict for {name routing_level} $supply_layers {
  set highest [expr {max($highest, $routing_level)}]
}
judge [expr {$highest == $top_supply}] "supply grid top layer" \
  "grid on [lsort [dict keys $supply_layers]], target top [dict get $target supply]"
judge [expr {[dict keys $supply_pins] eq [list [dict get $target supply]]}] "supply pin layer" \
  "pins on [dict keys $supply_pins], target [dict get $target supply]"

# ----------------------------------------------------------------------------
# Rail feeds
# ----------------------------------------------------------------------------

# Every M2 rail needs a via up to the M5 straps at least every two strap
# pitches, and no rail end may lie more than one pitch beyond its last via.
# A rail that runs through a macro's grid halo without vias is fed only from
# afar, and the drop check finds its worst cells there.
set strap_pitch 5.4
set most_gap    [expr {2 * $strap_pitch}]
set most_end    $strap_pitch

set rails {}
set feeds [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          dict lappend feeds "$name $y" [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set worst_gap 0
set worst_end 0
set starved {}
foreach rail $rails {
  lassign $rail name x_low y_low x_high y_high
  set key "$name [expr {($y_low + $y_high) / 2}]"
  set via_x {}
  if {[dict exists $feeds $key]} {
    foreach x [dict get $feeds $key] {
      if {$x >= $x_low && $x <= $x_high} {
        lappend via_x $x
      }
    }
  }
  if {![llength $via_x]} {
    lappend starved [format "%s (%.2f, %.2f) no via" $name [um $x_low] [um $y_low]]
    continue
  }
  set via_x [lsort -integer $via_x]
  set end [um [expr {max([lindex $via_x 0] - $x_low, $x_high - [lindex $via_x end])}]]
  set gap 0
  foreach left [lrange $via_x 0 end-1] right [lrange $via_x 1 end] {
    if {[um [expr {$right - $left}]] > $gap} {
      set gap [um [expr {$right - $left}]]
      set gap_x [um $left]
    }
  }
  set worst_gap [expr {max($worst_gap, $gap)}]
  set worst_end [expr {max($worst_end, $end)}]
  if {$gap > $most_gap} {
    lappend starved [format "%s (%.2f, %.2f) %.1f um" $name $gap_x [um $y_low] $gap]
  } elseif {$end > $most_end} {
    lappend starved [format "%s (%.2f, %.2f) end %.1f um" $name [um $x_low] [um $y_low] $end]
  }
}
judge [expr {[llength $rails] > 0 && [llength $starved] == 0}] "rail feeds" \
  [format "%d rails, widest gap %.1f um (at most %.1f), end %.1f um (at most %.1f); %d starved %s" \
    [llength $rails] $worst_gap $most_gap $worst_end $most_end [llength $starved] \
    [lrange $starved 0 3]]

# ----------------------------------------------------------------------------
# Quad
# ----------------------------------------------------------------------------

if {$level eq "kudu_quad"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set die_box [$block getDieArea]
  set die_area [expr {[um [$die_box dx]] * [um [$die_box dy]]}]
  judge [expr {$die_area >= 7300.0 && $die_area <= 7550.0}] "quad outline" \
    [format "die %.2f x %.2f um, %.0f um2, target 7,300 to 7,550" \
      [um [$die_box dx]] [um [$die_box dy]] $die_area]
  # The outline holds the routed cells at 58%, and the clock trees, hold
  # repair and the ECO add 2 to 4 points after placement.
  judge [expr {$utilization >= 54.0 && $utilization <= 57.0}] "placed utilization" \
    [format "%.1f%% of %.0f um2 (54 to 57 placed, 58 routed)" $utilization $core_area]

  judge [expr {[llength $macros] == 0}] "no macros" "[llength $macros] macros"

  check_side "lane pins south" {rx_clk_* rx_rst_n_* rx_data_* tx_clk tx_rst_n tx_data_*} south
  check_side "interface pins north" {core_clk core_rst_n quad_id* rx_release rx_lane_*
    rx_gather* rx_deskew_hold sb_* rx_spare_map* rx_notice* nb_* tx_space
    cfg_lane_disable* stat_* scan_* test_mode} north

  # lanes west to east 0, 1, spare, 2, 3
  set lane_x {}
  foreach lane {0 1 4 2 3} {
    lappend lane_x [mean_x [terms_like [list rx_data_${lane}* tx_data_${lane}*]]]
  }
  judge [expr {$lane_x eq [lsort -real $lane_x]}] "lane order" \
    "lanes 0 1 4 2 3 at x [lmap x $lane_x {format %.1f [um $x]}] um"
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

if {$level eq "kudu_llr"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]

  check_side "lane pins south" {rx_clk_* rx_rst_n_* rx_data_* tx_clk_* tx_rst_n_* tx_data_*} south
  check_side "west pins" {core_clk core_rst_n reg_rst_n reg_irq reg_phase axi_* scan_* test_mode} west
  check_side "controller pins north" {mc0_* mc1_*} north
  set mc0_x [mean_x [terms_like mc0_*]]
  set mc1_x [mean_x [terms_like mc1_*]]
  judge [expr {$mc0_x < $middle && $mc1_x > $middle}] "controller halves" \
    [format "mc0 at %.1f, mc1 at %.1f, middle %.1f um" [um $mc0_x] [um $mc1_x] [um $middle]]

  # quads in a row on the south edge, in order, channels at most 12 um. A
  # quad may stand up to 2.5 um above the core edge, which leaves rows under
  # it for the buffers of its lane ports.
  set quads {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_quad_$index]
    if {$inst ne "NULL"} {
      lappend quads $inst
    }
  }
  judge [expr {[llength $quads] == 4}] "quads present" "[llength $quads] of 4"
  set row_ok 1
  set channels {}
  set previous ""
  foreach inst $quads {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [um [expr {[$box yMin] - [$core yMin]}]] > 2.5} {
      set row_ok 0
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels [format %.2f $channel]
      if {$channel < 0 || $channel > 12.0} {
        set row_ok 0
      }
    }
    set previous $inst
  }
  judge $row_ok "quad row" "R0 on the south core edge, channels $channels um"

  # macros face their logic, banks in the middle, buffers by their channel
  set band_floor [expr {[llength $quads] ? [[[lindex $quads 0] getBBox] yMax] : [$core yMin]}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre [logic_centre $inst]
    set face [pin_face $inst]
    # the cells that the macro talks to lie on its pin side
    set toward ""
    if {[llength $centre]} {
      lassign $centre logic_x logic_y
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$face eq "west"}  { set toward [expr {$logic_x < $centre_x}] }
      if {$face eq "east"}  { set toward [expr {$logic_x > $centre_x}] }
      if {$face eq "south"} { set toward [expr {$logic_y < $centre_y}] }
      if {$face eq "north"} { set toward [expr {$logic_y > $centre_y}] }
    }
    judge [expr {$toward eq "1"}] "pins face logic" \
      [format "%s %s, pins %s, its cells centred at x %.1f um" [$inst getName] [$inst getOrient] $face \
        [expr {[llength $centre] ? [um [lindex $centre 0]] : 0}]]
    judge [expr {[$box yMin] >= $band_floor}] "macro above quads" "[$inst getName]"

    # The outer bank of a pair needs a 40 um gap to the inner one for its
    # data pins, which puts its centre outside the middle third of the strip.
    if {$master eq "fakeram7_64x256"} {
      set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
      judge [expr {$centre_x > [$die xMin] + $quarter && $centre_x < [$die xMax] - $quarter}] \
        "retry bank in middle half" [format "%s at x %.1f um" [$inst getName] [um $centre_x]]
    }
    if {$master eq "fakeram_256x64"} {
      set channel [expr {[string match *0* [$inst getName]] ? "mc0" : "mc1"}]
      set pins_x [mean_x [terms_like ${channel}_*]]
      set reach [expr {abs($centre_x - $pins_x)}]
      judge [expr {$reach < ([$die xMax] - [$die xMin]) / 6}] "read buffer by $channel" \
        [format "%s %.1f um from its pins" [$inst getName] [um $reach]]
    }
  }

  # keep-outs: no standard cell inside a macro halo
  set halo [expr {round(1.0 * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low  [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || [string match TAPCELL* [[$cell getMaster] getName]]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high &&
          [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
        incr intruders
      }
    }
  }
  judge [expr {$intruders == 0}] "macro keep-outs" "$intruders cells within 1 um of a macro"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $level, [expr {$checks - $failures}] of $checks checks passed"
if {$failures} {
  exit 1
}
