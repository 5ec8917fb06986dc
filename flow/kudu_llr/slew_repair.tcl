# ============================================================================
# slew_repair.tcl   slew misses of the swapped top, on its routed wires
# ============================================================================

# The hold ECO repairs slew on the base's wires and then routes every net
# again, and the router's new detours can break the limit on long nets that
# the repair had passed. This stage reads the swapped top with its own
# extraction (via resistance included, layer_rc.tcl), one mode and corner a
# session (CORNERS holds one name), as in eco_slack.tcl. KUDU_SLEW_PASS is
# one of:
#   check   lists every pin over the limit and fails on any
#   clock   (typical corner) lists a larger size for the driver of each
#           clock net with a register or SRAM clock pin within
#           KUDU_SLEW_CLOCK_MARGIN percent of sign-off's clock slew limit
#           (KUDU_SLEW_CLOCK_LIMIT ps at TT), in KUDU_SLEW_CLOCK_SIZES
#   repair  applies those sizes, then gives the driver of each net with a pin within KUDU_SLEW_MARGIN
#           percent of the limit the smallest larger size of its own family
#           that brings every load of the net within the margin, without
#           taking the input net's loads past it; only the resized cells move
#           in legalization, and only their nets are routed again, with
#           every other wire of the top in place.
set corner $::env(CORNERS)
set pass   $::env(KUDU_SLEW_PASS)
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_liberty.tcl
read_routed_top $corner $::env(KUDU_SLEW_DB) $::env(KUDU_SLEW_SPEF) $::env(KUDU_SLEW_SDC)

# Sign-off holds the output ports to the library's 320 ps, which no flow
# session gives them (eco_hold.tcl).
set limit 320.0
set_max_transition $limit [all_outputs]

# Pins over the limit now in force, from report_check_types. Every line of
# the report is either a known frame line or a pin; anything else, or a count
# that disagrees with the timer's own, stops the session.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin lim slew slack]} {
      error "slew_repair: unparsed report line: $line"
    }
    lappend pins [list $pin $lim $slew]
  }
  return $pins
}

# Worst slew over the load pins and output ports of a net, in ps
proc worst_load_slew {net} {
  set worst 0.0
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $port] == 1 && [get_property $port direction] eq "output"} {
    lappend pins $port
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# The timer's names of instances carry brackets bare, the database's escape
# them; a bare bracket in a timer query would act as a pattern.
proc cell_of {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$pass eq "check"} {
  set pins [slew_violators]
  foreach item $pins {
    lassign $item pin lim slew
    puts [format "slew_repair: over the limit at %s: %s %.1f ps (limit %.1f)" $corner $pin $slew $lim]
  }
  puts "slew_repair: [llength $pins] pins over the slew limit at $corner"
  # Sign-off's clock slew limit holds at register and SRAM clock pins, at
  # the clock pass's corner.
  set clock_pins 0
  if {$corner eq $::env(KUDU_SLEW_CLOCK_CORNER)} {
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "slew_repair: no slew at [get_full_name $pin]"
      }
      if {$slew > $::env(KUDU_SLEW_CLOCK_LIMIT)} {
        puts [format "slew_repair: clock pin over the limit at %s: %s %.1f ps (limit %.1f)" $corner \
          [get_full_name $pin] $slew $::env(KUDU_SLEW_CLOCK_LIMIT)]
        incr clock_pins
      }
    }
    puts "slew_repair: $clock_pins register clock pins over the clock slew limit at $corner"
  }
  if {[llength $pins] || $clock_pins} {
    error "slew_repair: [llength $pins] pins over the slew limit and $clock_pins register clock pins over the clock slew limit at $corner"
  }
  exit
}

# ----------------------------------------------------------------------------
# Sizes chosen on the routed wires
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dont_use [split $::env(DONT_USE_CELLS)]

# Larger members of a cell's family: same name up to the drive strength, same
# threshold flavour, not on the flow's dont-use list, by width.
proc larger_sizes {master_name} {
  global db dont_use
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master_name -> family flavour]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} $family]} {
    return {}
  }
  set width [[$db findMaster $master_name] getWidth]
  set sizes {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${family}x\[0-9\]+f?${flavour}\$" $name] || [$master getWidth] <= $width} {
        continue
      }
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && [llength [get_lib_cells -quiet */$name]]} {
        lappend sizes [list [$master getWidth] $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}]
}

