// ============================================================================
// kudu_link.sv   link layer: deskew, SB check, NB frames, retry
// ============================================================================

module kudu_link (
  input  logic              core_clk,
  input  logic              core_rst_n,

  // accepted SB frames
  output logic              sb_pl_valid,
  output logic [2:0]        sb_pl_type,
  output logic [201:0]      sb_pl_payload,

  // transaction side
  input  logic [47:0]       credit_count,

  // read path
  input  logic              rd_valid,
  input  logic [191:0]      rd_data,
  input  logic [1:0]        rd_count,
  input  logic [5:0]        rd_tag,
  input  logic              rd_last,
  input  logic              rd_poison,
  output logic              rd_take,
  output logic              replay_active,
  output logic              store_full,
  output logic              link_up,

  // quads, receive
  input  logic [3:0][4:0]   quad_rx_lane_ready,
  input  logic [3:0][4:0]   quad_rx_lane_marker,
  input  logic [3:0][4:0]   quad_rx_lane_failed,
  input  logic [3:0]        quad_sb_valid,
  input  logic [3:0]        quad_sb_align,
  input  logic [3:0][63:0]  quad_sb_slice,
  input  logic [3:0][2:0]   quad_rx_spare_map,
  input  logic [3:0][4:0]   quad_rx_notice,
  output logic [3:0]        quad_rx_release,
  output logic [3:0][4:0]   quad_rx_gather,
  output logic [3:0]        quad_rx_deskew_hold,

  // quads, transmit
  input  logic [3:0]        quad_tx_space,
  output logic [3:0]        quad_nb_valid,
  output logic [3:0]        quad_nb_align,
  output logic [3:0][63:0]  quad_nb_slice,
  output logic [3:0][2:0]   quad_nb_spare_map,
  output logic [3:0][4:0]   quad_nb_notice,

  // configuration and status
  input  logic              cfg_link_enable,
  input  logic [11:0]       cfg_replay_timeout,
  output logic              link_down,
  output logic              evt_link_down,
  output logic              evt_lane_fail,
  output logic [19:0]       sb_lane_failed,
  output logic [19:0]       nb_lane_failed,
  output logic [11:0]       sb_spare_map,
  output logic [11:0]       nb_spare_map,
  output logic [7:0]        replay_loop_max,
  output logic [15:0]       cnt_sb_crc_error,
  output logic [15:0]       cnt_sb_seq_error,
  output logic [15:0]       cnt_sb_retry_request,
  output logic [15:0]       cnt_nb_replay,
  output logic [15:0]       cnt_lane_fail
);

  logic              link_enable;
  logic              clear;

  // top receive register
  logic [3:0][4:0]   rx_lane_ready;
  logic [3:0][4:0]   rx_lane_marker;
  logic [3:0][4:0]   rx_lane_failed;
  logic [3:0]        rx_sb_valid;
  logic [3:0]        rx_sb_align;
  logic [3:0][63:0]  rx_sb_slice;
  logic [3:0][2:0]   rx_spare_map;
  logic [3:0][4:0]   rx_notice;
  logic [3:0]        rx_tx_space;
  logic              tx_space;

  // SB check
  logic [7:0]        early_ack;
  logic              ack_valid;
  logic [7:0]        ack;
  logic              replay_request;
  logic [7:0]        expected;
  logic [2:0]        retry_count;
  logic              align_row;
  logic              control_valid;
  logic [19:0]       control_failed;
  logic              control_link_down;
  logic              deskewed;

  // link state
  logic              sb_drop;
  logic [3:0][2:0]   nb_map_next;
  logic              rollback;

  // retry store
  logic              allocate;
  logic              write_valid;
  logic [255:0]      write_frame;
  logic              replay_take;
  logic              replay_valid;
  logic              replay_first;
  logic [255:0]      replay_frame;
  logic [7:0]        next_seq;
  logic              replay_begin;
  logic              replay_start;
  logic              request_begin;

  // NB pipeline
  logic              sel_valid;
  logic              sel_align;
  logic              sel_first;
  logic [255:0]      sel_frame;
  logic              out_valid;
  logic              out_align;
  logic [255:0]      out_frame;

  // ------------------------------------------------------------------------
  // Link enable
  // ------------------------------------------------------------------------
  // A disabled link holds every link unit in reset. Counters keep counting.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable <= 1'b0;
    end else begin
      link_enable <= cfg_link_enable;
    end
  end

  assign clear = ~link_enable;

  // ------------------------------------------------------------------------
  // Top receive register
  // ------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_lane_ready  <= '0;
      rx_lane_marker <= '0;
      rx_lane_failed <= '0;
      rx_sb_valid    <= '0;
      rx_sb_align    <= '0;
      rx_spare_map   <= '0;
      rx_notice      <= '0;
      rx_tx_space    <= '0;
    end else begin
      rx_lane_ready  <= quad_rx_lane_ready;
      rx_lane_marker <= quad_rx_lane_marker;
      rx_lane_failed <= quad_rx_lane_failed;
      rx_sb_valid    <= quad_sb_valid;
      rx_sb_align    <= quad_sb_align;
      rx_spare_map   <= quad_rx_spare_map;
      rx_notice      <= quad_rx_notice;
      rx_tx_space    <= quad_tx_space;
    end
  end

  always_ff @(posedge core_clk) begin
    rx_sb_slice <= quad_sb_slice;
  end

  assign tx_space = &rx_tx_space;

  // ------------------------------------------------------------------------
  // Deskew
  // ------------------------------------------------------------------------
  deskew_ctrl u_deskew_ctrl (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .clear       (clear),
    .lane_ready  (rx_lane_ready),
    .lane_marker (rx_lane_marker),
    .lane_failed (rx_lane_failed),
    .deskew_hold (quad_rx_deskew_hold),
    .gather      (quad_rx_gather),
    .release_row (quad_rx_release),
    .deskewed    (deskewed)
  );

  // ------------------------------------------------------------------------
  // SB frames
  // ------------------------------------------------------------------------
  sb_frame u_sb_frame (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .clear                (clear),
    .rx_valid             (rx_sb_valid),
    .rx_align             (rx_sb_align),
    .rx_slice             (rx_sb_slice),
    .drop                 (sb_drop),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .early_ack            (early_ack),
    .ack_valid            (ack_valid),
    .ack                  (ack),
    .replay_request       (replay_request),
    .sb_pl_valid          (sb_pl_valid),
    .sb_pl_type           (sb_pl_type),
    .sb_pl_payload        (sb_pl_payload),
    .expected             (expected),
    .retry_count          (retry_count),
    .align_row            (align_row),
    .control_valid        (control_valid),
    .control_failed       (control_failed),
    .control_link_down    (control_link_down),
    .cnt_sb_crc_error     (cnt_sb_crc_error),
    .cnt_sb_seq_error     (cnt_sb_seq_error),
    .cnt_sb_retry_request (cnt_sb_retry_request)
  );

  // ------------------------------------------------------------------------
  // Lane sparing and link state
  // ------------------------------------------------------------------------
  link_state u_link_state (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .sb_failed         (rx_lane_failed),
    .rx_spare_map      (rx_spare_map),
    .rx_notice         (rx_notice),
    .deskewed          (deskewed),
    .good_frame        (ack_valid),
    .align_row         (align_row),
    .control_valid     (control_valid),
    .control_failed    (control_failed),
    .control_link_down (control_link_down),
    .align_selected    (sel_valid & sel_align),
    .sb_drop           (sb_drop),
    .nb_map_next       (nb_map_next),
    .rollback          (rollback),
    .link_up           (link_up),
    .link_down         (link_down),
    .evt_link_down     (evt_link_down),
    .evt_lane_fail     (evt_lane_fail),
    .sb_lane_failed    (sb_lane_failed),
    .nb_lane_failed    (nb_lane_failed),
    .sb_spare_map      (sb_spare_map),
    .nb_spare_map      (nb_spare_map),
    .cnt_lane_fail     (cnt_lane_fail)
  );

  // ------------------------------------------------------------------------
  // Retry store
  // ------------------------------------------------------------------------
  retry_store u_retry_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .early_ack      (early_ack),
    .ack_valid      (ack_valid),
    .ack            (ack),
    .replay_request (replay_request),
    .rollback       (rollback),
    .allocate       (allocate),
    .write_valid    (write_valid),
    .write_frame    (write_frame),
    .replay_take    (replay_take),
    .replay_valid   (replay_valid),
    .replay_first   (replay_first),
    .replay_frame   (replay_frame),
    .next_seq       (next_seq),
    .replay_busy    (replay_active),
    .replay_start   (replay_start),
    .store_full     (store_full),
    .replay_begin   (replay_begin),
    .request_begin  (request_begin)
  );

  replay_meter u_replay_meter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request_begin   (request_begin),
    .replay_begin    (replay_begin),
    .sel_first       (sel_first),
    .replay_loop_max (replay_loop_max),
    .cnt_nb_replay   (cnt_nb_replay)
  );

  // ------------------------------------------------------------------------
  // NB frames
  // ------------------------------------------------------------------------
  nb_frame u_nb_frame (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (clear),
    .tx_space     (tx_space),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_count     (rd_count),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last),
    .rd_poison    (rd_poison),
    .rd_take      (rd_take),
    .credit_count (credit_count),
    .lane_map     (nb_spare_map),
    .failed_mask  (sb_lane_failed),
    .link_down    (link_down),
    .next_seq     (next_seq),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_frame (replay_frame),
    .replay_busy  (replay_active),
    .replay_start (replay_start),
    .store_full   (store_full),
    .replay_take  (replay_take),
    .allocate     (allocate),
    .write_valid  (write_valid),
    .write_frame  (write_frame),
    .sel_valid    (sel_valid),
    .sel_align    (sel_align),
    .sel_first    (sel_first),
    .sel_frame    (sel_frame)
  );

  nb_crc u_nb_crc (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (clear),
    .sel_valid    (sel_valid),
    .sel_align    (sel_align),
    .sel_frame    (sel_frame),
    .ack_expected (expected),
    .retry_count  (retry_count),
    .out_valid    (out_valid),
    .out_align    (out_align),
    .out_frame    (out_frame)
  );

  // ------------------------------------------------------------------------
  // Top send register
  // ------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      quad_nb_valid     <= '0;
      quad_nb_align     <= '0;
      quad_nb_spare_map <= '0;
      quad_nb_notice    <= '0;
    end else begin
      quad_nb_valid     <= {4{out_valid}};
      quad_nb_align     <= {4{out_align}};
      quad_nb_spare_map <= nb_map_next;
      quad_nb_notice    <= sb_lane_failed;
    end
  end

  always_ff @(posedge core_clk) begin
    quad_nb_slice <= out_frame;
  end

endmodule
