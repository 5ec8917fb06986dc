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
gds    = "build/flow/kudu_quad/results/asap7/kudu_quad/base/6_final.gds"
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