# The smallest larger size of a driver that brings every load of its output
# net to the target without taking its input nets' loads past the target or
# their present worst; the best larger size where none does; "" where no
# larger size helps. The cell is left at the size returned.
proc choose_size {inst target} {
  set cell    [cell_of $inst]
  set old     [get_property $cell ref_name]
  set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set in_nets [lsort -unique [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    get_full_name [get_nets -of_objects $pin]}]]
  set before [worst_load_slew $out_net]
  set in_before {}
  foreach net $in_nets {
    dict set in_before $net [expr {max($target, [worst_load_slew [get_nets $net]])}]
  }
  set best_slew $before
  set best ""
  foreach size [larger_sizes $old] {
    replace_cell $cell [lindex [get_lib_cells */$size] 0]
    set slew [worst_load_slew $out_net]
    set inputs_kept 1
    foreach net $in_nets {
      if {[worst_load_slew [get_nets $net]] > [dict get $in_before $net]} {
        set inputs_kept 0
      }
    }
    if {$inputs_kept && $slew <= $target} {
      set msg [format "slew_repair: %s %s -> %s, worst load %.1f -> %.1f ps" $inst $old $size $before $slew]
      puts $msg
      return [list $size 1]
    }
    if {$inputs_kept && $slew < $best_slew} {
      set best_slew $slew
      set best $size
    }
  }
  if {$best eq ""} {
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    puts [format "slew_repair: %s %s left at %.1f ps, no larger size helps" $inst $old $before]
    return [list "" 0]
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  puts [format "slew_repair: %s %s -> %s, worst load %.1f -> %.1f ps, above the target" $inst $old $best $before $best_slew]
  return [list $best 0]
}

# ----------------------------------------------------------------------------
# Clock pass
# ----------------------------------------------------------------------------

if {$pass eq "clock"} {
  set clock_target [expr {$::env(KUDU_SLEW_CLOCK_LIMIT) * (1.0 - $::env(KUDU_SLEW_CLOCK_MARGIN) / 100.0)}]
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_target} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "slew_repair: no single driver at [get_full_name $pin]"
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  puts "slew_repair: [llength $drivers] clock drivers with a register clock pin over [format %.1f $clock_target] ps at $corner"
  # Where no size meets the target, the wire of the net is the cause: the
  # net is split in two at the median of its loads along its longer side,
  # and the half away from the driver gets a driver of its own, of the same
  # size, fed from the same input net (done in the repair session).
  set file [open $::env(KUDU_SLEW_CLOCK_SIZES) w]
  foreach inst $drivers {
    set old [get_property [cell_of $inst] ref_name]
    lassign [choose_size $inst $clock_target] size met
    if {$met} {
      puts $file "$inst $size"
    } else {
      replace_cell [cell_of $inst] [lindex [get_lib_cells */$old] 0]
      puts "slew_repair: $inst split, no size of it meets [format %.1f $clock_target] ps"
      puts $file "$inst split"
    }
  }
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sizes from the clock pass first, so that the data nets are judged with them.
set resized {}
set olds [dict create]
set splits {}
if {[env_var_exists_and_non_empty KUDU_SLEW_CLOCK_SIZES] && [file exists $::env(KUDU_SLEW_CLOCK_SIZES)]} {
  set channel [open $::env(KUDU_SLEW_CLOCK_SIZES)]
  foreach line [lsearch -all -inline -not [split [read $channel] "\n"] ""] {
    lassign $line inst size
    if {$size eq "split"} {
      lappend splits [db_name $inst]
      puts "slew_repair: $inst to be split, from the clock pass"
      continue
    }
    set cell [cell_of $inst]
    dict set olds $inst [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */$size] 0]
    lappend resized $inst
    puts "slew_repair: $inst [dict get $olds $inst] -> $size from the clock pass"
  }
  close $channel
}

set margin $::env(KUDU_SLEW_MARGIN)
set target [expr {$limit * (1.0 - $margin / 100.0)}]
set_max_transition $target [current_design]

