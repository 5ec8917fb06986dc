# ============================================================================
# kudu_quad.limits.toml   sign-off limits of the lane-quad partition
# ============================================================================

kind = "block"
kit  = "asap7"

cells = 48000

[limits]
# Partition share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

[timing]
# Gray pointer buses: at most 700 ps to the first synchronizer flop
max_delay_ns = 0.7

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941176
uncertainty_ns = [0.008, 0.028]

# Lane and transmit clocks at 500 MHz + 300 ppm
[[timing.clock]]
name           = ["rx_clk_*", "tx_clk*"]
modes          = ["func"]
period_ns      = 1.9994
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "*"
period_ns      = 0.941176
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Outline at 58% utilization of the routed quad's cells (57% to 59%)
[[goal]]
figure = "die_area_um2"
min    = 7300
max    = 7550
