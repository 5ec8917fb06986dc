// ============================================================================
// kudu_quad.sv   lane-quad partition, four lanes and a spare
// ============================================================================

module kudu_quad
  import kudu_quad_pkg::*;
#(
  parameter int ELASTIC_DEPTH = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  quad_id,

  input  logic        rx_clk_0,
  input  logic        rx_rst_n_0,
  input  logic [31:0] rx_data_0,
  input  logic        rx_clk_1,
  input  logic        rx_rst_n_1,
  input  logic [31:0] rx_data_1,
  input  logic        rx_clk_2,
  input  logic        rx_rst_n_2,
  input  logic [31:0] rx_data_2,
  input  logic        rx_clk_3,
  input  logic        rx_rst_n_3,
  input  logic [31:0] rx_data_3,
  input  logic        rx_clk_4,
  input  logic        rx_rst_n_4,
  input  logic [31:0] rx_data_4,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] tx_data_0,
  output logic [31:0] tx_data_1,
  output logic [31:0] tx_data_2,
  output logic [31:0] tx_data_3,
  output logic [31:0] tx_data_4,

  input  logic        rx_release,
  output logic [4:0]  rx_lane_ready,
  output logic [4:0]  rx_lane_marker,
  output logic [4:0]  rx_lane_failed,
  input  logic [4:0]  rx_gather,
  input  logic        rx_deskew_hold,
  output logic        sb_valid,
  output logic        sb_align,
  output logic [63:0] sb_slice,
  output logic [2:0]  rx_spare_map,
  output logic [4:0]  rx_notice,

  input  logic        nb_valid,
  input  logic        nb_align,
  input  logic [63:0] nb_slice,
  input  logic [2:0]  nb_spare_map,
  input  logic [4:0]  nb_notice,
  output logic        tx_space,

  input  logic [4:0]  cfg_lane_disable,
  input  logic [2:0]  stat_select,
  output logic [15:0] stat_data,

  input  logic        scan_en,
  input  logic        test_mode,
  // The flow stitches the four chains through the quad, so the RTL leaves
  // scan_in open and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Test and reset
  // ==========================================================================

  logic       test_enable;
  logic       core_reset_n;
  logic [4:0] lane_disable;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = 4'd0;

  // ==========================================================================
  // Receive lanes
  // ==========================================================================

  logic [4:0]       rx_clk_lane;
  logic [4:0]       rx_rst_n_lane;
  logic [4:0][31:0] rx_data_lane;

  assign rx_clk_lane   = {rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign rx_rst_n_lane = {rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign rx_data_lane  = {rx_data_4, rx_data_3, rx_data_2, rx_data_1, rx_data_0};

  logic             release_row;
  logic [4:0]       gathered;
  logic             deskew_hold;
  logic             marker_row;
  logic             rows_started;
  logic [15:0]      rx_key;
  logic [4:0][15:0] head_slice;
  logic [4:0]       head_marker;
  logic [4:0]       member;
  logic [4:0]       gave_up;
  logic [4:0]       marker_held;
  logic [4:0]       relock;
  logic [4:0]       rx_locked;
  logic [4:0]       rx_in_reset;
  logic [4:0]       rx_marker_failed;
  logic [4:0]       rx_stall_failed;
  logic [4:0]       marker_error;
  logic [4:0]       lock_loss;
  logic [4:0]       overflow;

  for (genvar k = 0; k < 5; k++) begin : g_rx_lane
    rx_lane #(
      .ELASTIC_DEPTH (ELASTIC_DEPTH),
      .LANE          (2'(k)),
      .SPARE         (k == 4)
    ) u_rx_lane (
      .rx_clk         (rx_clk_lane[k]),
      .rx_rst_n       (rx_rst_n_lane[k]),
      .rx_data        (rx_data_lane[k]),
      .core_clk       (core_clk),
      .core_rst_n     (core_reset_n),
      .test_enable    (test_enable),
      .quad_id        (quad_id),
      .gathered       (gathered[k]),
      .deskew_hold    (deskew_hold),
      .release_row    (release_row),
      .marker_row     (marker_row),
      .rows_started   (rows_started),
      .lane_disable   (lane_disable[k]),
      .key            (rx_key),
      .relock_request (relock[k]),
      .head_slice     (head_slice[k]),
      .head_marker    (head_marker[k]),
      .member         (member[k]),
      .gave_up        (gave_up[k]),
      .marker_held    (marker_held[k]),
      .ready          (rx_lane_ready[k]),
      .marker         (rx_lane_marker[k]),
      .failed         (rx_lane_failed[k]),
      .locked         (rx_locked[k]),
      .in_reset       (rx_in_reset[k]),
      .marker_failed  (rx_marker_failed[k]),
      .stall_failed   (rx_stall_failed[k]),
      .marker_error   (marker_error[k]),
      .lock_loss      (lock_loss[k]),
      .overflow       (overflow[k])
    );
  end

  rx_steer u_rx_steer (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .rx_release     (rx_release),
    .rx_gather      (rx_gather),
    .rx_deskew_hold (rx_deskew_hold),
    .release_row    (release_row),
    .gathered       (gathered),
    .deskew_hold    (deskew_hold),
    .marker_row     (marker_row),
    .rows_started   (rows_started),
    .key            (rx_key),
    .head_slice     (head_slice),
    .head_marker    (head_marker),
    .member         (member),
    .gave_up        (gave_up),
    .marker_held    (marker_held),
    .relock         (relock),
    .sb_valid       (sb_valid),
    .sb_align       (sb_align),
    .sb_slice       (sb_slice),
    .rx_spare_map   (rx_spare_map),
    .rx_notice      (rx_notice)
  );

  // ==========================================================================
  // Transmit lanes
  // ==========================================================================

  logic [4:0][15:0] lane_slice;
  logic             lane_marker;
  logic [15:0]      tx_key;
  logic             write_low;
  logic             write_high;
  logic             write_allowed;
  logic [4:0]       lane_full;
  logic [4:0][5:0]  lane_used;
  logic [4:0]       lane_tx_running;
  logic [4:0]       underflow;
  logic [2:0]       tx_spare_map;
  logic             tx_reset_n;
  logic             transmitting;
  logic             read_word;
  logic [4:0]       lane_empty;
  logic [4:0]       lane_tx_active;
  logic [4:0][31:0] tx_data_lane;

  tx_steer u_tx_steer (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .quad_id         (quad_id),
    .nb_valid        (nb_valid),
    .nb_align        (nb_align),
    .nb_slice        (nb_slice),
    .nb_spare_map    (nb_spare_map),
    .nb_notice       (nb_notice),
    .tx_space        (tx_space),
    .spare_map       (tx_spare_map),
    .lane_slice      (lane_slice),
    .lane_marker     (lane_marker),
    .key             (tx_key),
    .write_low       (write_low),
    .write_high      (write_high),
    .write_allowed   (write_allowed),
    .lane_full       (lane_full),
    .lane_used       (lane_used),
    .lane_tx_running (lane_tx_running),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_reset_n      (tx_reset_n),
    .transmitting    (transmitting),
    .read_word       (read_word),
    .lane_empty      (lane_empty),
    .lane_tx_active  (lane_tx_active)
  );

  for (genvar k = 0; k < 5; k++) begin : g_tx_lane
    tx_lane u_tx_lane (
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n),
      .test_enable   (test_enable),
      .slice         (lane_slice[k]),
      .marker        (lane_marker),
      .key           (tx_key),
      .write_low     (write_low),
      .write_high    (write_high),
      .write_allowed (write_allowed),
      .full          (lane_full[k]),
      .used_frames   (lane_used[k]),
      .tx_running    (lane_tx_running[k]),
      .underflow     (underflow[k]),
      .tx_clk        (tx_clk),
      .tx_reset_n    (tx_reset_n),
      .transmitting  (transmitting),
      .read_word     (read_word),
      .empty         (lane_empty[k]),
      .active        (lane_tx_active[k]),
      .tx_data       (tx_data_lane[k])
    );
  end

  assign tx_data_0 = tx_data_lane[0];
  assign tx_data_1 = tx_data_lane[1];
  assign tx_data_2 = tx_data_lane[2];
  assign tx_data_3 = tx_data_lane[3];
  assign tx_data_4 = tx_data_lane[4];

  // ==========================================================================
  // Control and status
  // ==========================================================================

  quad_ctrl u_quad_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_reset_n     (core_reset_n),
    .quad_id          (quad_id),
    .cfg_lane_disable (cfg_lane_disable),
    .lane_disable     (lane_disable),
    .stat_select      (stat_select),
    .stat_data        (stat_data),
    .rx_failed        (rx_lane_failed),
    .rx_locked        (rx_locked),
    .rx_in_reset      (rx_in_reset),
    .rx_marker_failed (rx_marker_failed),
    .rx_stall_failed  (rx_stall_failed),
    .rx_gathered      (gathered),
    .rx_spare_map     (rx_spare_map),
    .tx_spare_map     (tx_spare_map),
    .tx_running       (lane_tx_running),
    .marker_error     (marker_error),
    .lock_loss        (lock_loss),
    .overflow         (overflow),
    .underflow        (underflow)
  );

endmodule
