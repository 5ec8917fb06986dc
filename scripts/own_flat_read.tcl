# ============================================================================
# own_flat_read.tcl   flat Kudu-LLR timing session for one corner
# ============================================================================

# Sourced by the own flat checks after they set check_name. Inputs come from
# the environment (see the own-checks section of the Makefile). A path that
# holds the word CORNER gets the corner's name in its place, and PVT its
# process corner (SS or FF).

set root   [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(KUDU_CORNER)
set out    [file join $root build own_checks]
if {[info exists ::env(KUDU_OWN_OUT)]} {
  set out $::env(KUDU_OWN_OUT)
}
file mkdir $out

proc verdict {pass summary} {
  global check_name corner
  puts "$check_name $corner: [expr {$pass ? "PASS" : "FAIL"}] $summary"
  exit [expr {$pass ? 0 : 1}]
}

# latest rising arrival at a clock pin, in seconds
proc clock_arrival {pin} {
  set latest ""
  foreach vertex [sta::Pin_vertices $pin] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

suppress_msg 1212

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner_pvt [dict create slow SS fast FF]
if {![dict exists $corner_pvt $corner]} {
  verdict 0 "unknown corner $corner"
}

set inputs [dict create]
foreach key {KUDU_TOP_NETLIST KUDU_QUAD_NETLIST KUDU_TOP_SPEF KUDU_QUAD_SPEF} {
  if {![info exists ::env($key)]} {
    verdict 0 "$key is not set"
  }
  set path [string map [list CORNER $corner PVT [dict get $corner_pvt $corner]] $::env($key)]
  if {![file readable $path]} {
    verdict 0 "missing input $path"
  }
  dict set inputs $key $path
}

# The kit files the flow reads, by group and release
set kit_dir "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
set pvt [dict get $corner_pvt $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $kit_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$release
    if {![file readable $library]} {
      verdict 0 "missing kit library $library"
    }
    lappend libraries $library
  }
}
set macro_libraries [glob -nocomplain [file join $root build flow lib *_$corner.lib]]
if {[llength $macro_libraries] != 2} {
  verdict 0 "expected 2 macro libraries at $corner, found [llength $macro_libraries]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The quad's netlist defines the kudu_quad module, so the top links all four
# copies as logic. Its Liberty view is not read.
if {[catch {
  foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
  }
  read_verilog [dict get $inputs KUDU_QUAD_NETLIST]
  read_verilog [dict get $inputs KUDU_TOP_NETLIST]
  link_design kudu_llr

  read_spef [dict get $inputs KUDU_TOP_SPEF]
  foreach quad {0 1 2 3} {
    read_spef -path u_quad_$quad [dict get $inputs KUDU_QUAD_SPEF]
  }

  # Port budgets count from the mean clock arrival only once the design has
  # its tree; without this flag every port is timed against the ideal edge.
  set ::clock_tree_built 1
  read_sdc [file join $root constraints kudu_llr_func.sdc]
  set_propagated_clock [all_clocks]
} message]} {
  verdict 0 "could not read the design: $message"
}

# ----------------------------------------------------------------------------
# Crossings inside the quads
# ----------------------------------------------------------------------------

# The top's constraints know no crossing, because the top has no logic in a
# lane clock. Flat, the quads' own crossings appear, and they get the bound
# of the quad's constraints: 700 ps without clock latency, and no hold check.
set lane_clocks [get_clocks {rx_clk_* tx_clk_*}]
if {[llength $lane_clocks] != 24} {
  verdict 0 "expected 24 lane and transmit clocks, found [llength $lane_clocks]"
}
foreach clock $lane_clocks {
  # Asynchronous crossing into the core clock, bounded.
  set_max_delay 700 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
  # Asynchronous crossing out of the core clock, bounded.
  set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
  # Asynchronous clocks have no hold relation.
  set_false_path -hold -from $clock -to [get_clocks core_clk]
  # Asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks core_clk] -to $clock
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics would be timed with pin loads alone. Drivers
# that load nothing (open scan ports before stitching, the tree builder's
# dummy loads) do not matter.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count]} {
  verdict 0 "parasitic annotation report not understood"
}
set unannotated {}
set section [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]
foreach name [split [string trim $section] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set nets [get_nets -quiet -of_objects $object]
  } else {
    set object [get_ports -quiet $name]
    set nets [get_nets -quiet $name]
  }
  set loads 0
  foreach net $nets {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$object eq "" || $loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  verdict 0 "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
}
puts "$check_name $corner: parasitics on every loaded driver ($unannotated_count drivers without load)"
