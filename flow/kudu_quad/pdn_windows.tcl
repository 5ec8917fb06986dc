# ============================================================================
# pdn_windows.tcl   M4 windows through the quad's strap columns
# ============================================================================

# A wire 0.12 um wide on M4 needs 72 nm to every other shape. The stacks
# from the rails to each M5 strap pair land on M4 every 0.27 um, 0.224 um
# apart, so such a wire could not cross a strap pair anywhere. Every other
# rail of each supply therefore drops its stack above M3 at every strap,
# which leaves a window of 0.76 um every 1.08 um, and takes its supply from
# the rail 0.54 um below through an M3 link in the strap's column.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round(0.54 * $dbu)}]
set m3    [[ord::get_db_tech] findLayer M3]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach name {VDD VSS} {
  set dropped 0
  foreach swire [[$block findNet $name] getSWires] {

    # Stack parts above M2, by column and rail
    set parts [dict create]
    set landings [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[regexp {^VIA(34|45)_} [$via getName]]} {
          dict lappend parts [box_centre $box] $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M3"} {
        dict set landings [box_centre $box] $box
      }
    }
    if {![dict size $parts]} {
      continue
    }

    set lowest [tcl::mathfunc::min {*}[lmap key [dict keys $parts] {lindex $key 1}]]
    dict for {key boxes} $parts {
      lassign $key x y
      set offset [expr {$y - $lowest}]
      if {$offset % $pitch} {
        error "pdn_windows: $name stack at ($x, $y) is off the rail pitch"
      }
      if {($offset / $pitch) % 2 == 0} {
        continue
      }
      set below [list $x [expr {$y - $pitch}]]
      if {![dict exists $landings $key] || ![dict exists $landings $below]} {
        error "pdn_windows: $name stack at ($x, $y) has no M3 landing below it"
      }
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      set upper [dict get $landings $key]
      set lower [dict get $landings $below]
      odb::dbSBox_create $swire $m3 [$lower xMin] [$lower yMin] [$upper xMax] [$upper yMax] STRIPE
      incr dropped
    }
  }
  utl::info FLW 140 "pdn_windows: $name, $dropped stacks end at M3 and are fed from the rail below"
}
