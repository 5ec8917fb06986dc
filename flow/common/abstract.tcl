# ============================================================================
# abstract.tcl   LEF and one corner's Liberty of a block
# ============================================================================

# One session for each corner (CORNERS holds one name): with several corners
# loaded, the fast view would get the slow clock-to-output.
set view_corner $::env(CORNERS)
set view_stage  $::env(KUDU_VIEW_STAGE)
set output_dir  $::env(KUDU_ABSTRACT_DIR)
file mkdir $output_dir

# The views take the sign-off SDC of the functional mode without the port
# driver, which write_timing_model would count into every arc.
set ::env(KUDU_ABSTRACT) 1
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$view_stage.odb

if {$view_stage eq "6_final"} {
  # routed block: built tree, extracted wires
  set ::clock_tree_built 1
  read_sdc $::env(KUDU_ABSTRACT_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  # Placement has ideal clocks; the source latency stays out of the model.
  read_sdc $::env(KUDU_ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set liberty_file $output_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $liberty_file

# ----------------------------------------------------------------------------
# Pin limits
# ----------------------------------------------------------------------------

# write_timing_model gives the ports no limits, so the top's repair would hang
# any wire on them. Its arcs assume an ideal slew at every input, and a slew
# at a core input costs setup inside the quad that the view does not show,
# about 0.32 ps for each ps at SS on the ECO quad. 60 ps keeps that cost near
# 19 ps. The PHY lane ports and the clocks keep no limit, since the top runs
# the lane nets straight from its port buffers and checks clock pins itself.
set input_slew 60
set free_ports [lmap port [get_ports {rx_data_* rx_rst_n_* tx_data_* tx_rst_n}] {get_full_name $port}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend free_ports [get_full_name $source]
  }
}

set limits {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $free_ports} {
    dict set limits $name [list max_transition $input_slew]
  }
}

# Each core output gets the limits of the cell that drives it inside, less
# the load that the quad already puts on that cell.
set_load 0 [all_outputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $free_ports} {
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -verbose -net [get_nets $name]
  set check [sta::redirect_string_end]
  if {![regexp {max slew\s+([0-9.]+)} $check -> slew_limit]
      || ![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $check -> load_limit load]} {
    error "abstract: no slew or capacitance limit for the driver of $name"
  }
  dict set limits $name [list max_transition $slew_limit \
                             max_capacitance [format %.2f [expr {$load_limit - $load}]]]
}

# The limits go in after each port's direction line.
set input [open $liberty_file]
set lines [split [read $input] \n]
close $input
set written {}
set pin ""
set labelled 0
foreach line $lines {
  if {!$labelled && [regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"write_timing_model, pin limits from flow/common/abstract.tcl\";"
    set labelled 1
  }
  lappend written $line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^(\s*)direction\s*:} $line -> indent] && [dict exists $limits $pin]} {
    foreach {attribute value} [dict get $limits $pin] {
      lappend written "$indent$attribute : $value;"
    }
    dict unset limits $pin
  }
}
if {[dict size $limits]} {
  error "abstract: no pin group for [dict keys $limits] in $liberty_file"
}
set output [open $liberty_file w]
puts -nonewline $output [join $written \n]
close $output

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$::env(DESIGN_NAME).lef
}
