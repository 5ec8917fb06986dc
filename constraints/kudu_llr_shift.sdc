# ============================================================================
# kudu_llr_shift.sdc   top-level constraints, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: the tester holds both controls high, so every clock gate passes
# its clock, the register clock mux takes core_clk and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives one clock into every clock port.
set scan_period 10000
set clock_ports [get_ports {core_clk rx_clk_* tx_clk_*}]

create_clock -name scan_clk -period $scan_period $clock_ports

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# PHY lanes (scan_clk at rx_clk_* and tx_clk_*)
# ----------------------------------------------------------------------------

# The tester takes 65% of the period outside the block on every port.
set tester_share [expr {0.65 * $scan_period}]

# The lane ports count from their clock pin, as in func. The quads launch and
# capture them on the short lane trees, which the mean arrival over every
# tree does not describe.
set lane_inputs  [get_ports rx_data_*]
set lane_outputs [get_ports tx_data_*]

set_input_delay  -clock scan_clk -max $tester_share $lane_inputs
set_input_delay  -clock scan_clk -min 0             $lane_inputs
set_output_delay -clock scan_clk -max $tester_share $lane_outputs
set_output_delay -clock scan_clk -min 0             $lane_outputs

# ----------------------------------------------------------------------------
# Scan chains and other ports (scan_clk)
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n reg_rst_n rx_rst_n_* tx_rst_n_*}]

set apart {scan_en test_mode}
foreach port [concat $resets $lane_inputs $lane_outputs] {
  lappend apart [get_name $port]
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $apart} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni $apart} {
    lappend data_outputs $port
  }
}

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max $tester_share $data_inputs
set_input_delay  {*}$outside -min 0             $data_inputs
set_output_delay {*}$outside -max $tester_share $data_outputs
set_output_delay {*}$outside -min 0             $data_outputs

# Every reset enters raw and meets its synchronizer at the top or in a quad.
# Asynchronous reset assertion, bounded to the first synchronizer stage.
set_max_delay 700 -ignore_clock_latency -from $resets
# Asynchronous, so no hold relation exists.
set_false_path -hold -from $resets
