# ============================================================================
# own_area.tcl   SLVT share, quad utilization and channels
# ============================================================================

# Runs in openroad on one level's final database (KUDU_DB).

set check_name own_area

proc verdict {pass summary} {
  global check_name level
  puts "$check_name[expr {$level eq "" ? "" : " $level"}]: [expr {$pass ? "PASS" : "FAIL"}] $summary"
  exit [expr {$pass ? 0 : 1}]
}

set level ""
if {![info exists ::env(KUDU_DB)] || ![file readable $::env(KUDU_DB)]} {
  verdict 0 "missing database '[expr {[info exists ::env(KUDU_DB)] ? $::env(KUDU_DB) : ""}]'"
}
if {[catch {read_db $::env(KUDU_DB)} message]} {
  verdict 0 "could not read $::env(KUDU_DB): $message"
}

set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Cells without signal pins (taps, fillers, decaps) are not counted as
# cells. Fillers and decaps are left out of the utilization, taps are not.
set cells      0
set slvt       0
set cell_area  0.0
set quads      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "kudu_quad"} {
    lappend quads $inst
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict 0 "no standard cells in [$block getName]"
}

set failures {}
set results  {}

set slvt_share [expr {100.0 * $slvt / $cells}]
lappend results [format "SLVT %.2f%% of %d cells (at most 25%%)" $slvt_share $cells]
if {$slvt_share > 25.0} {
  lappend failures "SLVT share"
}

# ----------------------------------------------------------------------------
# Quad utilization
# ----------------------------------------------------------------------------

# The outline was sized for 58%. Growth from the tree, hold and repair
# buffers is allowed up to 5% of the target either way (55.1 to 60.9%).
if {$level eq "kudu_quad"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lappend results [format "utilization %.2f%% of %.1f um2 (58%% target, 55.1 to 60.9%%)" \
    $utilization $core_area]
  if {$utilization < 55.1 || $utilization > 60.9} {
    lappend failures "utilization"
  }
}

# ----------------------------------------------------------------------------
# Channels between quads
# ----------------------------------------------------------------------------

if {$level eq "kudu_llr"} {
  set boxes {}
  foreach inst $quads {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels {}
  set row_ok [expr {[llength $boxes] == 4}]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set previous [lindex $boxes [expr {$index - 1}]]
    set current  [lindex $boxes $index]
    set channel  [um [expr {[lindex $current 0] - [lindex $previous 1]}]]
    lappend channels [format %.2f $channel]
    if {$channel < 0.0 || $channel > 12.0 || [lindex $current 2] != [lindex $previous 2]} {
      set row_ok 0
    }
  }
  lappend results "[llength $boxes] quads in a row, channels $channels um (at most 12)"
  if {!$row_ok} {
    lappend failures "channels"
  }
}

verdict [expr {[llength $failures] == 0}] "[join $results {, }][expr {[llength $failures] ? ", over: [join $failures {, }]" : ""}]"
