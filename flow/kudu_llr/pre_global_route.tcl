# ============================================================================
# pre_global_route.tcl   global routing capacity of the top
# ============================================================================

# The platform reserves a quarter of every layer. Over the inner retry banks
# only M5 to M7 are free, and the outer banks' data cross there, so the
# upper layers keep more of their tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10


# Only the nets of the trunk's routing rule take the clock layers, M6 and M7
# (the floorplan's clock layer range), where a 150 um stage costs about a
# third less wire delay than on M4 and M5. The router takes every net of the
# CLOCK type as a clock net, so the rest of the tree routes as signals.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk_nets
  } else {
    $net setSigType SIGNAL
  }
}
set_routing_layers -clock M6-M7

# The quads' top edge (46.17 um) falls on a boundary of the 0.57 um routing
# cells, so each north pin lay in a cell wholly inside the quad, which has no
# horizontal capacity (GRT overflow at every quad's pins that never
# cleared). Half a cell of offset puts the pins in cells that reach out of
# the quad.
grt::set_grid_origin 0 285

# The short nets from the quad buffers into the quad pins and the divider
# keep no spacing rule: at the quad edge it counted 200 tracks.
foreach name {core_clock_quad0_net core_clock_quad1_net core_clock_quad2_net core_clock_quad3_net core_clock_divider_net} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 137 "pre_global_route: $trunk_nets trunk nets on the clock layers"

# global_connect skips dont_touch cells, so their supply pins are joined
# here one by one, ahead of any parasitics estimate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $iterm connect [$block findNet $supply]
    }
  }
  $inst setDoNotTouch 1
}

