# ============================================================================
# kudu_quad_func.sdc   lane-quad constraints, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds the test controls low, which opens every clock gate
# to its own enable.
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free in the implementation flow (KUDU_FLOW), so that repair
# also sees the shift paths into the scan flops.
if {![info exists ::env(KUDU_FLOW)]} {
  # Functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941.176
set lane_period 1999.4
set lane_clocks {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 tx_clk}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach clock $lane_clocks {
  create_clock -name $clock -period $lane_period [get_ports $clock]
}

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks $lane_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Abstract views are written without the driver (KUDU_ABSTRACT), because
# write_timing_model would count it into every arc of the view.
if {![info exists ::env(KUDU_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Receive lanes (rx_clk_0 to rx_clk_4)
# ----------------------------------------------------------------------------

# The PHY takes 1300 ps of the lane period, counted from the clock pin.
foreach k {0 1 2 3 4} {
  set_input_delay -clock rx_clk_$k -max 1300 [get_ports rx_data_${k}*]
  set_input_delay -clock rx_clk_$k -min 0    [get_ports rx_data_${k}*]
}

# Lane resets enter raw and meet their synchronizers in the lane.
set lane_resets [get_ports {rx_rst_n_* tx_rst_n}]
# Asynchronous reset assertion, bounded to the first synchronizer stage.
set_max_delay 700 -ignore_clock_latency -from $lane_resets
# Asynchronous, so no hold relation exists.
set_false_path -hold -from $lane_resets

# ----------------------------------------------------------------------------
# Transmit lanes (tx_clk)
# ----------------------------------------------------------------------------

set_output_delay -clock tx_clk -max 1300 [get_ports tx_data_*]
set_output_delay -clock tx_clk -min 0    [get_ports tx_data_*]

# ----------------------------------------------------------------------------
# Quad-top interface (core_clk)
# ----------------------------------------------------------------------------

# Every signal has a flop on both sides. Outside the quad are the top's flop
# and up to 300 um of strip wire (640 ps) and the OCV of the clock paths
# beyond the trunk's spine that the quad's own timing does not see (23 ps),
# so the quad keeps 278 ps for its port flop and the wire to the north edge.
set top_share 663

set top_inputs [get_ports {core_rst_n rx_release rx_gather* rx_deskew_hold
                           nb_valid nb_align nb_slice* nb_spare_map* nb_notice*
                           cfg_lane_disable* stat_select*}]
set top_outputs [get_ports {rx_lane_ready* rx_lane_marker* rx_lane_failed*
                            sb_valid sb_align sb_slice* rx_spare_map* rx_notice*
                            tx_space stat_data*}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $top_share $top_inputs
set_input_delay  {*}$outside -min 0          $top_inputs
set_output_delay {*}$outside -max $top_share $top_outputs
set_output_delay {*}$outside -min 0          $top_outputs

# quad_id is tied at the top and read in every lane clock domain.
# Static input, so only a bound on its wire is kept.
set_max_delay 700 -ignore_clock_latency -from [get_ports quad_id*]
# Static input, so no hold relation exists.
set_false_path -hold -from [get_ports quad_id*]

# In the flow scan_en is left free and timed as a core input at the port,
# so that hold repair sees the shift paths into the scan flops.
if {[info exists ::env(KUDU_FLOW)]} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
  # The tester settles scan_en long before any capture, and sign-off holds
  # it by case analysis, so its own setup paths are left to hold repair.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each lane clock meets the core clock only at Gray pointers, status
# synchronizers and the FIFO words behind them. Both directions are bounded
# by 700 ps, which also holds every Gray bus to its first synchronizer flop.
foreach clock $lane_clocks {
  # Asynchronous crossing into the core clock, bounded.
  set_max_delay 700 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  # Asynchronous crossing out of the core clock, bounded.
  set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  if {[info exists ::env(KUDU_FLOW)]} {
    # In scan mode every clock port carries the tester clock, and the
    # crossings meet hold on one edge. The flow repairs that here.
    set_min_delay 0 -from [get_clocks $clock] -to [get_clocks core_clk]
    # Same edge in scan mode, repaired here.
    set_min_delay 0 -from [get_clocks core_clk] -to [get_clocks $clock]
  } else {
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
  }
}

# ----------------------------------------------------------------------------
# Scan ports (core_clk)
# ----------------------------------------------------------------------------

# The chains must begin and end on core_clk flops. The tester takes 65% of
# the period, as on every other port.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 612 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 612 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
