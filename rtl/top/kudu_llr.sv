// ============================================================================
// kudu_llr.sv   Kudu-LLR top level
// ============================================================================

module kudu_llr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  output logic        reg_irq,
  output logic        reg_phase,

  // AXI4-Lite, register clock
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // PHY receive lanes, L = 5Q+k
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
  input  logic        rx_clk_5,
  input  logic        rx_rst_n_5,
  input  logic [31:0] rx_data_5,
  input  logic        rx_clk_6,
  input  logic        rx_rst_n_6,
  input  logic [31:0] rx_data_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_7,
  input  logic [31:0] rx_data_7,
  input  logic        rx_clk_8,
  input  logic        rx_rst_n_8,
  input  logic [31:0] rx_data_8,
  input  logic        rx_clk_9,
  input  logic        rx_rst_n_9,
  input  logic [31:0] rx_data_9,
  input  logic        rx_clk_10,
  input  logic        rx_rst_n_10,
  input  logic [31:0] rx_data_10,
  input  logic        rx_clk_11,
  input  logic        rx_rst_n_11,
  input  logic [31:0] rx_data_11,
  input  logic        rx_clk_12,
  input  logic        rx_rst_n_12,
  input  logic [31:0] rx_data_12,
  input  logic        rx_clk_13,
  input  logic        rx_rst_n_13,
  input  logic [31:0] rx_data_13,
  input  logic        rx_clk_14,
  input  logic        rx_rst_n_14,
  input  logic [31:0] rx_data_14,
  input  logic        rx_clk_15,
  input  logic        rx_rst_n_15,
  input  logic [31:0] rx_data_15,
  input  logic        rx_clk_16,
  input  logic        rx_rst_n_16,
  input  logic [31:0] rx_data_16,
  input  logic        rx_clk_17,
  input  logic        rx_rst_n_17,
  input  logic [31:0] rx_data_17,
  input  logic        rx_clk_18,
  input  logic        rx_rst_n_18,
  input  logic [31:0] rx_data_18,
  input  logic        rx_clk_19,
  input  logic        rx_rst_n_19,
  input  logic [31:0] rx_data_19,

  // PHY transmit
  input  logic        tx_clk_0,
  input  logic        tx_rst_n_0,
  input  logic        tx_clk_1,
  input  logic        tx_rst_n_1,
  input  logic        tx_clk_2,
  input  logic        tx_rst_n_2,
  input  logic        tx_clk_3,
  input  logic        tx_rst_n_3,
  output logic [31:0] tx_data_0,
  output logic [31:0] tx_data_1,
  output logic [31:0] tx_data_2,
  output logic [31:0] tx_data_3,
  output logic [31:0] tx_data_4,
  output logic [31:0] tx_data_5,
  output logic [31:0] tx_data_6,
  output logic [31:0] tx_data_7,
  output logic [31:0] tx_data_8,
  output logic [31:0] tx_data_9,
  output logic [31:0] tx_data_10,
  output logic [31:0] tx_data_11,
  output logic [31:0] tx_data_12,
  output logic [31:0] tx_data_13,
  output logic [31:0] tx_data_14,
  output logic [31:0] tx_data_15,
  output logic [31:0] tx_data_16,
  output logic [31:0] tx_data_17,
  output logic [31:0] tx_data_18,
  output logic [31:0] tx_data_19,

  // memory controller channel 0
  output logic        mc0_cmd_valid,
  input  logic        mc0_cmd_ready,
  output logic        mc0_cmd_write,
  output logic [33:0] mc0_cmd_addr,
  output logic [4:0]  mc0_cmd_tag,
  output logic        mc0_wdata_valid,
  input  logic        mc0_wdata_ready,
  output logic [63:0] mc0_wdata_data,
  output logic        mc0_wdata_last,
  input  logic        mc0_rdata_valid,
  input  logic [63:0] mc0_rdata_data,
  input  logic [4:0]  mc0_rdata_tag,
  input  logic        mc0_rdata_last,
  input  logic        mc0_rdata_uerr,

  // memory controller channel 1
  output logic        mc1_cmd_valid,
  input  logic        mc1_cmd_ready,
  output logic        mc1_cmd_write,
  output logic [33:0] mc1_cmd_addr,
  output logic [4:0]  mc1_cmd_tag,
  output logic        mc1_wdata_valid,
  input  logic        mc1_wdata_ready,
  output logic [63:0] mc1_wdata_data,
  output logic        mc1_wdata_last,
  input  logic        mc1_rdata_valid,
  input  logic [63:0] mc1_rdata_data,
  input  logic [4:0]  mc1_rdata_tag,
  input  logic        mc1_rdata_last,
  input  logic        mc1_rdata_uerr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic       reg_clk;
  logic       core_sync_rst_n;
  logic       top_rst_n;
  logic [3:0] quad_rst_n;
  logic       reg_sync_rst_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .reg_clk         (reg_clk),
    .reg_phase       (reg_phase),
    .core_sync_rst_n (core_sync_rst_n),
    .top_rst_n       (top_rst_n),
    .quad_rst_n      (quad_rst_n),
    .reg_sync_rst_n  (reg_sync_rst_n)
  );

  // clock gates open whenever scan_en or test_mode is set
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // ------------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------------
  // SB payload
  logic              sb_pl_valid;
  logic [2:0]        sb_pl_type;
  logic [201:0]      sb_pl_payload;
  logic [47:0]       credit_count;

  // read path
  logic              rd_valid;
  logic [191:0]      rd_data;
  logic [1:0]        rd_count;
  logic [5:0]        rd_tag;
  logic              rd_last;
  logic              rd_poison;
  logic              rd_take;
  logic              replay_active;
  logic              store_full;
  logic              link_up;

  // quad bundles
  logic [3:0][4:0]   quad_rx_lane_ready;
  logic [3:0][4:0]   quad_rx_lane_marker;
  logic [3:0][4:0]   quad_rx_lane_failed;
  logic [3:0]        quad_sb_valid;
  logic [3:0]        quad_sb_align;
  logic [3:0][63:0]  quad_sb_slice;
  logic [3:0][2:0]   quad_rx_spare_map;
  logic [3:0][4:0]   quad_rx_notice;
  logic [3:0]        quad_rx_release;
  logic [3:0][4:0]   quad_rx_gather;
  logic [3:0]        quad_rx_deskew_hold;
  logic [3:0]        quad_tx_space;
  logic [3:0]        quad_nb_valid;
  logic [3:0]        quad_nb_align;
  logic [3:0][63:0]  quad_nb_slice;
  logic [3:0][2:0]   quad_nb_spare_map;
  logic [3:0][4:0]   quad_nb_notice;
  logic [3:0][4:0]   quad_lane_disable;
  logic [3:0][2:0]   quad_stat_select;
  logic [3:0][15:0]  quad_stat_data;

  // configuration and status
  logic              cfg_link_enable;
  logic [11:0]       cfg_replay_timeout;
  logic [19:0]       cfg_lane_disable;
  logic [2:0]        stat_select;
  logic [3:0][15:0]  stat_data;
  logic              link_down;
  logic              evt_link_down;
  logic              evt_lane_fail;
  logic [19:0]       sb_lane_failed;
  logic [19:0]       nb_lane_failed;
  logic [11:0]       sb_spare_map;
  logic [11:0]       nb_spare_map;
  logic [7:0]        replay_loop_max;
  logic [15:0]       cnt_sb_crc_error;
  logic [15:0]       cnt_sb_seq_error;
  logic [15:0]       cnt_sb_retry_request;
  logic [15:0]       cnt_nb_replay;
  logic [15:0]       cnt_lane_fail;
  logic              evt_cmd_overflow;
  logic              evt_wdata_overflow;
  logic              evt_rdata_error;

  // transaction side
  logic [1:0]        read_hold;
  logic [1:0]        tracker_full;
  logic [1:0][4:0]   tracker_entry;
  logic [1:0]        tracker_alloc;
  logic [1:0][5:0]   tracker_host_tag;
  logic [1:0]        read_credit_return;
  logic [1:0][4:0]   return_tag;
  logic [1:0]        return_valid;
  logic [1:0]        return_last;
  logic [1:0]        return_uerr;
  logic [1:0][191:0] window_data;
  logic [1:0]        window_valid;
  logic [1:0]        window_pop;
  logic [1:0]        mc_cmd_valid;
  logic [1:0]        mc_cmd_ready;
  logic [1:0]        mc_cmd_write;
  logic [1:0][33:0]  mc_cmd_addr;
  logic [1:0][4:0]   mc_cmd_tag;
  logic [1:0]        mc_wdata_valid;
  logic [1:0]        mc_wdata_ready;
  logic [1:0][63:0]  mc_wdata_data;
  logic [1:0]        mc_wdata_last;

  // ------------------------------------------------------------------------
  // Register block
  // ------------------------------------------------------------------------
  csr u_csr (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_sync_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .core_sync_rst_n      (core_sync_rst_n),
    .reg_phase            (reg_phase),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .reg_irq              (reg_irq),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_lane_disable     (cfg_lane_disable),
    .stat_select          (stat_select),
    .stat_data            (stat_data),
    .link_up              (link_up),
    .link_down            (link_down),
    .sb_lane_failed       (sb_lane_failed),
    .nb_lane_failed       (nb_lane_failed),
    .sb_spare_map         (sb_spare_map),
    .nb_spare_map         (nb_spare_map),
    .replay_loop_max      (replay_loop_max),
    .cnt_sb_crc_error     (cnt_sb_crc_error),
    .cnt_sb_seq_error     (cnt_sb_seq_error),
    .cnt_sb_retry_request (cnt_sb_retry_request),
    .cnt_nb_replay        (cnt_nb_replay),
    .cnt_lane_fail        (cnt_lane_fail),
    .credit_count         (credit_count),
    .read_hold            (read_hold),
    .evt_link_down        (evt_link_down),
    .evt_lane_fail        (evt_lane_fail),
    .evt_cmd_overflow     (evt_cmd_overflow),
    .evt_wdata_overflow   (evt_wdata_overflow),
    .evt_rdata_error      (evt_rdata_error)
  );

  // quad configuration and status, registered on the top side
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      quad_lane_disable <= '0;
      quad_stat_select  <= '0;
      stat_data         <= '0;
    end else begin
      quad_lane_disable <= cfg_lane_disable;
      quad_stat_select  <= {4{stat_select}};
      stat_data         <= quad_stat_data;
    end
  end

  // ------------------------------------------------------------------------
  // Link
  // ------------------------------------------------------------------------
  kudu_link u_link (
    .core_clk             (core_clk),
    .core_rst_n           (top_rst_n),
    .sb_pl_valid          (sb_pl_valid),
    .sb_pl_type           (sb_pl_type),
    .sb_pl_payload        (sb_pl_payload),
    .credit_count         (credit_count),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_count             (rd_count),
    .rd_tag               (rd_tag),
    .rd_last              (rd_last),
    .rd_poison            (rd_poison),
    .rd_take              (rd_take),
    .replay_active        (replay_active),
    .store_full           (store_full),
    .link_up              (link_up),
    .quad_rx_lane_ready   (quad_rx_lane_ready),
    .quad_rx_lane_marker  (quad_rx_lane_marker),
    .quad_rx_lane_failed  (quad_rx_lane_failed),
    .quad_sb_valid        (quad_sb_valid),
    .quad_sb_align        (quad_sb_align),
    .quad_sb_slice        (quad_sb_slice),
    .quad_rx_spare_map    (quad_rx_spare_map),
    .quad_rx_notice       (quad_rx_notice),
    .quad_rx_release      (quad_rx_release),
    .quad_rx_gather       (quad_rx_gather),
    .quad_rx_deskew_hold  (quad_rx_deskew_hold),
    .quad_tx_space        (quad_tx_space),
    .quad_nb_valid        (quad_nb_valid),
    .quad_nb_align        (quad_nb_align),
    .quad_nb_slice        (quad_nb_slice),
    .quad_nb_spare_map    (quad_nb_spare_map),
    .quad_nb_notice       (quad_nb_notice),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .link_down            (link_down),
    .evt_link_down        (evt_link_down),
    .evt_lane_fail        (evt_lane_fail),
    .sb_lane_failed       (sb_lane_failed),
    .nb_lane_failed       (nb_lane_failed),
    .sb_spare_map         (sb_spare_map),
    .nb_spare_map         (nb_spare_map),
    .replay_loop_max      (replay_loop_max),
    .cnt_sb_crc_error     (cnt_sb_crc_error),
    .cnt_sb_seq_error     (cnt_sb_seq_error),
    .cnt_sb_retry_request (cnt_sb_retry_request),
    .cnt_nb_replay        (cnt_nb_replay),
    .cnt_lane_fail        (cnt_lane_fail)
  );

  // ------------------------------------------------------------------------
  // Link clear of the transaction units
  // ------------------------------------------------------------------------
  // Registered from LINK_ENABLE as in the link, so that both sides clear and
  // restart in the same cycle.
  logic link_clear;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      link_clear <= 1'b1;
    end else begin
      link_clear <= ~cfg_link_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Commands and write data
  // ------------------------------------------------------------------------
  sb_decode u_sb_decode (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .clear              (link_clear),
    .test_enable        (test_enable),
    .sb_pl_valid        (sb_pl_valid),
    .sb_pl_type         (sb_pl_type),
    .sb_pl_payload      (sb_pl_payload),
    .read_hold          (read_hold),
    .tracker_full       (tracker_full),
    .tracker_alloc      (tracker_alloc),
    .tracker_entry      (tracker_entry),
    .tracker_host_tag   (tracker_host_tag),
    .read_credit_return (read_credit_return),
    .credit_count       (credit_count),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_cmd_write       (mc_cmd_write),
    .mc_cmd_addr        (mc_cmd_addr),
    .mc_cmd_tag         (mc_cmd_tag),
    .mc_wdata_valid     (mc_wdata_valid),
    .mc_wdata_ready     (mc_wdata_ready),
    .mc_wdata_data      (mc_wdata_data),
    .mc_wdata_last      (mc_wdata_last),
    .evt_cmd_overflow   (evt_cmd_overflow),
    .evt_wdata_overflow (evt_wdata_overflow)
  );

  assign mc0_cmd_valid   = mc_cmd_valid[0];
  assign mc0_cmd_write   = mc_cmd_write[0];
  assign mc0_cmd_addr    = mc_cmd_addr[0];
  assign mc0_cmd_tag     = mc_cmd_tag[0];
  assign mc0_wdata_valid = mc_wdata_valid[0];
  assign mc0_wdata_data  = mc_wdata_data[0];
  assign mc0_wdata_last  = mc_wdata_last[0];
  assign mc1_cmd_valid   = mc_cmd_valid[1];
  assign mc1_cmd_write   = mc_cmd_write[1];
  assign mc1_cmd_addr    = mc_cmd_addr[1];
  assign mc1_cmd_tag     = mc_cmd_tag[1];
  assign mc1_wdata_valid = mc_wdata_valid[1];
  assign mc1_wdata_data  = mc_wdata_data[1];
  assign mc1_wdata_last  = mc_wdata_last[1];

  assign mc_cmd_ready   = {mc1_cmd_ready, mc0_cmd_ready};
  assign mc_wdata_ready = {mc1_wdata_ready, mc0_wdata_ready};

  // ------------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------------
  read_buffer u_read_buffer_0 (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .test_enable   (test_enable),
    .rdata_valid   (mc0_rdata_valid),
    .rdata_data    (mc0_rdata_data),
    .rdata_tag     (mc0_rdata_tag),
    .rdata_last    (mc0_rdata_last),
    .rdata_uerr    (mc0_rdata_uerr),
    .return_valid  (return_valid[0]),
    .return_tag    (return_tag[0]),
    .return_last   (return_last[0]),
    .return_uerr   (return_uerr[0]),
    .replay_active (replay_active),
    .store_full    (store_full),
    .link_up       (link_up),
    .window_data   (window_data[0]),
    .window_valid  (window_valid[0]),
    .window_pop    (window_pop[0]),
    .read_hold     (read_hold[0])
  );

  read_buffer u_read_buffer_1 (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .test_enable   (test_enable),
    .rdata_valid   (mc1_rdata_valid),
    .rdata_data    (mc1_rdata_data),
    .rdata_tag     (mc1_rdata_tag),
    .rdata_last    (mc1_rdata_last),
    .rdata_uerr    (mc1_rdata_uerr),
    .return_valid  (return_valid[1]),
    .return_tag    (return_tag[1]),
    .return_last   (return_last[1]),
    .return_uerr   (return_uerr[1]),
    .replay_active (replay_active),
    .store_full    (store_full),
    .link_up       (link_up),
    .window_data   (window_data[1]),
    .window_valid  (window_valid[1]),
    .window_pop    (window_pop[1]),
    .read_hold     (read_hold[1])
  );

  read_tracker u_read_tracker (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .clear              (link_clear),
    .test_enable        (test_enable),
    .alloc_valid        (tracker_alloc),
    .alloc_entry        (tracker_entry),
    .alloc_host_tag     (tracker_host_tag),
    .tracker_full       (tracker_full),
    .return_valid       (return_valid),
    .return_tag         (return_tag),
    .return_last        (return_last),
    .return_uerr        (return_uerr),
    .window_data        (window_data),
    .window_valid       (window_valid),
    .window_pop         (window_pop),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_count           (rd_count),
    .rd_tag             (rd_tag),
    .rd_last            (rd_last),
    .rd_poison          (rd_poison),
    .rd_take            (rd_take),
    .read_credit_return (read_credit_return),
    .evt_rdata_error    (evt_rdata_error)
  );

  // ------------------------------------------------------------------------
  // Quads
  // ------------------------------------------------------------------------
  kudu_quad u_quad_0 (
    .core_clk         (core_clk),
    .core_rst_n       (quad_rst_n[0]),
    .quad_id          (2'd0),
    .rx_clk_0         (rx_clk_0),
    .rx_rst_n_0       (rx_rst_n_0),
    .rx_data_0        (rx_data_0),
    .rx_clk_1         (rx_clk_1),
    .rx_rst_n_1       (rx_rst_n_1),
    .rx_data_1        (rx_data_1),
    .rx_clk_2         (rx_clk_2),
    .rx_rst_n_2       (rx_rst_n_2),
    .rx_data_2        (rx_data_2),
    .rx_clk_3         (rx_clk_3),
    .rx_rst_n_3       (rx_rst_n_3),
    .rx_data_3        (rx_data_3),
    .rx_clk_4         (rx_clk_4),
    .rx_rst_n_4       (rx_rst_n_4),
    .rx_data_4        (rx_data_4),
    .tx_clk           (tx_clk_0),
    .tx_rst_n         (tx_rst_n_0),
    .tx_data_0        (tx_data_0),
    .tx_data_1        (tx_data_1),
    .tx_data_2        (tx_data_2),
    .tx_data_3        (tx_data_3),
    .tx_data_4        (tx_data_4),
    .rx_release       (quad_rx_release[0]),
    .rx_lane_ready    (quad_rx_lane_ready[0]),
    .rx_lane_marker   (quad_rx_lane_marker[0]),
    .rx_lane_failed   (quad_rx_lane_failed[0]),
    .rx_gather        (quad_rx_gather[0]),
    .rx_deskew_hold   (quad_rx_deskew_hold[0]),
    .sb_valid         (quad_sb_valid[0]),
    .sb_align         (quad_sb_align[0]),
    .sb_slice         (quad_sb_slice[0]),
    .rx_spare_map     (quad_rx_spare_map[0]),
    .rx_notice        (quad_rx_notice[0]),
    .nb_valid         (quad_nb_valid[0]),
    .nb_align         (quad_nb_align[0]),
    .nb_slice         (quad_nb_slice[0]),
    .nb_spare_map     (quad_nb_spare_map[0]),
    .nb_notice        (quad_nb_notice[0]),
    .tx_space         (quad_tx_space[0]),
    .cfg_lane_disable (quad_lane_disable[0]),
    .stat_select      (quad_stat_select[0]),
    .stat_data        (quad_stat_data[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  kudu_quad u_quad_1 (
    .core_clk         (core_clk),
    .core_rst_n       (quad_rst_n[1]),
    .quad_id          (2'd1),
    .rx_clk_0         (rx_clk_5),
    .rx_rst_n_0       (rx_rst_n_5),
    .rx_data_0        (rx_data_5),
    .rx_clk_1         (rx_clk_6),
    .rx_rst_n_1       (rx_rst_n_6),
    .rx_data_1        (rx_data_6),
    .rx_clk_2         (rx_clk_7),
    .rx_rst_n_2       (rx_rst_n_7),
    .rx_data_2        (rx_data_7),
    .rx_clk_3         (rx_clk_8),
    .rx_rst_n_3       (rx_rst_n_8),
    .rx_data_3        (rx_data_8),
    .rx_clk_4         (rx_clk_9),
    .rx_rst_n_4       (rx_rst_n_9),
    .rx_data_4        (rx_data_9),
    .tx_clk           (tx_clk_1),
    .tx_rst_n         (tx_rst_n_1),
    .tx_data_0        (tx_data_5),
    .tx_data_1        (tx_data_6),
    .tx_data_2        (tx_data_7),
    .tx_data_3        (tx_data_8),
    .tx_data_4        (tx_data_9),
    .rx_release       (quad_rx_release[1]),
    .rx_lane_ready    (quad_rx_lane_ready[1]),
    .rx_lane_marker   (quad_rx_lane_marker[1]),
    .rx_lane_failed   (quad_rx_lane_failed[1]),
    .rx_gather        (quad_rx_gather[1]),
    .rx_deskew_hold   (quad_rx_deskew_hold[1]),
    .sb_valid         (quad_sb_valid[1]),
    .sb_align         (quad_sb_align[1]),
    .sb_slice         (quad_sb_slice[1]),
    .rx_spare_map     (quad_rx_spare_map[1]),
    .rx_notice        (quad_rx_notice[1]),
    .nb_valid         (quad_nb_valid[1]),
    .nb_align         (quad_nb_align[1]),
    .nb_slice         (quad_nb_slice[1]),
    .nb_spare_map     (quad_nb_spare_map[1]),
    .nb_notice        (quad_nb_notice[1]),
    .tx_space         (quad_tx_space[1]),
    .cfg_lane_disable (quad_lane_disable[1]),
    .stat_select      (quad_stat_select[1]),
    .stat_data        (quad_stat_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  kudu_quad u_quad_2 (
    .core_clk         (core_clk),
    .core_rst_n       (quad_rst_n[2]),
    .quad_id          (2'd2),
    .rx_clk_0         (rx_clk_10),
    .rx_rst_n_0       (rx_rst_n_10),
    .rx_data_0        (rx_data_10),
    .rx_clk_1         (rx_clk_11),
    .rx_rst_n_1       (rx_rst_n_11),
    .rx_data_1        (rx_data_11),
    .rx_clk_2         (rx_clk_12),
    .rx_rst_n_2       (rx_rst_n_12),
    .rx_data_2        (rx_data_12),
    .rx_clk_3         (rx_clk_13),
    .rx_rst_n_3       (rx_rst_n_13),
    .rx_data_3        (rx_data_13),
    .rx_clk_4         (rx_clk_14),
    .rx_rst_n_4       (rx_rst_n_14),
    .rx_data_4        (rx_data_14),
    .tx_clk           (tx_clk_2),
    .tx_rst_n         (tx_rst_n_2),
    .tx_data_0        (tx_data_10),
    .tx_data_1        (tx_data_11),
    .tx_data_2        (tx_data_12),
    .tx_data_3        (tx_data_13),
    .tx_data_4        (tx_data_14),
    .rx_release       (quad_rx_release[2]),
    .rx_lane_ready    (quad_rx_lane_ready[2]),
    .rx_lane_marker   (quad_rx_lane_marker[2]),
    .rx_lane_failed   (quad_rx_lane_failed[2]),
    .rx_gather        (quad_rx_gather[2]),
    .rx_deskew_hold   (quad_rx_deskew_hold[2]),
    .sb_valid         (quad_sb_valid[2]),
    .sb_align         (quad_sb_align[2]),
    .sb_slice         (quad_sb_slice[2]),
    .rx_spare_map     (quad_rx_spare_map[2]),
    .rx_notice        (quad_rx_notice[2]),
    .nb_valid         (quad_nb_valid[2]),
    .nb_align         (quad_nb_align[2]),
    .nb_slice         (quad_nb_slice[2]),
    .nb_spare_map     (quad_nb_spare_map[2]),
    .nb_notice        (quad_nb_notice[2]),
    .tx_space         (quad_tx_space[2]),
    .cfg_lane_disable (quad_lane_disable[2]),
    .stat_select      (quad_stat_select[2]),
    .stat_data        (quad_stat_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  kudu_quad u_quad_3 (
    .core_clk         (core_clk),
    .core_rst_n       (quad_rst_n[3]),
    .quad_id          (2'd3),
    .rx_clk_0         (rx_clk_15),
    .rx_rst_n_0       (rx_rst_n_15),
    .rx_data_0        (rx_data_15),
    .rx_clk_1         (rx_clk_16),
    .rx_rst_n_1       (rx_rst_n_16),
    .rx_data_1        (rx_data_16),
    .rx_clk_2         (rx_clk_17),
    .rx_rst_n_2       (rx_rst_n_17),
    .rx_data_2        (rx_data_17),
    .rx_clk_3         (rx_clk_18),
    .rx_rst_n_3       (rx_rst_n_18),
    .rx_data_3        (rx_data_18),
    .rx_clk_4         (rx_clk_19),
    .rx_rst_n_4       (rx_rst_n_19),
    .rx_data_4        (rx_data_19),
    .tx_clk           (tx_clk_3),
    .tx_rst_n         (tx_rst_n_3),
    .tx_data_0        (tx_data_15),
    .tx_data_1        (tx_data_16),
    .tx_data_2        (tx_data_17),
    .tx_data_3        (tx_data_18),
    .tx_data_4        (tx_data_19),
    .rx_release       (quad_rx_release[3]),
    .rx_lane_ready    (quad_rx_lane_ready[3]),
    .rx_lane_marker   (quad_rx_lane_marker[3]),
    .rx_lane_failed   (quad_rx_lane_failed[3]),
    .rx_gather        (quad_rx_gather[3]),
    .rx_deskew_hold   (quad_rx_deskew_hold[3]),
    .sb_valid         (quad_sb_valid[3]),
    .sb_align         (quad_sb_align[3]),
    .sb_slice         (quad_sb_slice[3]),
    .rx_spare_map     (quad_rx_spare_map[3]),
    .rx_notice        (quad_rx_notice[3]),
    .nb_valid         (quad_nb_valid[3]),
    .nb_align         (quad_nb_align[3]),
    .nb_slice         (quad_nb_slice[3]),
    .nb_spare_map     (quad_nb_spare_map[3]),
    .nb_notice        (quad_nb_notice[3]),
    .tx_space         (quad_tx_space[3]),
    .cfg_lane_disable (quad_lane_disable[3]),
    .stat_select      (quad_stat_select[3]),
    .stat_data        (quad_stat_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // top chains 19:16 are stitched by the flow
  logic unused_scan;

  assign unused_scan     = ^scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
