# ============================================================================
# kudu_llr.limits.toml   sign-off limits of the Kudu-LLR top level
# ============================================================================

kind = "block"
kit  = "asap7"

# Top level's own cells, hardened partitions excluded
cells = 32000

[limits]
# Static drop budget of the top; each partition keeps 1% of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.5
macro_mw.fakeram_256x64  = 2.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 1.882352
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
# Port budgets (external share of the period)
# ----------------------------------------------------------------------------

# PHY lanes: 700 ps of the lane period inside the block, from the clock pin
[[timing.port]]
name     = ["rx_data_*"]
modes    = ["func"]
input_ns = [0.0, 1.3]
against  = "pin"

[[timing.port]]
name      = ["tx_data_*"]
modes     = ["func"]
output_ns = [0.0, 1.3]
against   = "pin"

# In shift the tester clock enters at the lane clock pins too, so the PHY
# ports keep pin timing and take the tester's share of the scan period
[[timing.port]]
name       = ["rx_data_*", "tx_data_*"]
modes      = ["shift"]
input_pct  = [0, 65]
output_pct = [0, 65]
against    = "pin"

# Controller channels: 425 ps inside the block
[[timing.port]]
name      = ["mc0_*", "mc1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.517]
output_ns = [0.0, 0.517]

# AXI4-Lite on the register clock: 1,035 ps inside the block
[[timing.port]]
name      = ["axi_*", "reg_irq"]
modes     = ["func"]
input_ns  = [0.0, 0.848]
output_ns = [0.0, 0.848]

[[timing.port]]
name       = "*"
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Line rate: one frame per 1.0625 core cycles in each direction
[[goal]]
figure = "bench_sb_cycles_per_frame"
max    = 1.0625

[[goal]]
figure = "bench_nb_cycles_per_frame"
max    = 1.0625

# Nack to first replayed frame at the transmit gearbox
[[goal]]
figure = "bench_replay_loop_cycles"
max    = 12

# Outline: four quads at 58% utilization in a row with channels of at most
# 12 um, under the band that the top's routing needs
[[goal]]
figure = "die_area_um2"
max    = 88000
