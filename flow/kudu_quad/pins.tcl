# ============================================================================
# pins.tcl   quad pins by lane and by quad-top interface
# ============================================================================

# The PHY quad lies south, so every lane pin is on the south edge in five
# slots, west to east lanes 0, 1, spare, 2, 3. The spare then sits at most two
# slots from any lane that it replaces. Everything that goes to the top is on
# the north edge, each logical lane's slices above the slot of its own lane
# and the controls above the spare.

# The flow sources this file inside a procedure, and spread reads these.
global block die dbu pin_layer pin_width pin_depth tracks track_first track_step

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pin_layer M5
set pin_width 0.024
set pin_depth 0.192

set grid   [$block findTrackGrid [$tech findLayer $pin_layer]]
set tracks [$grid getGridX]
set track_first [lindex $tracks 0]
set track_step  [expr {[lindex $tracks 1] - $track_first}]

# port names matching a pattern, bits in order
proc ports_like {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# spread pins evenly over a span of one edge, on tracks of the pin layer
proc spread {names x_low x_high edge} {
  global block die dbu pin_layer pin_width pin_depth tracks track_first track_step
  set count [llength $names]
  set pitch [expr {($x_high - $x_low) / double($count)}]
  if {$edge eq "south"} {
    set y [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
  }
  set i 0
  foreach name $names {
    set x [expr {$x_low + ($i + 0.5) * $pitch}]
    set track [expr {round(($x * $dbu - $track_first) / double($track_step))}]
    set x [expr {($track_first + $track * $track_step) / double($dbu)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr i
  }
}

set die_low  [expr {[$die xMin] / double($dbu) + 1.0}]
set die_high [expr {[$die xMax] / double($dbu) - 1.0}]
set slot [expr {($die_high - $die_low) / 5}]

# ----------------------------------------------------------------------------
# South edge: PHY lanes
# ----------------------------------------------------------------------------

set slot_lanes {0 1 4 2 3}

foreach lane $slot_lanes position {0 1 2 3 4} {
  set names [list rx_rst_n_$lane rx_clk_$lane]
  lappend names {*}[ports_like "rx_data_${lane}\\\[*"]
  if {$lane == 4} {
    lappend names tx_clk tx_rst_n
  }
  lappend names {*}[ports_like "tx_data_${lane}\\\[*"]
  set x_low [expr {$die_low + $position * $slot}]
  spread $names $x_low [expr {$x_low + $slot}] south
}

# ----------------------------------------------------------------------------
# North edge: quad-top interface
# ----------------------------------------------------------------------------

# logical lane j sits above the slot of physical lane j
foreach logical {0 1 2 3} position {0 1 3 4} {
  set names {}
  for {set bit [expr {16 * $logical}]} {$bit < 16 * ($logical + 1)} {incr bit} {
    lappend names "sb_slice\[$bit\]"
  }
  for {set bit [expr {16 * $logical}]} {$bit < 16 * ($logical + 1)} {incr bit} {
    lappend names "nb_slice\[$bit\]"
  }
  set x_low [expr {$die_low + $position * $slot}]
  spread $names $x_low [expr {$x_low + $slot}] north
}

# controls above the spare, receive side west of the clock, transmit east
set controls {}
foreach pattern {rx_lane_ready* rx_lane_marker* rx_lane_failed* rx_gather* rx_deskew_hold
                 rx_release sb_valid sb_align rx_spare_map* rx_notice* quad_id*
                 core_rst_n core_clk scan_en test_mode scan_in* scan_out*
                 cfg_lane_disable* stat_select* stat_data*
                 nb_valid nb_align nb_spare_map* nb_notice* tx_space} {
  lappend controls {*}[ports_like $pattern]
}
set x_low [expr {$die_low + 2 * $slot}]
spread $controls $x_low [expr {$x_low + $slot}] north

# ----------------------------------------------------------------------------
# Every pin placed
# ----------------------------------------------------------------------------

set open_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend open_pins [$term getName]
  }
}
if {[llength $open_pins]} {
  error "pins: no place for [join $open_pins { }]"
}
