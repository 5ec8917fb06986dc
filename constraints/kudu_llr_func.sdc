# ============================================================================
# kudu_llr_func.sdc   top-level constraints, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds the test controls low: the register clock mux takes
# the divider and every clock gate follows its own enable.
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

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The register clock is the divider flop behind the test bypass mux. It is
# created on the mux output, because a generated clock on the divider's own
# output stops the tree builder.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_reg_clock_mux.u_mux/Y]

set lane_clocks {}
for {set lane 0} {$lane < 20} {incr lane} {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
  lappend lane_clocks rx_clk_$lane
}
for {set quad 0} {$quad < 4} {incr quad} {
  create_clock -name tx_clk_$quad -period $lane_period [get_ports tx_clk_$quad]
  lappend lane_clocks tx_clk_$quad
}

set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -setup 60 [get_clocks $lane_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The hand-off views leave the driver out, because write_timing_model would
# count it into every arc.
if {![info exists ::env(KUDU_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# PHY lanes (rx_clk_0 to rx_clk_19, tx_clk_0 to tx_clk_3)
# ----------------------------------------------------------------------------

# The PHY takes 1300 ps of the lane period, counted from the clock pin.
for {set lane 0} {$lane < 20} {incr lane} {
  set_input_delay -clock rx_clk_$lane -max 1300 [get_ports rx_data_${lane}\[*\]]
  set_input_delay -clock rx_clk_$lane -min 0    [get_ports rx_data_${lane}\[*\]]

  set quad [expr {$lane / 5}]
  set_output_delay -clock tx_clk_$quad -max 1300 [get_ports tx_data_${lane}\[*\]]
  set_output_delay -clock tx_clk_$quad -min 0    [get_ports tx_data_${lane}\[*\]]
}

# ----------------------------------------------------------------------------
# Controller channels (core_clk)
# ----------------------------------------------------------------------------

# Each controller takes 517 ps of the core period, 425 ps stay inside.
set channel_ports [get_ports {mc0_* mc1_*}]
set channel_inputs {}
set channel_outputs {}
foreach port $channel_ports {
  if {[get_property $port direction] eq "input"} {
    lappend channel_inputs $port
  } else {
    lappend channel_outputs $port
  }
}

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 517 $channel_inputs
set_input_delay  {*}$outside -min 0   $channel_inputs
set_output_delay {*}$outside -max 517 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# The register clock phase leaves at 65% of the core period outside.
set_output_delay {*}$outside -max 612 [get_ports reg_phase]
set_output_delay {*}$outside -min 0   [get_ports reg_phase]

# ----------------------------------------------------------------------------
# AXI4-Lite and interrupt (reg_clk)
# ----------------------------------------------------------------------------

# The master takes 848 ps of the register period, 1035 ps stay inside.
set register_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                                 axi_bready axi_arvalid axi_araddr* axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                                 axi_rvalid axi_rdata* axi_rresp* reg_irq}]

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 848 $register_inputs
set_input_delay  {*}$outside -min 0   $register_inputs
set_output_delay {*}$outside -max 848 $register_outputs
set_output_delay {*}$outside -min 0   $register_outputs

# The register reset hold flop is the only core_clk register with a path to
# these ports: it gates every AXI control output. It rises only at a core
# edge between register edges, while each gated output flop still holds the
# zero that the register reset gave it at the register edge before, so its
# rise never reaches a port. Its fall is a reset assertion, like that of the
# reset ports. The exception names the clock, because the flop itself is
# replaced by its scan twin after the SDC is read.
set_false_path -from [get_clocks core_clk] -to $register_outputs

# In the flow both corners share one session, where reg_clk takes the slow
# corner's latency up to its divider at the fast corner too. Hold between
# core_clk and reg_clk is therefore left to sign-off, which times one corner
# at a time.
if {[info exists ::env(KUDU_FLOW)]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Every reset enters raw and meets its synchronizer at the top or in a quad.
set resets [get_ports {core_rst_n reg_rst_n rx_rst_n_* tx_rst_n_*}]
# Asynchronous reset assertion, bounded to the first synchronizer stage.
set_max_delay 700 -ignore_clock_latency -from $resets
# Asynchronous, so no hold relation exists.
set_false_path -hold -from $resets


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

# Scan ports carry data only in shift, where the shift constraints time them
# at the tester's period. Chains 0 to 15 run from the west edge straight to
# their quads, up to 600 um away, so in func the ports keep their hold check
# and drop the setup check.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# In the flow scan_en is left free and timed as a core input at the mean
# clock arrival, so that hold repair sees the shift paths into the scan flops.
if {[info exists ::env(KUDU_FLOW)]} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
  # The tester settles scan_en long before any capture, and sign-off holds
  # it by case analysis, so its own setup paths are left to hold repair.
  set_false_path -setup -from [get_ports scan_en]
}
