# ============================================================================
# kudu_quad.toml   sign-off configuration of the lane-quad partition
# ============================================================================

include = "signoff/kudu_quad.limits.toml"
design  = "designs/kudu_quad.json"
patience = 3

[files]
synth = "build/flow/kudu_quad/results/asap7/kudu_quad/base/1_2_yosys.v"
odb   = "build/flow/kudu_quad/results/asap7/kudu_quad/base/6_final.odb"
gds   = "build/flow/kudu_quad/results/asap7/kudu_quad/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kudu_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kudu_quad_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the quad-top interface
# ----------------------------------------------------------------------------

# PHY lanes: 700 ps of the lane period inside the quad, from the clock pin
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

# Core interface: the top keeps 640 ps for its flop and the wire along the strip
[[timing.port]]
name      = ["rx_*", "sb_*", "nb_*", "tx_space", "cfg_*", "stat_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name       = "*"
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