set drivers {}
foreach item [slew_violators] {
  # The report names cell pins and ports. In a cell pin's name the brackets
  # belong to the instance name and are escaped, so that they do not act as
  # patterns; a port's are its bus index.
  set name [lindex $item 0]
  set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $object] == 1} {
    set net [get_nets -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    # a port's net bears its name
    set net [get_nets -quiet $name]
  } else {
    error "slew_repair: $name not found"
  }
  if {[llength $net] != 1} {
    error "slew_repair: no net at $name"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "slew_repair: [lindex $item 0] has no single cell driver, left"
    continue
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {[lsearch -exact $drivers $inst] < 0} {
    lappend drivers $inst
  }
}
puts "slew_repair: [llength $drivers] drivers with a load over [format %.1f $target] ps at $corner"

set unmet 0
foreach inst $drivers {
  if {[dict exists $olds $inst]} {
    continue
  }
  set old [get_property [cell_of $inst] ref_name]
  lassign [choose_size $inst $target] size met
  if {!$met} {
    incr unmet
  }
  if {$size ne ""} {
    lappend resized $inst
    dict set olds $inst $old
  }
}
puts "slew_repair: [llength $resized] cells resized, $unmet left above [format %.1f $target] ps"
if {![llength $resized] && ![llength $splits]} {
  error "slew_repair: nothing to repair at $corner"
}

# ----------------------------------------------------------------------------
# Legalization and route of the resized cells' nets
# ----------------------------------------------------------------------------

# The sizes were set through the timer above; the database is taken back to
# the input and resized again inside the incremental global route, so that
# its guides follow the changed pins.
set sizes [dict create]
foreach inst $resized {
  dict set sizes [db_name $inst] [get_property [cell_of $inst] ref_name]
  replace_cell [cell_of $inst] [lindex [get_lib_cells */[dict get $olds $inst]] 0]
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $sizes [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set nets {}
foreach name [dict keys $sizes] {
  set inst [$block findInst $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $sizes $name]] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
# Clock nets split by the clock pass: the new driver stands at the centre of
# its half of the loads, unlocked, so that legalization places it.
foreach name $splits {
  set inst     [$block findInst $name]
  set out_net  [[$inst findITerm Y] getNet]
  set in_net   [[$inst findITerm A] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half  [expr {[llength $loads] / 2}]
  set driver_at [lindex [$inst getLocation] [expr {$axis - 1}]]
  set low  [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  # the half whose mean lies further from the driver moves
  set mean_low  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap l $low {lindex $l $axis}]]] / [llength $low]}]
  set mean_high [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap l $high {lindex $l $axis}]]] / [llength $high]}]
  set moved [expr {abs($mean_low - $driver_at) > abs($mean_high - $driver_at) ? $low : $high}]
  set new_net  [odb::dbNet_create $block "[$out_net getName]_split"]
  $new_net setSigType [$out_net getSigType]
  if {[$out_net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$out_net getNonDefaultRule]
  }
  set new_inst [odb::dbInst_create $block [$inst getMaster] "${name}_split"]
  [$new_inst findITerm A] connect $in_net
  [$new_inst findITerm Y] connect $new_net
  set sx 0
  set sy 0
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
  }
  $new_inst setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $new_inst setPlacementStatus PLACED
  foreach net [list $in_net $out_net $new_net] {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  puts [format "slew_repair: %s split, %d of %d loads on %s driven by %s" $name [llength $moved] \
    [llength $loads] [$new_net getName] [$new_inst getName]]
}

# A pin that the router found without access point in an earlier attempt
# (DRT-1231, on nets that were not touched) has its net routed again too.
if {[env_var_exists_and_non_empty KUDU_SLEW_PINS] && [file exists $::env(KUDU_SLEW_PINS)]} {
  set channel [open $::env(KUDU_SLEW_PINS)]
  foreach pin [lsearch -all -inline -not [split [read $channel] "\n"] ""] {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "slew_repair: no instance for $pin, left"
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $channel
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

foreach net $nets {
  puts "slew_repair: [$net getName] routed again"
}
# A trial can stop here, before any wire changes.
if {[env_var_exists_and_non_empty KUDU_SLEW_STOP]} {
  puts "slew_repair: stopped before the route (KUDU_SLEW_STOP)"
  exit
}
# After routes of those nets alone have stopped on pins without access point
# (DRT-1231) on nets that were not touched, KUDU_SLEW_ROUTE = all routes every
# signal and clock net again from the guides, as the hold ECO does.
set route_all [expr {[env_var_exists_and_non_empty KUDU_SLEW_ROUTE] && $::env(KUDU_SLEW_ROUTE) eq "all"}]
if {$route_all} {
  set nets [lsearch -all -inline -not [lmap net [$block getNets] {
    expr {[$net isSpecial] ? "" : $net}}] ""]
  puts "slew_repair: every net routed again, [llength $nets] nets"
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/slew_route_drc.rpt -droute_end_iter 32 -verbose 1
if {![design_is_routed]} {
  error "slew_repair: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
