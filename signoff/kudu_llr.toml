# ============================================================================
# kudu_llr.toml   sign-off configuration of the Kudu-LLR top level
# ============================================================================

include  = "signoff/kudu_llr.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/flow/kudu_llr/results/asap7/kudu_llr/base/1_2_yosys.v"
odb   = "build/flow/kudu_llr/results/asap7/kudu_llr/slew/6_final.odb"
gds   = "build/flow/kudu_llr/results/asap7/kudu_llr/slew/6_final.gds"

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

# Supply bumps in a staggered array over the whole strip, each rail's bumps
# 43.2 um apart on its own M9 straps (specification, 11.3). Each bump feeds
# its strap at points along the 16 um under its pad. The list follows the
# strip of the outline (11.2): run scripts/supply_bumps.py --write after the
# outline changes, or add --def to fit a routed top's DEF.
[power]
# Written by scripts/supply_bumps.py from build/flow/kudu_llr/results/asap7/kudu_llr/base/6_final.def, do not edit
# Die 728.160 x 120.660 um, 6 rows from y = 10.000 um every 20.132 um,
# each rail's bumps 43.2 um apart, 9 feed points along the strap under each 16 um pad.
sources.VDD = [
  ["M9", 50.226, 22.932], ["M9", 50.226, 24.732], ["M9", 50.226, 26.532], ["M9", 50.226, 28.332], ["M9", 50.226, 30.132], ["M9", 50.226, 31.932], ["M9", 50.226, 33.732], ["M9", 50.226, 35.532], ["M9", 50.226, 37.332],
  ["M9", 93.426, 22.932], ["M9", 93.426, 24.732], ["M9", 93.426, 26.532], ["M9", 93.426, 28.332], ["M9", 93.426, 30.132], ["M9", 93.426, 31.932], ["M9", 93.426, 33.732], ["M9", 93.426, 35.532], ["M9", 93.426, 37.332],
  ["M9", 136.626, 22.932], ["M9", 136.626, 24.732], ["M9", 136.626, 26.532], ["M9", 136.626, 28.332], ["M9", 136.626, 30.132], ["M9", 136.626, 31.932], ["M9", 136.626, 33.732], ["M9", 136.626, 35.532], ["M9", 136.626, 37.332],
  ["M9", 179.826, 22.932], ["M9", 179.826, 24.732], ["M9", 179.826, 26.532], ["M9", 179.826, 28.332], ["M9", 179.826, 30.132], ["M9", 179.826, 31.932], ["M9", 179.826, 33.732], ["M9", 179.826, 35.532], ["M9", 179.826, 37.332],
  ["M9", 223.026, 22.932], ["M9", 223.026, 24.732], ["M9", 223.026, 26.532], ["M9", 223.026, 28.332], ["M9", 223.026, 30.132], ["M9", 223.026, 31.932], ["M9", 223.026, 33.732], ["M9", 223.026, 35.532], ["M9", 223.026, 37.332],
  ["M9", 266.226, 22.932], ["M9", 266.226, 24.732], ["M9", 266.226, 26.532], ["M9", 266.226, 28.332], ["M9", 266.226, 30.132], ["M9", 266.226, 31.932], ["M9", 266.226, 33.732], ["M9", 266.226, 35.532], ["M9", 266.226, 37.332],
  ["M9", 309.426, 22.932], ["M9", 309.426, 24.732], ["M9", 309.426, 26.532], ["M9", 309.426, 28.332], ["M9", 309.426, 30.132], ["M9", 309.426, 31.932], ["M9", 309.426, 33.732], ["M9", 309.426, 35.532], ["M9", 309.426, 37.332],
  ["M9", 352.626, 22.932], ["M9", 352.626, 24.732], ["M9", 352.626, 26.532], ["M9", 352.626, 28.332], ["M9", 352.626, 30.132], ["M9", 352.626, 31.932], ["M9", 352.626, 33.732], ["M9", 352.626, 35.532], ["M9", 352.626, 37.332],
  ["M9", 395.826, 22.932], ["M9", 395.826, 24.732], ["M9", 395.826, 26.532], ["M9", 395.826, 28.332], ["M9", 395.826, 30.132], ["M9", 395.826, 31.932], ["M9", 395.826, 33.732], ["M9", 395.826, 35.532], ["M9", 395.826, 37.332],
  ["M9", 439.026, 22.932], ["M9", 439.026, 24.732], ["M9", 439.026, 26.532], ["M9", 439.026, 28.332], ["M9", 439.026, 30.132], ["M9", 439.026, 31.932], ["M9", 439.026, 33.732], ["M9", 439.026, 35.532], ["M9", 439.026, 37.332],
  ["M9", 482.226, 22.932], ["M9", 482.226, 24.732], ["M9", 482.226, 26.532], ["M9", 482.226, 28.332], ["M9", 482.226, 30.132], ["M9", 482.226, 31.932], ["M9", 482.226, 33.732], ["M9", 482.226, 35.532], ["M9", 482.226, 37.332],
  ["M9", 525.426, 22.932], ["M9", 525.426, 24.732], ["M9", 525.426, 26.532], ["M9", 525.426, 28.332], ["M9", 525.426, 30.132], ["M9", 525.426, 31.932], ["M9", 525.426, 33.732], ["M9", 525.426, 35.532], ["M9", 525.426, 37.332],
  ["M9", 568.626, 22.932], ["M9", 568.626, 24.732], ["M9", 568.626, 26.532], ["M9", 568.626, 28.332], ["M9", 568.626, 30.132], ["M9", 568.626, 31.932], ["M9", 568.626, 33.732], ["M9", 568.626, 35.532], ["M9", 568.626, 37.332],
  ["M9", 611.826, 22.932], ["M9", 611.826, 24.732], ["M9", 611.826, 26.532], ["M9", 611.826, 28.332], ["M9", 611.826, 30.132], ["M9", 611.826, 31.932], ["M9", 611.826, 33.732], ["M9", 611.826, 35.532], ["M9", 611.826, 37.332],
  ["M9", 655.026, 22.932], ["M9", 655.026, 24.732], ["M9", 655.026, 26.532], ["M9", 655.026, 28.332], ["M9", 655.026, 30.132], ["M9", 655.026, 31.932], ["M9", 655.026, 33.732], ["M9", 655.026, 35.532], ["M9", 655.026, 37.332],
  ["M9", 698.226, 22.932], ["M9", 698.226, 24.732], ["M9", 698.226, 26.532], ["M9", 698.226, 28.332], ["M9", 698.226, 30.132], ["M9", 698.226, 31.932], ["M9", 698.226, 33.732], ["M9", 698.226, 35.532], ["M9", 698.226, 37.332],
  ["M9", 50.226, 63.196], ["M9", 50.226, 64.996], ["M9", 50.226, 66.796], ["M9", 50.226, 68.596], ["M9", 50.226, 70.396], ["M9", 50.226, 72.196], ["M9", 50.226, 73.996], ["M9", 50.226, 75.796], ["M9", 50.226, 77.596],
  ["M9", 93.426, 63.196], ["M9", 93.426, 64.996], ["M9", 93.426, 66.796], ["M9", 93.426, 68.596], ["M9", 93.426, 70.396], ["M9", 93.426, 72.196], ["M9", 93.426, 73.996], ["M9", 93.426, 75.796], ["M9", 93.426, 77.596],
  ["M9", 136.626, 63.196], ["M9", 136.626, 64.996], ["M9", 136.626, 66.796], ["M9", 136.626, 68.596], ["M9", 136.626, 70.396], ["M9", 136.626, 72.196], ["M9", 136.626, 73.996], ["M9", 136.626, 75.796], ["M9", 136.626, 77.596],
  ["M9", 179.826, 63.196], ["M9", 179.826, 64.996], ["M9", 179.826, 66.796], ["M9", 179.826, 68.596], ["M9", 179.826, 70.396], ["M9", 179.826, 72.196], ["M9", 179.826, 73.996], ["M9", 179.826, 75.796], ["M9", 179.826, 77.596],
  ["M9", 223.026, 63.196], ["M9", 223.026, 64.996], ["M9", 223.026, 66.796], ["M9", 223.026, 68.596], ["M9", 223.026, 70.396], ["M9", 223.026, 72.196], ["M9", 223.026, 73.996], ["M9", 223.026, 75.796], ["M9", 223.026, 77.596],
  ["M9", 266.226, 63.196], ["M9", 266.226, 64.996], ["M9", 266.226, 66.796], ["M9", 266.226, 68.596], ["M9", 266.226, 70.396], ["M9", 266.226, 72.196], ["M9", 266.226, 73.996], ["M9", 266.226, 75.796], ["M9", 266.226, 77.596],
  ["M9", 309.426, 63.196], ["M9", 309.426, 64.996], ["M9", 309.426, 66.796], ["M9", 309.426, 68.596], ["M9", 309.426, 70.396], ["M9", 309.426, 72.196], ["M9", 309.426, 73.996], ["M9", 309.426, 75.796], ["M9", 309.426, 77.596],
  ["M9", 352.626, 63.196], ["M9", 352.626, 64.996], ["M9", 352.626, 66.796], ["M9", 352.626, 68.596], ["M9", 352.626, 70.396], ["M9", 352.626, 72.196], ["M9", 352.626, 73.996], ["M9", 352.626, 75.796], ["M9", 352.626, 77.596],
  ["M9", 395.826, 63.196], ["M9", 395.826, 64.996], ["M9", 395.826, 66.796], ["M9", 395.826, 68.596], ["M9", 395.826, 70.396], ["M9", 395.826, 72.196], ["M9", 395.826, 73.996], ["M9", 395.826, 75.796], ["M9", 395.826, 77.596],
  ["M9", 439.026, 63.196], ["M9", 439.026, 64.996], ["M9", 439.026, 66.796], ["M9", 439.026, 68.596], ["M9", 439.026, 70.396], ["M9", 439.026, 72.196], ["M9", 439.026, 73.996], ["M9", 439.026, 75.796], ["M9", 439.026, 77.596],
  ["M9", 482.226, 63.196], ["M9", 482.226, 64.996], ["M9", 482.226, 66.796], ["M9", 482.226, 68.596], ["M9", 482.226, 70.396], ["M9", 482.226, 72.196], ["M9", 482.226, 73.996], ["M9", 482.226, 75.796], ["M9", 482.226, 77.596],
  ["M9", 525.426, 63.196], ["M9", 525.426, 64.996], ["M9", 525.426, 66.796], ["M9", 525.426, 68.596], ["M9", 525.426, 70.396], ["M9", 525.426, 72.196], ["M9", 525.426, 73.996], ["M9", 525.426, 75.796], ["M9", 525.426, 77.596],
  ["M9", 568.626, 63.196], ["M9", 568.626, 64.996], ["M9", 568.626, 66.796], ["M9", 568.626, 68.596], ["M9", 568.626, 70.396], ["M9", 568.626, 72.196], ["M9", 568.626, 73.996], ["M9", 568.626, 75.796], ["M9", 568.626, 77.596],
  ["M9", 611.826, 63.196], ["M9", 611.826, 64.996], ["M9", 611.826, 66.796], ["M9", 611.826, 68.596], ["M9", 611.826, 70.396], ["M9", 611.826, 72.196], ["M9", 611.826, 73.996], ["M9", 611.826, 75.796], ["M9", 611.826, 77.596],
  ["M9", 655.026, 63.196], ["M9", 655.026, 64.996], ["M9", 655.026, 66.796], ["M9", 655.026, 68.596], ["M9", 655.026, 70.396], ["M9", 655.026, 72.196], ["M9", 655.026, 73.996], ["M9", 655.026, 75.796], ["M9", 655.026, 77.596],
  ["M9", 698.226, 63.196], ["M9", 698.226, 64.996], ["M9", 698.226, 66.796], ["M9", 698.226, 68.596], ["M9", 698.226, 70.396], ["M9", 698.226, 72.196], ["M9", 698.226, 73.996], ["M9", 698.226, 75.796], ["M9", 698.226, 77.596],
  ["M9", 50.226, 103.460], ["M9", 50.226, 105.260], ["M9", 50.226, 107.060], ["M9", 50.226, 108.860], ["M9", 50.226, 110.660], ["M9", 50.226, 112.460], ["M9", 50.226, 114.260], ["M9", 50.226, 116.060], ["M9", 50.226, 117.860],
  ["M9", 93.426, 103.460], ["M9", 93.426, 105.260], ["M9", 93.426, 107.060], ["M9", 93.426, 108.860], ["M9", 93.426, 110.660], ["M9", 93.426, 112.460], ["M9", 93.426, 114.260], ["M9", 93.426, 116.060], ["M9", 93.426, 117.860],
  ["M9", 136.626, 103.460], ["M9", 136.626, 105.260], ["M9", 136.626, 107.060], ["M9", 136.626, 108.860], ["M9", 136.626, 110.660], ["M9", 136.626, 112.460], ["M9", 136.626, 114.260], ["M9", 136.626, 116.060], ["M9", 136.626, 117.860],
  ["M9", 179.826, 103.460], ["M9", 179.826, 105.260], ["M9", 179.826, 107.060], ["M9", 179.826, 108.860], ["M9", 179.826, 110.660], ["M9", 179.826, 112.460], ["M9", 179.826, 114.260], ["M9", 179.826, 116.060], ["M9", 179.826, 117.860],
  ["M9", 223.026, 103.460], ["M9", 223.026, 105.260], ["M9", 223.026, 107.060], ["M9", 223.026, 108.860], ["M9", 223.026, 110.660], ["M9", 223.026, 112.460], ["M9", 223.026, 114.260], ["M9", 223.026, 116.060], ["M9", 223.026, 117.860],
  ["M9", 266.226, 103.460], ["M9", 266.226, 105.260], ["M9", 266.226, 107.060], ["M9", 266.226, 108.860], ["M9", 266.226, 110.660], ["M9", 266.226, 112.460], ["M9", 266.226, 114.260], ["M9", 266.226, 116.060], ["M9", 266.226, 117.860],
  ["M9", 309.426, 103.460], ["M9", 309.426, 105.260], ["M9", 309.426, 107.060], ["M9", 309.426, 108.860], ["M9", 309.426, 110.660], ["M9", 309.426, 112.460], ["M9", 309.426, 114.260], ["M9", 309.426, 116.060], ["M9", 309.426, 117.860],
  ["M9", 352.626, 103.460], ["M9", 352.626, 105.260], ["M9", 352.626, 107.060], ["M9", 352.626, 108.860], ["M9", 352.626, 110.660], ["M9", 352.626, 112.460], ["M9", 352.626, 114.260], ["M9", 352.626, 116.060], ["M9", 352.626, 117.860],
  ["M9", 395.826, 103.460], ["M9", 395.826, 105.260], ["M9", 395.826, 107.060], ["M9", 395.826, 108.860], ["M9", 395.826, 110.660], ["M9", 395.826, 112.460], ["M9", 395.826, 114.260], ["M9", 395.826, 116.060], ["M9", 395.826, 117.860],
  ["M9", 439.026, 103.460], ["M9", 439.026, 105.260], ["M9", 439.026, 107.060], ["M9", 439.026, 108.860], ["M9", 439.026, 110.660], ["M9", 439.026, 112.460], ["M9", 439.026, 114.260], ["M9", 439.026, 116.060], ["M9", 439.026, 117.860],
  ["M9", 482.226, 103.460], ["M9", 482.226, 105.260], ["M9", 482.226, 107.060], ["M9", 482.226, 108.860], ["M9", 482.226, 110.660], ["M9", 482.226, 112.460], ["M9", 482.226, 114.260], ["M9", 482.226, 116.060], ["M9", 482.226, 117.860],
  ["M9", 525.426, 103.460], ["M9", 525.426, 105.260], ["M9", 525.426, 107.060], ["M9", 525.426, 108.860], ["M9", 525.426, 110.660], ["M9", 525.426, 112.460], ["M9", 525.426, 114.260], ["M9", 525.426, 116.060], ["M9", 525.426, 117.860],
  ["M9", 568.626, 103.460], ["M9", 568.626, 105.260], ["M9", 568.626, 107.060], ["M9", 568.626, 108.860], ["M9", 568.626, 110.660], ["M9", 568.626, 112.460], ["M9", 568.626, 114.260], ["M9", 568.626, 116.060], ["M9", 568.626, 117.860],
  ["M9", 611.826, 103.460], ["M9", 611.826, 105.260], ["M9", 611.826, 107.060], ["M9", 611.826, 108.860], ["M9", 611.826, 110.660], ["M9", 611.826, 112.460], ["M9", 611.826, 114.260], ["M9", 611.826, 116.060], ["M9", 611.826, 117.860],
  ["M9", 655.026, 103.460], ["M9", 655.026, 105.260], ["M9", 655.026, 107.060], ["M9", 655.026, 108.860], ["M9", 655.026, 110.660], ["M9", 655.026, 112.460], ["M9", 655.026, 114.260], ["M9", 655.026, 116.060], ["M9", 655.026, 117.860],
  ["M9", 698.226, 103.460], ["M9", 698.226, 105.260], ["M9", 698.226, 107.060], ["M9", 698.226, 108.860], ["M9", 698.226, 110.660], ["M9", 698.226, 112.460], ["M9", 698.226, 114.260], ["M9", 698.226, 116.060], ["M9", 698.226, 117.860],
]
sources.VSS = [
  ["M9", 26.626, 2.800], ["M9", 26.626, 4.600], ["M9", 26.626, 6.400], ["M9", 26.626, 8.200], ["M9", 26.626, 10.000], ["M9", 26.626, 11.800], ["M9", 26.626, 13.600], ["M9", 26.626, 15.400], ["M9", 26.626, 17.200],
  ["M9", 69.826, 2.800], ["M9", 69.826, 4.600], ["M9", 69.826, 6.400], ["M9", 69.826, 8.200], ["M9", 69.826, 10.000], ["M9", 69.826, 11.800], ["M9", 69.826, 13.600], ["M9", 69.826, 15.400], ["M9", 69.826, 17.200],
  ["M9", 113.026, 2.800], ["M9", 113.026, 4.600], ["M9", 113.026, 6.400], ["M9", 113.026, 8.200], ["M9", 113.026, 10.000], ["M9", 113.026, 11.800], ["M9", 113.026, 13.600], ["M9", 113.026, 15.400], ["M9", 113.026, 17.200],
  ["M9", 156.226, 2.800], ["M9", 156.226, 4.600], ["M9", 156.226, 6.400], ["M9", 156.226, 8.200], ["M9", 156.226, 10.000], ["M9", 156.226, 11.800], ["M9", 156.226, 13.600], ["M9", 156.226, 15.400], ["M9", 156.226, 17.200],
  ["M9", 199.426, 2.800], ["M9", 199.426, 4.600], ["M9", 199.426, 6.400], ["M9", 199.426, 8.200], ["M9", 199.426, 10.000], ["M9", 199.426, 11.800], ["M9", 199.426, 13.600], ["M9", 199.426, 15.400], ["M9", 199.426, 17.200],
  ["M9", 242.626, 2.800], ["M9", 242.626, 4.600], ["M9", 242.626, 6.400], ["M9", 242.626, 8.200], ["M9", 242.626, 10.000], ["M9", 242.626, 11.800], ["M9", 242.626, 13.600], ["M9", 242.626, 15.400], ["M9", 242.626, 17.200],
  ["M9", 285.826, 2.800], ["M9", 285.826, 4.600], ["M9", 285.826, 6.400], ["M9", 285.826, 8.200], ["M9", 285.826, 10.000], ["M9", 285.826, 11.800], ["M9", 285.826, 13.600], ["M9", 285.826, 15.400], ["M9", 285.826, 17.200],
  ["M9", 329.026, 2.800], ["M9", 329.026, 4.600], ["M9", 329.026, 6.400], ["M9", 329.026, 8.200], ["M9", 329.026, 10.000], ["M9", 329.026, 11.800], ["M9", 329.026, 13.600], ["M9", 329.026, 15.400], ["M9", 329.026, 17.200],
  ["M9", 372.226, 2.800], ["M9", 372.226, 4.600], ["M9", 372.226, 6.400], ["M9", 372.226, 8.200], ["M9", 372.226, 10.000], ["M9", 372.226, 11.800], ["M9", 372.226, 13.600], ["M9", 372.226, 15.400], ["M9", 372.226, 17.200],
  ["M9", 415.426, 2.800], ["M9", 415.426, 4.600], ["M9", 415.426, 6.400], ["M9", 415.426, 8.200], ["M9", 415.426, 10.000], ["M9", 415.426, 11.800], ["M9", 415.426, 13.600], ["M9", 415.426, 15.400], ["M9", 415.426, 17.200],
  ["M9", 458.626, 2.800], ["M9", 458.626, 4.600], ["M9", 458.626, 6.400], ["M9", 458.626, 8.200], ["M9", 458.626, 10.000], ["M9", 458.626, 11.800], ["M9", 458.626, 13.600], ["M9", 458.626, 15.400], ["M9", 458.626, 17.200],
  ["M9", 501.826, 2.800], ["M9", 501.826, 4.600], ["M9", 501.826, 6.400], ["M9", 501.826, 8.200], ["M9", 501.826, 10.000], ["M9", 501.826, 11.800], ["M9", 501.826, 13.600], ["M9", 501.826, 15.400], ["M9", 501.826, 17.200],
  ["M9", 545.026, 2.800], ["M9", 545.026, 4.600], ["M9", 545.026, 6.400], ["M9", 545.026, 8.200], ["M9", 545.026, 10.000], ["M9", 545.026, 11.800], ["M9", 545.026, 13.600], ["M9", 545.026, 15.400], ["M9", 545.026, 17.200],
  ["M9", 588.226, 2.800], ["M9", 588.226, 4.600], ["M9", 588.226, 6.400], ["M9", 588.226, 8.200], ["M9", 588.226, 10.000], ["M9", 588.226, 11.800], ["M9", 588.226, 13.600], ["M9", 588.226, 15.400], ["M9", 588.226, 17.200],
  ["M9", 631.426, 2.800], ["M9", 631.426, 4.600], ["M9", 631.426, 6.400], ["M9", 631.426, 8.200], ["M9", 631.426, 10.000], ["M9", 631.426, 11.800], ["M9", 631.426, 13.600], ["M9", 631.426, 15.400], ["M9", 631.426, 17.200],
  ["M9", 674.626, 2.800], ["M9", 674.626, 4.600], ["M9", 674.626, 6.400], ["M9", 674.626, 8.200], ["M9", 674.626, 10.000], ["M9", 674.626, 11.800], ["M9", 674.626, 13.600], ["M9", 674.626, 15.400], ["M9", 674.626, 17.200],
  ["M9", 717.826, 2.800], ["M9", 717.826, 4.600], ["M9", 717.826, 6.400], ["M9", 717.826, 8.200], ["M9", 717.826, 10.000], ["M9", 717.826, 11.800], ["M9", 717.826, 13.600], ["M9", 717.826, 15.400], ["M9", 717.826, 17.200],
  ["M9", 26.626, 43.064], ["M9", 26.626, 44.864], ["M9", 26.626, 46.664], ["M9", 26.626, 48.464], ["M9", 26.626, 50.264], ["M9", 26.626, 52.064], ["M9", 26.626, 53.864], ["M9", 26.626, 55.664], ["M9", 26.626, 57.464],
  ["M9", 69.826, 43.064], ["M9", 69.826, 44.864], ["M9", 69.826, 46.664], ["M9", 69.826, 48.464], ["M9", 69.826, 50.264], ["M9", 69.826, 52.064], ["M9", 69.826, 53.864], ["M9", 69.826, 55.664], ["M9", 69.826, 57.464],
  ["M9", 113.026, 43.064], ["M9", 113.026, 44.864], ["M9", 113.026, 46.664], ["M9", 113.026, 48.464], ["M9", 113.026, 50.264], ["M9", 113.026, 52.064], ["M9", 113.026, 53.864], ["M9", 113.026, 55.664], ["M9", 113.026, 57.464],
  ["M9", 156.226, 43.064], ["M9", 156.226, 44.864], ["M9", 156.226, 46.664], ["M9", 156.226, 48.464], ["M9", 156.226, 50.264], ["M9", 156.226, 52.064], ["M9", 156.226, 53.864], ["M9", 156.226, 55.664], ["M9", 156.226, 57.464],
  ["M9", 199.426, 43.064], ["M9", 199.426, 44.864], ["M9", 199.426, 46.664], ["M9", 199.426, 48.464], ["M9", 199.426, 50.264], ["M9", 199.426, 52.064], ["M9", 199.426, 53.864], ["M9", 199.426, 55.664], ["M9", 199.426, 57.464],
  ["M9", 242.626, 43.064], ["M9", 242.626, 44.864], ["M9", 242.626, 46.664], ["M9", 242.626, 48.464], ["M9", 242.626, 50.264], ["M9", 242.626, 52.064], ["M9", 242.626, 53.864], ["M9", 242.626, 55.664], ["M9", 242.626, 57.464],
  ["M9", 285.826, 43.064], ["M9", 285.826, 44.864], ["M9", 285.826, 46.664], ["M9", 285.826, 48.464], ["M9", 285.826, 50.264], ["M9", 285.826, 52.064], ["M9", 285.826, 53.864], ["M9", 285.826, 55.664], ["M9", 285.826, 57.464],
  ["M9", 329.026, 43.064], ["M9", 329.026, 44.864], ["M9", 329.026, 46.664], ["M9", 329.026, 48.464], ["M9", 329.026, 50.264], ["M9", 329.026, 52.064], ["M9", 329.026, 53.864], ["M9", 329.026, 55.664], ["M9", 329.026, 57.464],
  ["M9", 372.226, 43.064], ["M9", 372.226, 44.864], ["M9", 372.226, 46.664], ["M9", 372.226, 48.464], ["M9", 372.226, 50.264], ["M9", 372.226, 52.064], ["M9", 372.226, 53.864], ["M9", 372.226, 55.664], ["M9", 372.226, 57.464],
  ["M9", 415.426, 43.064], ["M9", 415.426, 44.864], ["M9", 415.426, 46.664], ["M9", 415.426, 48.464], ["M9", 415.426, 50.264], ["M9", 415.426, 52.064], ["M9", 415.426, 53.864], ["M9", 415.426, 55.664], ["M9", 415.426, 57.464],
  ["M9", 458.626, 43.064], ["M9", 458.626, 44.864], ["M9", 458.626, 46.664], ["M9", 458.626, 48.464], ["M9", 458.626, 50.264], ["M9", 458.626, 52.064], ["M9", 458.626, 53.864], ["M9", 458.626, 55.664], ["M9", 458.626, 57.464],
  ["M9", 501.826, 43.064], ["M9", 501.826, 44.864], ["M9", 501.826, 46.664], ["M9", 501.826, 48.464], ["M9", 501.826, 50.264], ["M9", 501.826, 52.064], ["M9", 501.826, 53.864], ["M9", 501.826, 55.664], ["M9", 501.826, 57.464],
  ["M9", 545.026, 43.064], ["M9", 545.026, 44.864], ["M9", 545.026, 46.664], ["M9", 545.026, 48.464], ["M9", 545.026, 50.264], ["M9", 545.026, 52.064], ["M9", 545.026, 53.864], ["M9", 545.026, 55.664], ["M9", 545.026, 57.464],
  ["M9", 588.226, 43.064], ["M9", 588.226, 44.864], ["M9", 588.226, 46.664], ["M9", 588.226, 48.464], ["M9", 588.226, 50.264], ["M9", 588.226, 52.064], ["M9", 588.226, 53.864], ["M9", 588.226, 55.664], ["M9", 588.226, 57.464],
  ["M9", 631.426, 43.064], ["M9", 631.426, 44.864], ["M9", 631.426, 46.664], ["M9", 631.426, 48.464], ["M9", 631.426, 50.264], ["M9", 631.426, 52.064], ["M9", 631.426, 53.864], ["M9", 631.426, 55.664], ["M9", 631.426, 57.464],
  ["M9", 674.626, 43.064], ["M9", 674.626, 44.864], ["M9", 674.626, 46.664], ["M9", 674.626, 48.464], ["M9", 674.626, 50.264], ["M9", 674.626, 52.064], ["M9", 674.626, 53.864], ["M9", 674.626, 55.664], ["M9", 674.626, 57.464],
  ["M9", 717.826, 43.064], ["M9", 717.826, 44.864], ["M9", 717.826, 46.664], ["M9", 717.826, 48.464], ["M9", 717.826, 50.264], ["M9", 717.826, 52.064], ["M9", 717.826, 53.864], ["M9", 717.826, 55.664], ["M9", 717.826, 57.464],
  ["M9", 26.626, 83.328], ["M9", 26.626, 85.128], ["M9", 26.626, 86.928], ["M9", 26.626, 88.728], ["M9", 26.626, 90.528], ["M9", 26.626, 92.328], ["M9", 26.626, 94.128], ["M9", 26.626, 95.928], ["M9", 26.626, 97.728],
  ["M9", 69.826, 83.328], ["M9", 69.826, 85.128], ["M9", 69.826, 86.928], ["M9", 69.826, 88.728], ["M9", 69.826, 90.528], ["M9", 69.826, 92.328], ["M9", 69.826, 94.128], ["M9", 69.826, 95.928], ["M9", 69.826, 97.728],
  ["M9", 113.026, 83.328], ["M9", 113.026, 85.128], ["M9", 113.026, 86.928], ["M9", 113.026, 88.728], ["M9", 113.026, 90.528], ["M9", 113.026, 92.328], ["M9", 113.026, 94.128], ["M9", 113.026, 95.928], ["M9", 113.026, 97.728],
  ["M9", 156.226, 83.328], ["M9", 156.226, 85.128], ["M9", 156.226, 86.928], ["M9", 156.226, 88.728], ["M9", 156.226, 90.528], ["M9", 156.226, 92.328], ["M9", 156.226, 94.128], ["M9", 156.226, 95.928], ["M9", 156.226, 97.728],
  ["M9", 199.426, 83.328], ["M9", 199.426, 85.128], ["M9", 199.426, 86.928], ["M9", 199.426, 88.728], ["M9", 199.426, 90.528], ["M9", 199.426, 92.328], ["M9", 199.426, 94.128], ["M9", 199.426, 95.928], ["M9", 199.426, 97.728],
  ["M9", 242.626, 83.328], ["M9", 242.626, 85.128], ["M9", 242.626, 86.928], ["M9", 242.626, 88.728], ["M9", 242.626, 90.528], ["M9", 242.626, 92.328], ["M9", 242.626, 94.128], ["M9", 242.626, 95.928], ["M9", 242.626, 97.728],
  ["M9", 285.826, 83.328], ["M9", 285.826, 85.128], ["M9", 285.826, 86.928], ["M9", 285.826, 88.728], ["M9", 285.826, 90.528], ["M9", 285.826, 92.328], ["M9", 285.826, 94.128], ["M9", 285.826, 95.928], ["M9", 285.826, 97.728],
  ["M9", 329.026, 83.328], ["M9", 329.026, 85.128], ["M9", 329.026, 86.928], ["M9", 329.026, 88.728], ["M9", 329.026, 90.528], ["M9", 329.026, 92.328], ["M9", 329.026, 94.128], ["M9", 329.026, 95.928], ["M9", 329.026, 97.728],
  ["M9", 372.226, 83.328], ["M9", 372.226, 85.128], ["M9", 372.226, 86.928], ["M9", 372.226, 88.728], ["M9", 372.226, 90.528], ["M9", 372.226, 92.328], ["M9", 372.226, 94.128], ["M9", 372.226, 95.928], ["M9", 372.226, 97.728],
  ["M9", 415.426, 83.328], ["M9", 415.426, 85.128], ["M9", 415.426, 86.928], ["M9", 415.426, 88.728], ["M9", 415.426, 90.528], ["M9", 415.426, 92.328], ["M9", 415.426, 94.128], ["M9", 415.426, 95.928], ["M9", 415.426, 97.728],
  ["M9", 458.626, 83.328], ["M9", 458.626, 85.128], ["M9", 458.626, 86.928], ["M9", 458.626, 88.728], ["M9", 458.626, 90.528], ["M9", 458.626, 92.328], ["M9", 458.626, 94.128], ["M9", 458.626, 95.928], ["M9", 458.626, 97.728],
  ["M9", 501.826, 83.328], ["M9", 501.826, 85.128], ["M9", 501.826, 86.928], ["M9", 501.826, 88.728], ["M9", 501.826, 90.528], ["M9", 501.826, 92.328], ["M9", 501.826, 94.128], ["M9", 501.826, 95.928], ["M9", 501.826, 97.728],
  ["M9", 545.026, 83.328], ["M9", 545.026, 85.128], ["M9", 545.026, 86.928], ["M9", 545.026, 88.728], ["M9", 545.026, 90.528], ["M9", 545.026, 92.328], ["M9", 545.026, 94.128], ["M9", 545.026, 95.928], ["M9", 545.026, 97.728],
  ["M9", 588.226, 83.328], ["M9", 588.226, 85.128], ["M9", 588.226, 86.928], ["M9", 588.226, 88.728], ["M9", 588.226, 90.528], ["M9", 588.226, 92.328], ["M9", 588.226, 94.128], ["M9", 588.226, 95.928], ["M9", 588.226, 97.728],
  ["M9", 631.426, 83.328], ["M9", 631.426, 85.128], ["M9", 631.426, 86.928], ["M9", 631.426, 88.728], ["M9", 631.426, 90.528], ["M9", 631.426, 92.328], ["M9", 631.426, 94.128], ["M9", 631.426, 95.928], ["M9", 631.426, 97.728],
  ["M9", 674.626, 83.328], ["M9", 674.626, 85.128], ["M9", 674.626, 86.928], ["M9", 674.626, 88.728], ["M9", 674.626, 90.528], ["M9", 674.626, 92.328], ["M9", 674.626, 94.128], ["M9", 674.626, 95.928], ["M9", 674.626, 97.728],
  ["M9", 717.826, 83.328], ["M9", 717.826, 85.128], ["M9", 717.826, 86.928], ["M9", 717.826, 88.728], ["M9", 717.826, 90.528], ["M9", 717.826, 92.328], ["M9", 717.826, 94.128], ["M9", 717.826, 95.928], ["M9", 717.826, 97.728],
]
# End of the written sources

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
