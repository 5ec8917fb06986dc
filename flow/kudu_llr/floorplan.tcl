# ============================================================================
# floorplan.tcl   top macros and pins along the strip
# ============================================================================

# The strip follows the data flow. Quads sit in a row on the south edge
# under their PHY quads. The band above them holds the frame, CRC and retry
# logic in the middle, flanked by the four retry banks, and each read buffer
# at the north edge under its controller channel (mc0 west, mc1 east). The
# core clock, AXI4-Lite, resets and test ports enter at the west end.

# The flow sources this file inside a procedure, and the procedures read these.
global block dbu die core

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# value rounded down to a multiple of step, in um
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macros_of {master_name} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# y (um) lowered until the macro's first signal pin lies on an M4 track.
# The SRAM pins sit on M4 at the track pitch, and pins off the tracks gave
# the detailed router no access (DRT-0419, then DRT-0255).
proc on_pin_track {inst y} {
  global block dbu
  set centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set low [expr {round($y * $dbu)}]
  set off [expr {($low + $centre - $first) % $pitch}]
  return [expr {double($low - $off) / $dbu}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core_x_low  [um [$core xMin]]
set core_x_high [um [$core xMax]]
set core_y_low  [um [$core yMin]]
set core_y_high [um [$core yMax]]
set middle [expr {($core_x_low + $core_x_high) / 2}]

# ----------------------------------------------------------------------------
# Quads
# ----------------------------------------------------------------------------

# Quads stand on a 0.432 um grid (sites and M5 tracks alike), so their pins
# fall on the top's tracks. They stand nine rows (2.43 um) above the core
# edge: with the 1 um row halo around macros, five rows stay under each quad
# for the buffers of its lane ports, right above the port pins. Without them
# the buffers went to the channels and the slivers at the strip ends, and
# every lane net crossed the quad twice on M6 and M7 (global routing
# overflow of some 30,000 over the quads).
set quad_channel 6.0
set quad_grid    0.432
set quad_lift    [expr {9 * 0.27}]

set quads {}
for {set index 0} {$index < 4} {incr index} {
  lappend quads [$block findInst u_quad_$index]
}
set quad_master [[lindex $quads 0] getMaster]
set quad_width  [um [$quad_master getWidth]]
set quad_height [um [$quad_master getHeight]]

set row_width [expr {4 * $quad_width + 3 * $quad_channel}]
set x [on_grid [expr {$middle - $row_width / 2}] $quad_grid]
foreach inst $quads {
  place_fixed $inst $x [expr {$core_y_low + $quad_lift}] R0
  set x [on_grid [expr {$x + $quad_width + $quad_channel + $quad_grid - 0.001}] $quad_grid]
}
set band_low [expr {$core_y_low + $quad_lift + $quad_height}]

# ----------------------------------------------------------------------------
# Retry banks
# ----------------------------------------------------------------------------

# The banks stand as two facing pairs: banks 0 and 1 west of the frame
# logic, banks 2 and 3 east of it. The fakeram pins are on one side edge, and
# the banks of a pair turn them to each other (0 and 2 mirrored, MY, pins
# east; 1 and 3 in R0, pins west) across a 40 um gap. Synthesis pairs the
# read mux by bank (0 with 1, 2 with 3), so the first mux gates of a bit sit
# in the gap between the two read pins, which lie at the same height, and
# one wire a bit crosses the inner bank to the frame logic; the write data
# come the other way and feed both banks from the gap. The 80 um gap at the
# middle of the strip has no pin edge on either side. With all four banks
# facing the middle, the outer bank's data had to come down into the inner
# bank's pin field, and the router took some of them round below the quads
# (about 450 um of wire for 80 um). The banks stand flush with the north
# edge, so that the traffic along the strip passes below them in one channel.
set bank_gap    40.0
set centre_gap  80.0
set banks [macros_of fakeram7_64x256]
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [on_grid [expr {$core_y_high - $bank_height}] 0.27]

set west_edge [expr {$middle - $centre_gap / 2}]
set east_edge [expr {$middle + $centre_gap / 2}]
set bank_x [list \
  [expr {$west_edge - 2 * $bank_width - $bank_gap}] \
  [expr {$west_edge - $bank_width}] \
  $east_edge \
  [expr {$east_edge + $bank_width + $bank_gap}]]

foreach inst $banks x $bank_x orient {MY R0 MY R0} {
  place_fixed $inst [on_grid $x 0.054] [on_pin_track $inst $bank_y] $orient
}

# ----------------------------------------------------------------------------
# Read buffers
# ----------------------------------------------------------------------------

# Each buffer stands flush with the north core edge, 40 um beyond the outer
# bank, facing the middle.
set buffer_reach 40.0
set buffers [macros_of fakeram_256x64]
set buffer_width  [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_y [on_grid [expr {$core_y_high - $buffer_height}] 0.27]

set buffer_x [list \
  [expr {[lindex $bank_x 0] - $buffer_reach - $buffer_width}] \
  [expr {[lindex $bank_x 3] + $bank_width + $buffer_reach}]]
foreach inst $buffers x $buffer_x orient {MY R0} {
  place_fixed $inst [on_grid $x 0.054] [on_pin_track $inst $buffer_y] $orient
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_like {pattern} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# spread pins evenly over a span of one edge, on the layer's tracks
proc spread {names low high edge} {
  global block die dbu
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set step  [expr {[lindex $tracks 1] - $first}]
  set depth 0.192
  set pitch [expr {($high - $low) / double([llength $names])}]
  set i 0
  foreach name $names {
    set along [expr {$low + ($i + 0.5) * $pitch}]
    set along [expr {($first + round(($along * $dbu - $first) / double($step)) * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[um [$die xMin]] + $depth / 2}] $along] }
      north { set location [list $along [expr {[um [$die yMax]] - $depth / 2}]] }
      south { set location [list $along [expr {[um [$die yMin]] + $depth / 2}]] }
    }
    set size [expr {$layer eq "M4" ? [list $depth 0.024] : [list 0.024 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# south: each lane pin straight below the quad pin that it feeds
foreach inst $quads {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^(rx_|tx_data_|tx_clk|tx_rst_n)} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach term [$net getBTerms] {
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$term getName] -layer M5 \
        -location [list $x [expr {[um [$die yMin]] + 0.096}]] -pin_size {0.024 0.192} \
        -force_to_die_boundary
    }
  }
}

# west: clock, resets, register port and test, clock in the middle
set west {}
foreach pattern {scan_out* scan_in* scan_en test_mode reg_rst_n reg_irq reg_phase
                 core_rst_n core_clk axi_aw* axi_w* axi_b* axi_ar* axi_r*} {
  lappend west {*}[ports_like $pattern]
}
spread $west [expr {$core_y_low + 1.0}] [expr {$core_y_high - 1.0}] west

# north: each controller channel centred over its read buffer
set channel_span 160.0
foreach channel {mc0 mc1} inst $buffers {
  set box [$inst getBBox]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  spread [ports_like ${channel}_*] [expr {$centre - $channel_span / 2}] \
    [expr {$centre + $channel_span / 2}] north
}

# every pin placed
set open_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend open_pins [$term getName]
  }
}
if {[llength $open_pins]} {
  error "floorplan: no place for [llength $open_pins] pins ([lrange $open_pins 0 9])"
}
