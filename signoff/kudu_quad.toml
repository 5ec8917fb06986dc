# ============================================================================
# kudu_quad.toml   sign-off configuration of the lane-quad partition
# ============================================================================

include = "signoff/kudu_quad.limits.toml"
design  = "designs/kudu_quad.json"
patience = 3

[files]
synth = "build/flow/kudu_quad/results/asap7/kudu_quad/base/1_2_yosys.v"
odb   = "build/flow/kudu_quad/results/asap7/kudu_quad/eco/6_final.odb"
gds   = "build/flow/kudu_quad/results/asap7/kudu_quad/eco/6_final.gds"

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

# Core interface: the top keeps 640 ps for its flop and the wire along the strip,
# and 23 ps go to the OCV of the clock paths that the two flops do not share
[[timing.port]]
name      = ["rx_*", "sb_*", "nb_*", "tx_space", "cfg_*", "stat_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.663]
output_ns = [0.0, 0.663]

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["g_rx_lane[*].u_rx_lane.write_gray",
          "g_rx_lane[*].u_rx_lane.read_gray",
          "g_tx_lane[*].u_tx_lane.write_gray",
          "g_tx_lane[*].u_tx_lane.read_gray",
          "g_tx_lane[*].u_tx_lane.write_pointer",
          "g_tx_lane[*].u_tx_lane.read_pointer"]
reason = "Gray-coded elastic buffer and gearbox pointers, each bit into its own kudu_sync. The top bit of a Gray count equals the top bit of its binary count, so synthesis merges the two flops and a transmit lane can show write_pointer[4] or read_pointer[4] as the source."

# Toggles and lock status
[[crossing]]
scheme = "synchroniser"
from   = ["g_rx_lane[*].u_rx_lane.relock_toggle",
          "g_tx_lane[*].u_tx_lane.underflow_toggle",
          "g_rx_lane[*].u_rx_lane.aligned",
          "g_rx_lane[*].u_rx_lane.lock_held"]
reason = "One-bit toggles and lock status levels, each into its own kudu_sync. The far side acts only on the edges of a toggle, and the lock levels change only when a lane locks or loses its lock."

# Reset status
[[crossing]]
scheme = "synchroniser"
from   = ["g_rx_lane[*].u_rx_lane.u_rx_reset_sync.retime_stage",
          "u_tx_steer.u_tx_reset_sync.retime_stage",
          "u_quad_ctrl.core_reset_n"]
reason = "Each side of a lane FIFO sees the synchronized reset of the other domain through a kudu_sync and holds its pointers at their first value while either side is in reset. u_quad_ctrl.core_reset_n is the port flop of the core reset."

# Lane resets
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n_*", "tx_rst_n"]
to     = ["g_rx_lane[*].u_rx_lane.u_rx_reset_sync.sync_stage",
          "u_tx_steer.u_tx_reset_sync.sync_stage"]
reason = "The PHY lane resets enter the quad raw and drive only the asynchronous clear of their own kudu_reset_sync, which releases them on the lane clock."

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["g_rx_lane[*].u_rx_lane.g_word[*].word_q"]
reason = "Elastic buffer words are written on rx_clk and read at the head on core_clk. The head counts as held only once the write pointer through g_write_gray_sync has passed it, and the marker, notice, discard and release logic is gated by that. sb_slice has no enable, so it also samples heads that are not held. Such values leave only with sb_valid low or in the column of a lane outside the gather, whose frames the top drops. An overrun can rewrite the head while it is read. Each word carries the lap it was written in, and the lap bit of the slot taken is read once more a cycle later through u_lap_sync, so a rewritten head is always counted as an overflow."

[[crossing]]
scheme = "qualified"
from   = ["g_tx_lane[*].u_tx_lane.g_word[*].word_q"]
to     = ["g_tx_lane[*].u_tx_lane.tx_data"]
reason = "Gearbox words are written on core_clk and loaded into tx_data only while no lane is empty by its write pointer through g_write_gray_sync. The writer stops when the read pointer through g_read_gray_sync shows the FIFO full, so a word is not rewritten while it can be read."

# Quad number
[[crossing]]
scheme = "static"
from   = ["quad_id"]
reason = "quad_id is tied to a constant at the top for each placed quad and does not change after power-up, so the marker match, the transmit markers and the status mux read it without a synchronizer."
