# ============================================================================
# kudu_llr.toml   sign-off configuration of the Kudu-LLR top level
# ============================================================================

include  = "signoff/kudu_llr.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/flow/kudu_llr/results/asap7/kudu_llr/base/1_2_yosys.v"
odb   = "build/flow/kudu_llr/results/asap7/kudu_llr/base/6_final.odb"
gds   = "build/flow/kudu_llr/results/asap7/kudu_llr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kudu_llr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kudu_llr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Run-time Liberty copies without power groups; macro_mw is the whole count.
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { slow = "build/flow/lib/fakeram7_64x256_slow.lib", typical = "build/flow/lib/fakeram7_64x256_typical.lib", fast = "build/flow/lib/fakeram7_64x256_fast.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { slow = "build/flow/lib/fakeram_256x64_slow.lib", typical = "build/flow/lib/fakeram_256x64_typical.lib", fast = "build/flow/lib/fakeram_256x64_fast.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name   = "kudu_quad"
lef    = "build/flow/kudu_quad/abstract/kudu_quad.lef"
gds    = "build/flow/kudu_quad/results/asap7/kudu_quad/eco/6_final.gds"
lib    = { slow = "build/flow/kudu_quad/abstract/kudu_quad_slow.lib", typical = "build/flow/kudu_quad/abstract/kudu_quad_typical.lib", fast = "build/flow/kudu_quad/abstract/kudu_quad_fast.lib" }
report = "build/signoff/kudu_quad/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The block answers OKAY (0) or SLVERR (2) only (interface, register port), so bit 0 of each response is tied low."

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "Every register is 32 bits wide and word aligned, so the two byte-address bits select nothing."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock tree to the register clock tree"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# One bump per rail every 43.2 um along the strip in two rows (y = 28.68 and
# 71.88 um), on every second M9 strap of its net. VSS bumps sit one strap
# pitch east of the VDD bumps, so the two rails form a checkerboard.
[power]
sources.VDD = [
  ["M9", 7.026, 28.68],
  ["M9", 7.026, 71.88],
  ["M9", 50.226, 28.68],
  ["M9", 50.226, 71.88],
  ["M9", 93.426, 28.68],
  ["M9", 93.426, 71.88],
  ["M9", 136.626, 28.68],
  ["M9", 136.626, 71.88],
  ["M9", 179.826, 28.68],
  ["M9", 179.826, 71.88],
  ["M9", 223.026, 28.68],
  ["M9", 223.026, 71.88],
  ["M9", 266.226, 28.68],
  ["M9", 266.226, 71.88],
  ["M9", 309.426, 28.68],
  ["M9", 309.426, 71.88],
  ["M9", 352.626, 28.68],
  ["M9", 352.626, 71.88],
  ["M9", 395.826, 28.68],
  ["M9", 395.826, 71.88],
  ["M9", 439.026, 28.68],
  ["M9", 439.026, 71.88],
  ["M9", 482.226, 28.68],
  ["M9", 482.226, 71.88],
  ["M9", 525.426, 28.68],
  ["M9", 525.426, 71.88],
  ["M9", 568.626, 28.68],
  ["M9", 568.626, 71.88],
  ["M9", 611.826, 28.68],
  ["M9", 611.826, 71.88],
]
sources.VSS = [
  ["M9", 26.626, 28.68],
  ["M9", 26.626, 71.88],
  ["M9", 69.826, 28.68],
  ["M9", 69.826, 71.88],
  ["M9", 113.026, 28.68],
  ["M9", 113.026, 71.88],
  ["M9", 156.226, 28.68],
  ["M9", 156.226, 71.88],
  ["M9", 199.426, 28.68],
  ["M9", 199.426, 71.88],
  ["M9", 242.626, 28.68],
  ["M9", 242.626, 71.88],
  ["M9", 285.826, 28.68],
  ["M9", 285.826, 71.88],
  ["M9", 329.026, 28.68],
  ["M9", 329.026, 71.88],
  ["M9", 372.226, 28.68],
  ["M9", 372.226, 71.88],
  ["M9", 415.426, 28.68],
  ["M9", 415.426, 71.88],
  ["M9", 458.626, 28.68],
  ["M9", 458.626, 71.88],
  ["M9", 501.826, 28.68],
  ["M9", 501.826, 71.88],
  ["M9", 545.026, 28.68],
  ["M9", 545.026, 71.88],
  ["M9", 588.226, 28.68],
  ["M9", 588.226, 71.88],
  ["M9", 631.426, 28.68],
  ["M9", 631.426, 71.88],
]

# ----------------------------------------------------------------------------
# Goals of the project
# ----------------------------------------------------------------------------

# Payload rates, 90% of the credit bound derived in the specification (7.6)
[[goal]]
figure = "bench_nb_read_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_sb_write_beats_per_cycle"
min    = 0.9

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Core and register resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.sync_stage",
          "u_clock_reset.u_reg_reset_sync.sync_stage",
          "u_clock_reset.u_reg_core_reset_sync.sync_stage"]
reason = "The core and register resets enter raw and go only to the asynchronous clear of their kudu_reset_sync instances. reg_rst_n has a second synchronizer on core_clk because reg_clk stops during a core reset."

# Lane resets
[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*", "tx_rst_n_*"]
to     = ["u_quad_*.rx_rst_n_*", "u_quad_*.tx_rst_n"]
reason = "The PHY lane resets pass through the top unregistered and meet their kudu_reset_sync inside the quad. The reset scheme cannot follow them into the hardened quad, and the quad's own sign-off checks those synchronizers."

# Scan inputs in functional mode
[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "The func constraints drop the setup check of scan_in, so it counts as asynchronous. Each bit reaches only the scan input of the first flop of its chain, at the top or in a quad, and that input is not selected while scan_en is 0."
