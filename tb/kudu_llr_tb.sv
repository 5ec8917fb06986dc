// ============================================================================
// kudu_llr_tb.sv   self-checking top-level testbench of kudu_llr
// ============================================================================

`timescale 1ns/1ps

module kudu_llr_tb;

  import kudu_pkg::*;
  import kudu_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] CSR_ID              = 12'h000;
  localparam logic [11:0] CSR_VERSION         = 12'h004;
  localparam logic [11:0] CSR_SCRATCH         = 12'h008;
  localparam logic [11:0] CSR_LINK_CONTROL    = 12'h010;
  localparam logic [11:0] CSR_REPLAY_TIMEOUT  = 12'h014;
  localparam logic [11:0] CSR_LANE_DISABLE    = 12'h018;
  localparam logic [11:0] CSR_LINK_STATUS     = 12'h020;
  localparam logic [11:0] CSR_SB_LANE_FAILED  = 12'h024;
  localparam logic [11:0] CSR_NB_LANE_FAILED  = 12'h028;
  localparam logic [11:0] CSR_SPARE_MAP       = 12'h02C;
  localparam logic [11:0] CSR_REPLAY_LOOP_MAX = 12'h030;
  localparam logic [11:0] CSR_SB_CRC_ERRORS   = 12'h040;
  localparam logic [11:0] CSR_SB_SEQ_ERRORS   = 12'h044;
  localparam logic [11:0] CSR_SB_RETRY_REQ    = 12'h048;
  localparam logic [11:0] CSR_NB_REPLAYS      = 12'h04C;
  localparam logic [11:0] CSR_LANE_FAILS      = 12'h050;
  localparam logic [11:0] CSR_CREDIT_COUNT0   = 12'h060;
  localparam logic [11:0] CSR_CREDIT_COUNT1   = 12'h064;
  localparam logic [11:0] CSR_IRQ_STATUS      = 12'h070;
  localparam logic [11:0] CSR_IRQ_ENABLE      = 12'h074;
  localparam logic [11:0] CSR_QUAD_STATUS     = 12'h100;

  localparam int IRQ_LINK_DOWN      = 0;
  localparam int IRQ_LANE_FAIL      = 1;
  localparam int IRQ_CMD_OVERFLOW   = 2;
  localparam int IRQ_WDATA_OVERFLOW = 3;
  localparam int IRQ_RDATA_ERROR    = 4;

  // skew tolerance of the specification, 4 ns, on top of any bit offset
  localparam int SKEW_WORDS = 2;

  localparam int LINK_UP_BIT   = 0;
  localparam int LINK_DOWN_BIT = 1;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string   test_name;
  int      seed;
  realtime core_period;
  realtime rx_period;
  realtime tx_period;
  realtime watchdog_ns;
  int      errors  = 0;
  int      notes   = 0;
  bit      verbose = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0.1f ns  BENCH ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void note(input string text);
    notes++;
    if (verbose || notes <= 200) begin
      $display("%0.1f ns  %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic        core_clk;
  logic        frame_clk;
  logic [19:0] rx_clk;
  logic [3:0]  tx_clk;
  bit          rx_run    [20];
  bit          clocks_go = 0;

  // Edges are placed at absolute times so that the ps rounding never drifts.
  initial begin : core_clock
    realtime next;
    core_clk = 0;
    wait (clocks_go);
    next = $realtime;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  end

  assign frame_clk = rx_group_clk[0];

  logic [3:0]  rx_group_clk;
  int          rx_group [20];
  realtime     rx_group_phase [4];
  realtime     rx_group_rise [4] = '{0.0, 0.0, 0.0, 0.0};

  // A case moves a group's phase as for the transmit clocks below.
  for (genvar g = 0; g < 4; g++) begin : g_rx_clock
    initial begin
      realtime next;
      rx_group_clk[g] = 0;
      wait (clocks_go);
      next = $realtime + rx_group_phase[g];
      forever begin
        #(next - $realtime);
        rx_group_clk[g] = ~rx_group_clk[g];
        if (!rx_group_clk[g] && rx_group_rise[g] >= next + rx_period / 2.0) begin
          next             = rx_group_rise[g];
          rx_group_rise[g] = 0.0;
        end else begin
          next += rx_period / 2.0;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rx_lane_clock
    assign rx_clk[l] = rx_run[l] && rx_group_clk[rx_group[l]];
  end

  logic [3:0]  tx_group_clk;
  int          tx_group [4];
  realtime     tx_group_phase [4];
  realtime     tx_group_rise [4] = '{0.0, 0.0, 0.0, 0.0};

  // A case moves a group's phase by asking for its next rising edge at a
  // later time. The low phase is stretched to it, so no short pulse occurs.
  for (genvar g = 0; g < 4; g++) begin : g_tx_clock
    initial begin
      realtime next;
      tx_group_clk[g] = 0;
      wait (clocks_go);
      next = $realtime + tx_group_phase[g];
      forever begin
        #(next - $realtime);
        tx_group_clk[g] = ~tx_group_clk[g];
        if (!tx_group_clk[g] && tx_group_rise[g] >= next + tx_period / 2.0) begin
          next             = tx_group_rise[g];
          tx_group_rise[g] = 0.0;
        end else begin
          next += tx_period / 2.0;
        end
      end
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_tx_quad_clock
    assign tx_clk[q] = tx_group_clk[tx_group[q]];
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [19:0] rx_rst_n;
  logic [3:0]  tx_rst_n;

  // A case asserts lane and transmit resets in time order, and each lane or
  // quad lets its own reset go after 8 edges of its own clock. Overlapping
  // pulses thus need no forked process per lane.
  bit          rx_pulse_on    [20];
  int          rx_pulse_edges [20];
  bit          tx_pulse_on    [4];
  int          tx_pulse_edges [4];
  int          pulses_busy = 0;

  for (genvar l = 0; l < 20; l++) begin : g_rx_pulse
    always @(posedge rx_clk[l]) begin
      if (rx_pulse_on[l]) begin
        rx_pulse_edges[l]++;
        if (rx_pulse_edges[l] == 8) begin
          #0.1;
          rx_rst_n[l]    = 1;
          rx_pulse_on[l] = 0;
          pulses_busy--;
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_tx_pulse
    always @(posedge tx_clk[q]) begin
      if (tx_pulse_on[q]) begin
        tx_pulse_edges[q]++;
        if (tx_pulse_edges[q] == 8) begin
          #0.1;
          tx_rst_n[q]    = 1;
          tx_pulse_on[q] = 0;
          pulses_busy--;
        end
      end
    end
  end

  task automatic start_rx_pulse(input int lane);
    rx_rst_n[lane]       = 0;
    rx_pulse_edges[lane] = 0;
    rx_pulse_on[lane]    = 1;
    pulses_busy++;
  endtask

  task automatic start_tx_pulse(input int quad);
    tx_rst_n[quad]       = 0;
    tx_pulse_edges[quad] = 0;
    tx_pulse_on[quad]    = 1;
    pulses_busy++;
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [31:0] rx_data [20];
  logic [31:0] tx_data [20];
  logic        reg_irq;
  logic        reg_phase;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        mc_cmd_valid   [2];
  logic        mc_cmd_ready   [2];
  logic        mc_cmd_write   [2];
  logic [33:0] mc_cmd_addr    [2];
  logic [4:0]  mc_cmd_tag     [2];
  logic        mc_wdata_valid [2];
  logic        mc_wdata_ready [2];
  logic [63:0] mc_wdata_data  [2];
  logic        mc_wdata_last  [2];
  logic        mc_rdata_valid [2];
  logic [63:0] mc_rdata_data  [2];
  logic [4:0]  mc_rdata_tag   [2];
  logic        mc_rdata_last  [2];
  logic        mc_rdata_uerr  [2];

  logic [19:0] scan_out;
  logic        test_mode = 0;

  kudu_llr dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .reg_irq         (reg_irq),
    .reg_phase       (reg_phase),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .rx_clk_0        (rx_clk[0]),
    .rx_rst_n_0      (rx_rst_n[0]),
    .rx_data_0       (rx_data[0]),
    .rx_clk_1        (rx_clk[1]),
    .rx_rst_n_1      (rx_rst_n[1]),
    .rx_data_1       (rx_data[1]),
    .rx_clk_2        (rx_clk[2]),
    .rx_rst_n_2      (rx_rst_n[2]),
    .rx_data_2       (rx_data[2]),
    .rx_clk_3        (rx_clk[3]),
    .rx_rst_n_3      (rx_rst_n[3]),
    .rx_data_3       (rx_data[3]),
    .rx_clk_4        (rx_clk[4]),
    .rx_rst_n_4      (rx_rst_n[4]),
    .rx_data_4       (rx_data[4]),
    .rx_clk_5        (rx_clk[5]),
    .rx_rst_n_5      (rx_rst_n[5]),
    .rx_data_5       (rx_data[5]),
    .rx_clk_6        (rx_clk[6]),
    .rx_rst_n_6      (rx_rst_n[6]),
    .rx_data_6       (rx_data[6]),
    .rx_clk_7        (rx_clk[7]),
    .rx_rst_n_7      (rx_rst_n[7]),
    .rx_data_7       (rx_data[7]),
    .rx_clk_8        (rx_clk[8]),
    .rx_rst_n_8      (rx_rst_n[8]),
    .rx_data_8       (rx_data[8]),
    .rx_clk_9        (rx_clk[9]),
    .rx_rst_n_9      (rx_rst_n[9]),
    .rx_data_9       (rx_data[9]),
    .rx_clk_10       (rx_clk[10]),
    .rx_rst_n_10     (rx_rst_n[10]),
    .rx_data_10      (rx_data[10]),
    .rx_clk_11       (rx_clk[11]),
    .rx_rst_n_11     (rx_rst_n[11]),
    .rx_data_11      (rx_data[11]),
    .rx_clk_12       (rx_clk[12]),
    .rx_rst_n_12     (rx_rst_n[12]),
    .rx_data_12      (rx_data[12]),
    .rx_clk_13       (rx_clk[13]),
    .rx_rst_n_13     (rx_rst_n[13]),
    .rx_data_13      (rx_data[13]),
    .rx_clk_14       (rx_clk[14]),
    .rx_rst_n_14     (rx_rst_n[14]),
    .rx_data_14      (rx_data[14]),
    .rx_clk_15       (rx_clk[15]),
    .rx_rst_n_15     (rx_rst_n[15]),
    .rx_data_15      (rx_data[15]),
    .rx_clk_16       (rx_clk[16]),
    .rx_rst_n_16     (rx_rst_n[16]),
    .rx_data_16      (rx_data[16]),
    .rx_clk_17       (rx_clk[17]),
    .rx_rst_n_17     (rx_rst_n[17]),
    .rx_data_17      (rx_data[17]),
    .rx_clk_18       (rx_clk[18]),
    .rx_rst_n_18     (rx_rst_n[18]),
    .rx_data_18      (rx_data[18]),
    .rx_clk_19       (rx_clk[19]),
    .rx_rst_n_19     (rx_rst_n[19]),
    .rx_data_19      (rx_data[19]),
    .tx_clk_0        (tx_clk[0]),
    .tx_rst_n_0      (tx_rst_n[0]),
    .tx_clk_1        (tx_clk[1]),
    .tx_rst_n_1      (tx_rst_n[1]),
    .tx_clk_2        (tx_clk[2]),
    .tx_rst_n_2      (tx_rst_n[2]),
    .tx_clk_3        (tx_clk[3]),
    .tx_rst_n_3      (tx_rst_n[3]),
    .tx_data_0       (tx_data[0]),
    .tx_data_1       (tx_data[1]),
    .tx_data_2       (tx_data[2]),
    .tx_data_3       (tx_data[3]),
    .tx_data_4       (tx_data[4]),
    .tx_data_5       (tx_data[5]),
    .tx_data_6       (tx_data[6]),
    .tx_data_7       (tx_data[7]),
    .tx_data_8       (tx_data[8]),
    .tx_data_9       (tx_data[9]),
    .tx_data_10      (tx_data[10]),
    .tx_data_11      (tx_data[11]),
    .tx_data_12      (tx_data[12]),
    .tx_data_13      (tx_data[13]),
    .tx_data_14      (tx_data[14]),
    .tx_data_15      (tx_data[15]),
    .tx_data_16      (tx_data[16]),
    .tx_data_17      (tx_data[17]),
    .tx_data_18      (tx_data[18]),
    .tx_data_19      (tx_data[19]),
    .mc0_cmd_valid   (mc_cmd_valid[0]),
    .mc0_cmd_ready   (mc_cmd_ready[0]),
    .mc0_cmd_write   (mc_cmd_write[0]),
    .mc0_cmd_addr    (mc_cmd_addr[0]),
    .mc0_cmd_tag     (mc_cmd_tag[0]),
    .mc0_wdata_valid (mc_wdata_valid[0]),
    .mc0_wdata_ready (mc_wdata_ready[0]),
    .mc0_wdata_data  (mc_wdata_data[0]),
    .mc0_wdata_last  (mc_wdata_last[0]),
    .mc0_rdata_valid (mc_rdata_valid[0]),
    .mc0_rdata_data  (mc_rdata_data[0]),
    .mc0_rdata_tag   (mc_rdata_tag[0]),
    .mc0_rdata_last  (mc_rdata_last[0]),
    .mc0_rdata_uerr  (mc_rdata_uerr[0]),
    .mc1_cmd_valid   (mc_cmd_valid[1]),
    .mc1_cmd_ready   (mc_cmd_ready[1]),
    .mc1_cmd_write   (mc_cmd_write[1]),
    .mc1_cmd_addr    (mc_cmd_addr[1]),
    .mc1_cmd_tag     (mc_cmd_tag[1]),
    .mc1_wdata_valid (mc_wdata_valid[1]),
    .mc1_wdata_ready (mc_wdata_ready[1]),
    .mc1_wdata_data  (mc_wdata_data[1]),
    .mc1_wdata_last  (mc_wdata_last[1]),
    .mc1_rdata_valid (mc_rdata_valid[1]),
    .mc1_rdata_data  (mc_rdata_data[1]),
    .mc1_rdata_tag   (mc_rdata_tag[1]),
    .mc1_rdata_last  (mc_rdata_last[1]),
    .mc1_rdata_uerr  (mc_rdata_uerr[1]),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Host link, controllers, register master, scoreboard
  // ==========================================================================
  logic [7:0]  host_ack;
  logic [2:0]  host_retry;
  logic [19:0] host_failed;
  logic [7:0]  peer_ack;
  logic [2:0]  peer_retry;
  logic [47:0] peer_credits;
  int          peer_controls;
  logic        peer_link_down;
  logic [19:0] peer_failed;
  logic        peer_up;

  kudu_tb_scoreboard u_scoreboard ();
  kudu_tb_vectors    u_vectors ();

  kudu_tb_host_tx u_host_tx (
    .frame_clk      (frame_clk),
    .lane_clk       (rx_clk),
    .lane_data      (rx_data),
    .host_ack       (host_ack),
    .host_retry     (host_retry),
    .host_failed    (host_failed),
    .peer_ack       (peer_ack),
    .peer_retry     (peer_retry),
    .peer_credits   (peer_credits),
    .peer_controls  (peer_controls),
    .peer_link_down (peer_link_down),
    .peer_failed    (peer_failed),
    .peer_up        (peer_up)
  );

  kudu_tb_host_rx u_host_rx (
    .lane_clk       (tx_clk),
    .lane_data      (tx_data),
    .host_ack       (host_ack),
    .host_retry     (host_retry),
    .host_failed    (host_failed),
    .peer_ack       (peer_ack),
    .peer_retry     (peer_retry),
    .peer_credits   (peer_credits),
    .peer_controls  (peer_controls),
    .peer_link_down (peer_link_down),
    .peer_failed    (peer_failed),
    .peer_up        (peer_up)
  );

  kudu_tb_controller #(.CHANNEL(0)) u_mc0 (
    .clk         (core_clk),
    .in_reset    (!core_rst_n),
    .cmd_valid   (mc_cmd_valid[0]),
    .cmd_ready   (mc_cmd_ready[0]),
    .cmd_write   (mc_cmd_write[0]),
    .cmd_addr    (mc_cmd_addr[0]),
    .cmd_tag     (mc_cmd_tag[0]),
    .wdata_valid (mc_wdata_valid[0]),
    .wdata_ready (mc_wdata_ready[0]),
    .wdata_data  (mc_wdata_data[0]),
    .wdata_last  (mc_wdata_last[0]),
    .rdata_valid (mc_rdata_valid[0]),
    .rdata_data  (mc_rdata_data[0]),
    .rdata_tag   (mc_rdata_tag[0]),
    .rdata_last  (mc_rdata_last[0]),
    .rdata_uerr  (mc_rdata_uerr[0])
  );

  kudu_tb_controller #(.CHANNEL(1)) u_mc1 (
    .clk         (core_clk),
    .in_reset    (!core_rst_n),
    .cmd_valid   (mc_cmd_valid[1]),
    .cmd_ready   (mc_cmd_ready[1]),
    .cmd_write   (mc_cmd_write[1]),
    .cmd_addr    (mc_cmd_addr[1]),
    .cmd_tag     (mc_cmd_tag[1]),
    .wdata_valid (mc_wdata_valid[1]),
    .wdata_ready (mc_wdata_ready[1]),
    .wdata_data  (mc_wdata_data[1]),
    .wdata_last  (mc_wdata_last[1]),
    .rdata_valid (mc_rdata_valid[1]),
    .rdata_data  (mc_rdata_data[1]),
    .rdata_tag   (mc_rdata_tag[1]),
    .rdata_last  (mc_rdata_last[1]),
    .rdata_uerr  (mc_rdata_uerr[1])
  );

  kudu_tb_axi_master u_axi (
    .core_clk  (core_clk),
    .reg_phase (reg_phase),
    .in_reset  (!core_rst_n || !reg_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .irq       (reg_irq)
  );

  // read beats that the controllers return while the host waits for a replay
  longint beats_in_replay = 0;

  always @(posedge core_clk) begin
    if (u_host_rx.replay_watch) begin
      beats_in_replay += mc_rdata_valid[0] + mc_rdata_valid[1];
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(input realtime time_ns);
    #(time_ns);
  endtask

  task automatic nb_frames(input longint count);
    longint target;
    target = u_host_rx.frames_seen + count;
    while (u_host_rx.frames_seen < target) begin
      @(negedge tx_clk[0]);
    end
  endtask

  task automatic sb_frames(input longint count);
    longint target;
    target = u_host_tx.frames_sent + count;
    while (u_host_tx.frames_sent < target) begin
      @(posedge frame_clk);
    end
  endtask

  // ==========================================================================
  // Case start and end
  // ==========================================================================
  // Lanes share phase groups, because every distinct edge time costs
  // simulation speed. Lanes and quads are spread over the groups at random.
  task automatic set_clocks(input realtime rx_ns, input realtime tx_ns,
                            input int rx_groups = 2, input int tx_groups = 2);
    rx_period = rx_ns;
    tx_period = tx_ns;
    for (int g = 0; g < 4; g++) begin
      rx_group_phase[g] = ($urandom % 1000) * rx_ns / 1000.0;
      tx_group_phase[g] = ($urandom % 1000) * tx_ns / 1000.0;
    end
    for (int l = 0; l < LANES; l++) begin
      rx_group[l] = l == 0 ? 0 : $urandom % rx_groups;
      rx_run[l]   = 1;
    end
    for (int q = 0; q < QUADS; q++) begin
      tx_group[q] = $urandom % tx_groups;
    end
  endtask

  task automatic assert_all_resets();
    core_rst_n = 0;
    reg_rst_n  = 0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
  endtask

  // Power-up order of the integration notes: the core reset first, the
  // register reset 16 core cycles later, lane resets in any order.
  task automatic release_resets();
    fork
      begin #(($urandom % 100) / 20.0); rx_rst_n = '1; end
      begin #(($urandom % 100) / 20.0); tx_rst_n = '1; end
      begin #(($urandom % 100) / 20.0); core_rst_n = 1; end
    join
    cycles(20);
    reg_rst_n = 1;
    cycles(12);
  endtask

  // set by a case that resets part of the block in mid-traffic, or that
  // fails or disables a lane
  bit case_had_reset = 0;
  bit case_had_fault = 0;

  task automatic host_restart();
    if (u_host_tx.stream_on) begin
      u_host_tx.restart_link();
    end else begin
      u_host_tx.restart();
    end
    u_host_rx.restart();
    u_host_rx.allow_errors = 1;
    u_host_rx.receiving    = 1;
    u_scoreboard.ignore    = 1;
    u_scoreboard.clear();
    u_mc0.clear();
    u_mc1.clear();
  endtask

  // Link-up through every reset. The host stream starts once the block is out
  // of reset, so that its first alignment frame is not lost.
  // Every bring-up puts the SB lanes at new bit offsets in their PHY words,
  // unless the case has set its own.
  bit keep_offsets = 0;

  // Every reset at its minimum length from the assertion: 16 core_clk
  // cycles, 8 cycles of each lane and transmit clock, and 8 reg_clk cycles,
  // which run only once the core reset has ended.
  task automatic release_minimum();
    for (int l = 0; l < LANES; l++) begin
      start_rx_pulse(l);
    end
    for (int q = 0; q < QUADS; q++) begin
      start_tx_pulse(q);
    end
    cycles(16);
    #0.1;
    core_rst_n = 1;
    do begin
      @(posedge core_clk);
    end while (!reg_phase);
    repeat (8) begin
      do begin
        @(posedge core_clk);
      end while (!reg_phase);
    end
    #0.1;
    reg_rst_n = 1;
    wait (pulses_busy == 0);
    cycles(12);
  endtask

  task automatic bring_up_start(input string label);
    note($sformatf("case %s: bring-up", label));
    case_had_reset = 0;
    case_had_fault = 0;
    if (!keep_offsets) begin
      for (int l = 0; l < LANES; l++) begin
        u_host_tx.slip[l] = $urandom % 32;
      end
    end
    assert_all_resets();
    u_host_tx.restart();
    host_restart();
    u_axi.checking = 0;
  endtask

  task automatic bring_up_end(input string label);
    link_start(label, 1);

    // the lane event counters start from the core reset, and clean lanes
    // count nothing on the way up
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k <= SPARE; k++) begin
        if (quad_word_base[q][3+k] != '0) begin
          fail($sformatf("case %s: lane %0d of quad %0d counted events %h before traffic", label, k, q,
                         quad_word_base[q][3+k]));
        end
      end
    end
  endtask

  task automatic bring_up(input string label);
    bring_up_start(label);
    cycles(24);
    release_resets();
    bring_up_end(label);
  endtask

  // SPARE_MAP resets to 0 (Interface Specification, register fields) and
  // changes only at an alignment row, so it reads 0 after a core reset until
  // the link is enabled. Each quad's rx_spare_map reaches it through one
  // register.
  task automatic expect_spare_map_reset(input string label);
    logic [31:0] value;
    csr_read(CSR_SPARE_MAP, value);
    if (value != 0) fail($sformatf("case %s: SPARE_MAP %h after the core reset, before any alignment row", label, value));
  endtask

  // Configure, enable the link and wait for link-up, with the host starting
  // its link layer afresh. after_reset: the core reset has ended since the
  // link was last enabled, and SPARE_MAP is checked at its reset value.
  longint link_up_frame = -1;

  task automatic link_start(input string label, input bit after_reset = 0);
    realtime     started;
    realtime     read_start;
    logic [31:0] status;
    u_axi.checking = 1;
    csr_write(CSR_IRQ_ENABLE, 32'h1F);
    csr_write(CSR_LINK_CONTROL, 32'h0);

    // Frames already in the gearbox FIFOs still leave for up to 20 ns after
    // the disable, so the host starts afresh only once they are out. The
    // reset check reads in that wait, which it does not lengthen, so that
    // the link comes up at the same time as without it.
    fork
      cycles(110);
      begin
        if (after_reset) begin
          read_start = $realtime;
          expect_spare_map_reset(label);
          if ($realtime - read_start > 100.0 * core_period) begin
            fail($sformatf("case %s: the SPARE_MAP read took %0.1f ns, over the wait for the gearbox FIFOs", label,
                           $realtime - read_start));
          end
        end
      end
    join
    host_restart();
    u_host_rx.receiving = 1;
    csr_write(CSR_LINK_CONTROL, 32'h1);
    u_host_tx.start_stream();
    started = $realtime;

    // the host sends sequenced frames once the block reports link up
    status = '0;
    while (!status[0] && $realtime - started < 12000.0) begin
      csr_read(CSR_LINK_STATUS, status);
    end
    link_up_frame = u_host_tx.wire_index;
    while (!u_host_rx.peer_up && $realtime - started < 12000.0) begin
      @(posedge frame_clk);
    end
    if (!status[0] || !u_host_rx.peer_up) begin
      dump_status(label);
      fail($sformatf("case %s: link not up within 12 us (LINK_STATUS %h, NB words %0d, host lock %0d, control frames %0d)",
                     label, status, u_host_rx.nonzero_words, !u_host_rx.hunting, u_host_rx.control_frames));
      return;
    end
    u_host_tx.allow_sequenced = 1;
    u_host_rx.allow_errors    = 0;
    u_scoreboard.ignore       = 0;
    @(posedge frame_clk);
    @(posedge frame_clk);
    mark_quad_counters();
    note($sformatf("case %s: link up after %0.1f ns", label, $realtime - started));
  endtask

  task automatic dump_status(input string label);
    logic [31:0] value;
    string       text;
    text = "";
    csr_read(CSR_LINK_CONTROL, value);   text = {text, $sformatf(" control %h", value)};
    csr_read(CSR_LINK_STATUS, value);    text = {text, $sformatf(" status %h", value)};
    csr_read(CSR_IRQ_STATUS, value);     text = {text, $sformatf(" irq %h", value)};
    csr_read(CSR_SB_LANE_FAILED, value); text = {text, $sformatf(" sb_failed %h", value)};
    csr_read(CSR_NB_LANE_FAILED, value); text = {text, $sformatf(" nb_failed %h", value)};
    csr_read(CSR_SPARE_MAP, value);      text = {text, $sformatf(" spare %h", value)};
    csr_read(CSR_SB_CRC_ERRORS, value);  text = {text, $sformatf(" crc %0d", value)};
    csr_read(CSR_SB_SEQ_ERRORS, value);  text = {text, $sformatf(" seq %0d", value)};
    for (int q = 0; q < QUADS; q++) begin
      csr_read(CSR_QUAD_STATUS + 12'(32 * q), value);
      text = {text, $sformatf(" q%0d:%h", q, value[15:0])};
      csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4), value);
      text = {text, $sformatf("/%0d", value[15:0])};
      csr_read(CSR_QUAD_STATUS + 12'(32 * q + 16), value);
      text = {text, $sformatf("/u%0d", value[15:0])};
    end
    note($sformatf("%s registers:%s", label, text));
  endtask

  // ==========================================================================
  // Quad status words
  // ==========================================================================
  // Word S of quad Q is at QUAD_STATUS + 32Q + 4S. Words 3 to 7 hold four
  // wrapping 4-bit event counters of lane S-3, so cases compare differences.
  logic [15:0] quad_word      [4][8];
  logic [15:0] quad_word_base [4][8];

  task automatic read_quad_status();
    logic [31:0] value;
    for (int q = 0; q < QUADS; q++) begin
      for (int w = 0; w < 8; w++) begin
        csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4 * w), value);
        quad_word[q][w] = value[15:0];
      end
    end
  endtask

  task automatic mark_quad_counters();
    read_quad_status();
    quad_word_base = quad_word;
  endtask

  // events of one kind on lane (q, k) since the mark: 0 marker errors,
  // 1 lock losses, 2 overflows, 3 underflows
  function automatic int lane_events(input int q, input int k, input int kind);
    return int'(4'(quad_word[q][3+k][4*kind +: 4] - quad_word_base[q][3+k][4*kind +: 4]));
  endfunction

  // Status words against the link registers. Lanes that never failed must
  // show no marker error or lock loss, and without any failure or reset in
  // the case no elastic overflow or gearbox underflow either.
  task automatic check_quad_status(input string label);
    logic [31:0] sb_failed;
    logic [31:0] nb_failed;
    logic [31:0] spare_map;
    logic [4:0]  lanes_failed;
    bit          quiet;
    csr_read(CSR_SB_LANE_FAILED, sb_failed);
    csr_read(CSR_NB_LANE_FAILED, nb_failed);
    csr_read(CSR_SPARE_MAP, spare_map);
    read_quad_status();
    quiet = sb_failed == 0 && nb_failed == 0 && !case_had_reset;
    for (int q = 0; q < QUADS; q++) begin
      lanes_failed = sb_failed[5*q +: 5];
      // the quad reports its lanes as they are, the top holds a failure
      if ((quad_word[q][0][4:0] & ~lanes_failed) != '0) begin
        fail($sformatf("%s: quad %0d status word 0 %h, failed lanes missing from SB_LANE_FAILED %h",
                       label, q, quad_word[q][0], sb_failed));
      end
      if (quad_word[q][0][15:10] != {~tx_rst_n[q], ~rx_rst_n[5*q +: 5]}) begin
        fail($sformatf("%s: quad %0d status word 0 %h, lanes or transmit side in reset differ from the ports",
                       label, q, quad_word[q][0]));
      end
      if ((quad_word[q][0][9:5] | lanes_failed | ~rx_rst_n[5*q +: 5]) != 5'h1F) begin
        fail($sformatf("%s: quad %0d status word 0 %h, a working lane without block lock", label, q,
                       quad_word[q][0]));
      end
      if (quad_word[q][2][7:6] != 2'(q)) begin
        fail($sformatf("%s: quad %0d status word 2 %h gives quad_id %0d", label, q, quad_word[q][2],
                       quad_word[q][2][7:6]));
      end
      if (quad_word[q][2][2:0] != spare_map[3*q +: 3] || quad_word[q][2][5:3] != spare_map[16 + 3*q +: 3]) begin
        fail($sformatf("%s: quad %0d status word 2 %h, spare maps differ from SPARE_MAP %h", label, q,
                       quad_word[q][2], spare_map));
      end
      if (quad_word[q][2][12:8] != ~lanes_failed) begin
        fail($sformatf("%s: quad %0d status word 2 %h, gather differs from the working lanes", label, q,
                       quad_word[q][2]));
      end
      if (quiet && quad_word[q][1] != '0) begin
        fail($sformatf("%s: quad %0d status word 1 %h in a case without failures", label, q, quad_word[q][1]));
      end
      for (int k = 0; k <= SPARE; k++) begin
        if (!lanes_failed[k] && !case_had_reset && (lane_events(q, k, 0) != 0 || lane_events(q, k, 1) != 0)) begin
          fail($sformatf("%s: lane %0d of quad %0d counted %0d marker errors and %0d lock losses", label, k, q,
                         lane_events(q, k, 0), lane_events(q, k, 1)));
        end
        if (quiet && (lane_events(q, k, 2) != 0 || lane_events(q, k, 3) != 0)) begin
          fail($sformatf("%s: lane %0d of quad %0d counted %0d overflows and %0d underflows", label, k, q,
                         lane_events(q, k, 2), lane_events(q, k, 3)));
        end
      end
    end
  endtask

  // The link counters run from the core reset and the host's counts from the
  // last link start, which always follows a core reset here. They are
  // compared only when no lane failed and nothing was reset in the case,
  // because lane failures drop frames that the host cannot predict.
  task automatic check_link_counters(input string label);
    logic [31:0] sb_failed;
    logic [31:0] nb_failed;
    logic [31:0] crc_count;
    logic [31:0] seq_count;
    logic [31:0] retry_count;
    logic [31:0] replay_count;
    logic [31:0] lane_count;
    csr_read(CSR_SB_LANE_FAILED, sb_failed);
    csr_read(CSR_NB_LANE_FAILED, nb_failed);
    if (sb_failed != 0 || nb_failed != 0 || case_had_reset) begin
      return;
    end
    csr_read(CSR_SB_CRC_ERRORS, crc_count);
    csr_read(CSR_SB_SEQ_ERRORS, seq_count);
    csr_read(CSR_SB_RETRY_REQ, retry_count);
    csr_read(CSR_NB_REPLAYS, replay_count);
    csr_read(CSR_LANE_FAILS, lane_count);
    if (crc_count != 32'(u_host_tx.corrupted_sent)) begin
      fail($sformatf("%s: CNT_SB_CRC_ERROR %0d for %0d corrupted frames", label, crc_count, u_host_tx.corrupted_sent));
    end
    if (seq_count != 32'(u_host_tx.predicted_ahead)) begin
      fail($sformatf("%s: CNT_SB_SEQ_ERROR %0d, expected %0d (frames ahead and reserved types)", label, seq_count,
                     u_host_tx.predicted_ahead));
    end
    if (retry_count != 32'(u_host_rx.peer_requests)) begin
      fail($sformatf("%s: CNT_SB_RETRY_REQUEST %0d, the NB frames raised the retry count %0d times", label,
                     retry_count, u_host_rx.peer_requests));
    end
    if (replay_count != 32'(u_host_rx.requests_made)) begin
      fail($sformatf("%s: CNT_NB_REPLAY %0d for %0d retry requests of the host", label, replay_count,
                     u_host_rx.requests_made));
    end
    if (lane_count != 0) begin
      fail($sformatf("%s: CNT_LANE_FAIL %0d without a failed lane", label, lane_count));
    end
  endtask

  // Stop new traffic and wait until every command, write and read is through
  // and both directions are acknowledged.
  task automatic drain(input string label, input realtime limit_ns = 20000.0);
    realtime     started;
    logic [31:0] status;
    u_host_tx.traffic_on = 0;
    started = $realtime;
    while ($realtime - started < limit_ns) begin
      if (u_scoreboard.outstanding() == 0 && u_host_tx.pending_count == 0
          && u_host_tx.rule.oldest == u_host_tx.rule.next
          && !u_host_tx.write_data_ready()) begin
        break;
      end
      @(posedge frame_clk);
    end
    // the last acks of NB frames ride on the host's frames
    nb_frames(400);
    u_scoreboard.final_check(label);

    // with nothing in flight every credit is back with the host
    if (u_host_tx.link_up) begin
      for (int i = 0; i < 6; i++) begin
        if (u_host_tx.credit[i] != u_host_tx.full_credit(i)) begin
          fail($sformatf("%s: host holds %0d of %0d credits of kind %0d after the drain", label,
                         u_host_tx.credit[i], u_host_tx.full_credit(i), i));
        end
      end
    end
    csr_read(CSR_IRQ_STATUS, status);
    if (status[IRQ_RDATA_ERROR:IRQ_CMD_OVERFLOW] != '0) begin
      fail($sformatf("%s: IRQ_STATUS %h shows a protocol error", label, status));
    end

    // Without a reset in the case the transmit side never runs dry. Status
    // word 1 of each quad holds a sticky underflow bit per lane in 14:10.
    if (!case_had_reset) begin
      for (int q = 0; q < QUADS; q++) begin
        csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4), status);
        if (status[14:10] != 0) begin
          fail($sformatf("%s: gearbox underflow on quad %0d lanes %b", label, q, status[14:10]));
        end
      end
    end
    if (u_host_tx.rule.oldest != u_host_tx.rule.next) begin
      fail($sformatf("%s: %0d SB frames never acknowledged", label,
                     8'(u_host_tx.rule.next - u_host_tx.rule.oldest)));
    end
    check_quad_status(label);
    check_link_counters(label);

    // no lane may fail in a case that disturbed none
    if (!case_had_fault && !case_had_reset) begin
      csr_read(CSR_SB_LANE_FAILED, status);
      if (status != 0) fail($sformatf("%s: SB_LANE_FAILED %h without a lane fault", label, status));
      csr_read(CSR_NB_LANE_FAILED, status);
      if (status != 0) fail($sformatf("%s: NB_LANE_FAILED %h without a lane fault", label, status));
      csr_read(CSR_SPARE_MAP, status);
      if (status != 0) fail($sformatf("%s: SPARE_MAP %h without a lane fault", label, status));
    end
  endtask

  task automatic report_counts(input string label);
    note($sformatf("%s: SB frames %0d sequenced %0d replayed %0d corrupted %0d; NB frames %0d accepted %0d crc %0d ahead %0d behind %0d timeouts %0d; reads %0d writes %0d poison %0d; lane underflows %0d",
                   label, u_host_tx.frames_sent, u_host_tx.sequenced_sent, u_host_tx.replayed_sent,
                   u_host_tx.corrupted_sent, u_host_rx.frames_seen, u_host_rx.accepted,
                   u_host_rx.crc_errors, u_host_rx.ahead, u_host_rx.behind, u_host_rx.timeouts,
                   u_scoreboard.reads_done, u_scoreboard.writes_done, u_scoreboard.poison_seen,
                   u_host_tx.underflows));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    u_axi.read32(address, data);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    u_axi.write32(address, data);
  endtask

  // ==========================================================================
  // Shared checks
  // ==========================================================================
  task automatic run_traffic(input int read_percent, input longint frames);
    u_host_tx.read_percent = read_percent;
    u_host_tx.traffic_on   = 1;
    nb_frames(frames);
  endtask

  // Read beats per cycle over a window of NB frames, counted at the host
  task automatic read_rate(input longint frames, output real rate);
    longint  beats;
    realtime started;
    beats   = u_host_rx.read_beats;
    started = $realtime;
    nb_frames(frames);
    rate = real'(u_host_rx.read_beats - beats) / (($realtime - started) / core_period);
  endtask

  task automatic expect_link_down(input string label);
    realtime     started;
    logic [31:0] value;
    started = $realtime;
    while (!(reg_irq && u_host_rx.peer_link_down) && $realtime - started < 6000.0) begin
      @(posedge core_clk);
    end
    if (!reg_irq) fail($sformatf("%s: no interrupt after the link went down", label));
    if (!u_host_rx.peer_link_down) fail($sformatf("%s: NB control frames do not show link down", label));
    csr_read(CSR_LINK_STATUS, value);
    if (!value[1] || value[0]) fail($sformatf("%s: LINK_STATUS %h, expected link down", label, value));
    csr_read(CSR_IRQ_STATUS, value);
    if (!value[IRQ_LINK_DOWN]) fail($sformatf("%s: IRQ_STATUS %h without LINK_DOWN", label, value));
    note($sformatf("%s: link down with interrupt", label));
  endtask

  task automatic expect_no_link_down(input string label);
    logic [31:0] value;
    csr_read(CSR_LINK_STATUS, value);
    if (value[1] || !value[0]) fail($sformatf("%s: LINK_STATUS %h, expected link up", label, value));
    if (u_host_rx.peer_link_down) fail($sformatf("%s: NB control frames show link down", label));
    if (u_host_rx.host_link_down) fail($sformatf("%s: the host's receiver has no spare left", label));
  endtask

  task automatic clear_irq();
    csr_write(CSR_IRQ_STATUS, 32'h1F);
  endtask

  // With LINK_ENABLE at 0 the gearbox FIFOs of a started transmit side stay
  // empty, so every lane counts underflows and sets its run-empty bit.
  task automatic expect_run_empty(input string label);
    logic [31:0] value;
    for (int q = 0; q < QUADS; q++) begin
      csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4), value);
      if (value[14:10] != 5'h1F) begin
        fail($sformatf("%s: quad %0d status word 1 %h, lanes %b without a gearbox underflow while the link is disabled",
                       label, q, value[15:0], ~value[14:10]));
      end
    end
  endtask

  // Wait until the host has moved every failed SB lane and the block shows
  // the steering in force.
  task automatic expect_sb_spare(input string label, input int lane);
    realtime     started;
    logic [31:0] value;
    int          q;
    q = lane / 5;
    started = $realtime;
    while ($realtime - started < 6000.0) begin
      csr_read(CSR_SPARE_MAP, value);
      if (value[3*q +: 3] == {1'b1, 2'(lane % 5)}) break;
      wait_ns(200.0);
    end
    if (value[3*q +: 3] != {1'b1, 2'(lane % 5)}) begin
      fail($sformatf("%s: SB spare of quad %0d not steered to lane %0d (SPARE_MAP %h)", label, q, lane % 5, value));
    end
    csr_read(CSR_SB_LANE_FAILED, value);
    if (!value[lane]) fail($sformatf("%s: SB_LANE_FAILED %h without lane %0d", label, value, lane));
  endtask

  task automatic expect_nb_spare(input string label, input int lane);
    realtime     started;
    logic [31:0] value;
    int          q;
    q = lane / 5;
    started = $realtime;
    while (u_host_rx.rx_map[q] != {1'b1, 2'(lane % 5)} && $realtime - started < 6000.0) begin
      wait_ns(100.0);
    end
    if (u_host_rx.rx_map[q] != {1'b1, 2'(lane % 5)}) begin
      fail($sformatf("%s: NB spare of quad %0d never carried lane %0d", label, q, lane % 5));
    end
    csr_read(CSR_SPARE_MAP, value);
    if (value[16 + 3*q +: 3] != {1'b1, 2'(lane % 5)}) begin
      fail($sformatf("%s: SPARE_MAP %h does not show NB lane %0d on the spare", label, value, lane));
    end
    csr_read(CSR_NB_LANE_FAILED, value);
    if (!value[lane]) fail($sformatf("%s: NB_LANE_FAILED %h without lane %0d", label, value, lane));
  endtask

  // ==========================================================================
  // Errors both ways, replays with reads returning, poison, full retry store
  // ==========================================================================
  task automatic test_errors();
    real         rate_before;
    real         rate_after;
    logic [31:0] crc_count;
    logic [31:0] replays;
    longint      buffered;
    longint      behind;
    longint      ahead;
    longint      align_frame;
    int          spoiled;
    logic [31:0] value;

    // Lane 15 must be the last lane to deliver its slices for the held
    // marker row below, whatever the draw: every receive lane runs on one
    // clock, lane 15 at bit offset 0, the latest, and the others at 1 to 31.
    set_clocks(1.9994, 1.9994, 1, 2);
    keep_offsets = 1;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l] = 1 + $urandom % 31;
    end
    u_host_tx.slip[15] = 0;
    u_scoreboard.uerr_rate = 7;
    bring_up("errors");
    keep_offsets = 0;
    run_traffic(80, 1500);
    read_rate(2000, rate_before);

    // SB: single, back to back, and one frame corrupted on three sends
    u_host_tx.corrupt_next = 1;
    nb_frames(300);
    u_host_tx.corrupt_next = 3;
    nb_frames(300);
    u_host_tx.corrupt_seq_value = u_host_tx.rule.next + 8'd2;
    u_host_tx.corrupt_seq_left  = 3;
    nb_frames(2500);
    if (u_host_tx.corrupt_seq_left != 0) fail("errors: repeated SB error was never sent");

    // NB: single, back to back, and one frame dropped on three arrivals
    u_host_rx.drop_next = 1;
    nb_frames(300);
    u_host_rx.drop_next = 2;
    nb_frames(300);
    u_host_rx.drop_seq_value = u_host_rx.rule.expected + 8'd3;
    u_host_rx.drop_seq_left  = 3;
    nb_frames(2500);

    // both ways in the same frames
    u_host_tx.corrupt_next = 2;
    u_host_rx.drop_next    = 2;
    nb_frames(600);

    // reserved types with a good CRC are dropped and counted
    u_host_tx.reserved_next = 4;
    nb_frames(300);
    if (u_host_tx.reserved_sent != 4) fail($sformatf("errors: %0d reserved frames sent, expected 4", u_host_tx.reserved_sent));

    read_rate(2000, rate_after);
    note($sformatf("errors: read beats per cycle %0.3f before the errors, %0.3f after", rate_before, rate_after));
    if (rate_after < 0.9 * rate_before) fail($sformatf("errors: read rate did not recover (%0.3f of %0.3f)", rate_after, rate_before));

    // retry store full: the host holds its ack while reads keep returning
    u_host_tx.held_ack = u_host_rx.rule.expected;
    u_host_tx.hold_ack = 1;
    nb_frames(1500);
    if (8'(u_host_rx.rule.expected - u_host_tx.held_ack) != 8'(255) && u_host_rx.rule.expected != u_host_tx.held_ack + 8'd255) begin
      fail($sformatf("errors: %0d NB frames sent against a held ack, expected 255",
                     8'(u_host_rx.rule.expected - u_host_tx.held_ack)));
    end
    u_host_tx.hold_ack = 0;
    nb_frames(1500);

    // replays while reads return, then once more into a full store
    for (int n = 0; n < 12; n++) begin
      u_host_rx.drop_next = 1;
      nb_frames(200 + $urandom % 64);
    end

    buffered = beats_in_replay;
    note($sformatf("errors: %0d read beats returned while a replay was pending", buffered));
    if (buffered <= 256) fail("errors: no more than 256 read beats met a replay, read buffer reuse not reached");
    if (u_scoreboard.poison_seen == 0) fail("errors: no poisoned read frame seen");

    drain("errors");

    // a retry request with every NB frame acknowledged replays nothing
    behind = u_host_rx.behind;
    ahead  = u_host_rx.ahead;
    u_host_tx.retry_bump = 1;
    nb_frames(500);
    if (u_host_rx.behind != behind || u_host_rx.ahead != ahead) begin
      fail($sformatf("errors: a retry request with nothing outstanding gave %0d stale frames",
                     u_host_rx.behind - behind));
    end
    csr_read(CSR_SB_CRC_ERRORS, crc_count);
    csr_read(CSR_NB_REPLAYS, replays);
    note($sformatf("errors: CNT_SB_CRC_ERROR %0d for %0d corrupted frames, CNT_NB_REPLAY %0d", crc_count,
                   u_host_tx.corrupted_sent, replays));
    if (crc_count != u_host_tx.corrupted_sent) fail("errors: CNT_SB_CRC_ERROR differs from the corrupted frames sent");
    if (replays == 0) fail("errors: CNT_NB_REPLAY stayed zero");
    report_counts("errors");

    // One bad marker at an alignment row where the rows wait
    // Lane 17 sends a wrong sync pattern in the alignment frame of every
    // other interval. Lane 15, the last lane to deliver its slices, misses
    // one clock edge four and then six frames after that alignment frame,
    // and the rows wait while the alignment row is at the head of the
    // buffers. A single bad marker must neither fail the lane nor count twice.
    // Lanes 0, 5 and 10 each send one wrong marker, at the first, the next
    // and the second of those alignment frames. The register clock samples
    // the counters at one parity of the core cycle, and alignment rows come
    // about 1,087.7 core cycles apart, so the three counts are seldom all
    // updated at that parity.
    run_traffic(50, 300);
    mark_quad_counters();
    spoiled = 0;
    for (int n = 0; n < 2; n++) begin
      align_frame = (u_host_tx.wire_index / ALIGN_INTERVAL + 2) * ALIGN_INTERVAL;
      u_host_tx.spoil_frame[17]     = align_frame;
      u_host_tx.spoil_frame[10 * n] = align_frame;
      if (n == 0) u_host_tx.spoil_frame[5] = align_frame + ALIGN_INTERVAL;
      while (u_host_tx.lane_frame[15] != align_frame + 4 + 2 * n) begin
        @(posedge rx_clk[15]);
      end
      @(negedge rx_clk[15]);
      rx_run[15] = 0;
      @(negedge rx_group_clk[rx_group[15]]);
      rx_run[15] = 1;
      spoiled++;
      sb_frames(64);
    end
    for (int l = 0; l < LANES; l++) u_host_tx.spoil_frame[l] = -1;
    run_traffic(50, 1100);
    read_quad_status();
    csr_read(CSR_SB_LANE_FAILED, value);
    if (value != 0) fail($sformatf("held_marker_row: SB_LANE_FAILED %h after single marker errors", value));
    if (lane_events(3, 2, 0) != spoiled || lane_events(3, 2, 1) != 0) begin
      fail($sformatf("held_marker_row: lane 2 of quad 3 counted %0d marker errors and %0d lock losses for %0d bad markers",
                     lane_events(3, 2, 0), lane_events(3, 2, 1), spoiled));
    end
    for (int q = 0; q < 3; q++) begin
      if (lane_events(q, 0, 0) != 1 || lane_events(q, 0, 1) != 0) begin
        fail($sformatf("held_marker_row: lane 0 of quad %0d counted %0d marker errors and %0d lock losses for one bad marker",
                       q, lane_events(q, 0, 0), lane_events(q, 0, 1)));
      end
    end
    expect_no_link_down("held_marker_row");
    mark_quad_counters();
    drain("held_marker_row");
  endtask

  // ==========================================================================
  // SB lane failures
  // ==========================================================================
  task automatic test_sb_lanes();
    int          lanes [4];
    logic [31:0] value;
    realtime     started;

    // one failure in each quad, each by another cause
    bring_up("sb_lanes");
    run_traffic(50, 1000);
    lanes = '{0, 7, 13, 19};
    lanes[0] = $urandom % 4;
    lanes[1] = 5 + $urandom % 4;
    lanes[2] = 10;
    lanes[3] = 15 + $urandom % 4;
    // The first failure meets a full retry store, so that its notice can
    // travel only unsequenced.
    u_host_tx.held_ack = u_host_rx.rule.expected;
    u_host_tx.hold_ack = 1;
    run_traffic(90, 1500);
    if (8'(u_host_rx.rule.expected - u_host_tx.held_ack) != 8'(255)) begin
      fail($sformatf("sb_lanes: %0d NB frames outstanding before the lane failure, expected 255",
                     8'(u_host_rx.rule.expected - u_host_tx.held_ack)));
    end
    case_had_fault = 1;
    u_host_tx.fault[lanes[0]] = 1;
    expect_sb_spare("sb_lanes", lanes[0]);
    u_host_tx.hold_ack = 0;
    run_traffic(50, 300);
    rx_rst_n[lanes[1]] = 0;
    nb_frames(300);
    // one word more on a lane keeps its block lock, but its markers then
    // miss the alignment rows
    u_host_tx.skew_words[lanes[2]] = 1;
    nb_frames(300);
    u_host_tx.fault[lanes[3]] = 3;
    for (int q = 0; q < QUADS; q++) begin
      expect_sb_spare("sb_lanes", lanes[q]);
    end
    nb_frames(2000);
    expect_no_link_down("sb_lanes");
    csr_read(CSR_LANE_FAILS, value);
    // failures found at one alignment row can share a cycle, and the count
    // is of cycles
    if (value < 2 || value > 4) fail($sformatf("sb_lanes: CNT_LANE_FAIL %0d after four lane failures", value));
    read_quad_status();
    if (!quad_word[1][0][10 + lanes[1] % 5]) begin
      fail($sformatf("sb_lanes: quad 1 status word 0 %h does not show lane %0d in reset", quad_word[1][0], lanes[1] % 5));
    end
    if (quad_word[2][1][4:0] != 5'h01 || !quad_word[2][0][5]) begin
      fail($sformatf("sb_lanes: quad 2 status words 0 %h and 1 %h, expected lane 0 locked and failed by the marker rule",
                     quad_word[2][0], quad_word[2][1]));
    end

    csr_read(CSR_IRQ_STATUS, value);
    if (!value[IRQ_LANE_FAIL]) fail($sformatf("sb_lanes: IRQ_STATUS %h without LANE_FAIL", value));
    drain("sb_lanes");
    report_counts("sb_lanes");
    rx_rst_n[lanes[1]] = 1;
    u_host_tx.skew_words[lanes[2]] = 0;
    for (int l = 0; l < LANES; l++) u_host_tx.fault[l] = 0;

    // receive reset of the spare of quad 0 while it carries a lane
    // No working spare is left in the quad, so the link goes down. The spare
    // hunts on the carried lane's markers, which have carry 1, and must lock
    // again within two intervals and the confirmation.
    clear_irq();
    rx_rst_n[SPARE] = 0;
    repeat (8) @(posedge rx_clk[SPARE]);
    #0.2;
    rx_rst_n[SPARE] = 1;
    expect_link_down("carried_spare_reset");
    started = $realtime;
    do begin
      read_quad_status();
    end while (!quad_word[0][0][5 + SPARE] && $realtime - started < 4000.0);
    if (!quad_word[0][0][5 + SPARE]) begin
      fail($sformatf("carried_spare_reset: spare of quad 0 without block lock 4 us after its receive reset (status word 0 %h)",
                     quad_word[0][0]));
    end else begin
      note($sformatf("carried_spare_reset: spare locked %0.1f ns after the link went down", $realtime - started));
    end

    // a second data lane in one quad
    bring_up("second_failure");
    run_traffic(50, 1000);
    case_had_fault = 1;
    u_host_tx.fault[8] = 1;
    expect_sb_spare("second_failure", 8);
    clear_irq();
    u_host_tx.skew_words[6] = 1;
    expect_link_down("second_failure");
    read_quad_status();
    if (quad_word[1][1][4:0] != 5'h0A || !quad_word[1][0][5 + 1]) begin
      fail($sformatf("second_failure: quad 1 status words 0 %h and 1 %h, expected lanes 1 and 3 failed by the marker rule, lane 1 locked",
                     quad_word[1][0], quad_word[1][1]));
    end
    u_host_tx.fault[8]      = 0;
    u_host_tx.skew_words[6] = 0;

    // the idle spare first, by a wrong lane number in its markers, then a
    // data lane of the same quad
    // The spare of quad 0 takes bit offset 26, where its lane field ends one
    // PHY word and its sync pattern starts the next.
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l] = $urandom % 32;
    end
    u_host_tx.slip[SPARE] = 6;
    keep_offsets = 1;
    bring_up("spare_then_lane");
    keep_offsets = 0;
    run_traffic(50, 1000);
    // every idle spare at once
    case_had_fault = 1;
    for (int q = 0; q < QUADS; q++) begin
      u_host_tx.fault[5*q + SPARE] = 4;
    end
    nb_frames(3200);
    csr_read(CSR_SB_LANE_FAILED, value);
    if (value != 32'h0008_4210) fail($sformatf("spare_then_lane: SB_LANE_FAILED %h, expected the four spares", value));
    read_quad_status();
    for (int q = 0; q < QUADS; q++) begin
      if (quad_word[q][1][4:0] != 5'h10 || lane_events(q, 4, 0) == 0) begin
        fail($sformatf("spare_then_lane: quad %0d status word 1 %h with %0d marker errors, expected the marker rule on the spare",
                       q, quad_word[q][1], lane_events(q, 4, 0)));
      end
      if (!u_host_rx.peer_failed[5*q + SPARE]) fail($sformatf("spare_then_lane: no notice of the failed spare of quad %0d", q));
    end
    expect_no_link_down("spare_then_lane");
    u_host_tx.fault[11] = 1;
    expect_link_down("spare_then_lane");
    for (int l = 0; l < LANES; l++) u_host_tx.fault[l] = 0;

    idle_false_lock();
  endtask

  // Row of the first marker-like pattern of a data lane from the given row
  // of the last interval sent, or -1. Patterns straddle slices, since the
  // aligner searches every bit offset.
  function automatic int false_marker_row(input int lane, input int first = 16);
    logic [31:0] pair;
    for (int row = first; row < ALIGN_INTERVAL; row++) begin
      pair = {u_host_tx.interval_slice[lane][(row + 1) % ALIGN_INTERVAL], u_host_tx.interval_slice[lane][row]};
      for (int shift = 0; shift < 16; shift++) begin
        if (marker_fits(lane / 5, lane % 5, 16'(pair >> shift))) return row;
      end
    end
    return -1;
  endfunction

  // False lock in constant idle traffic
  // Without payload the host's frames repeat in every interval, with its
  // control frames on fixed rows, and the keystream restarts at every
  // alignment frame, so a marker-like pattern on a data lane comes back at
  // the same place in every interval. In each quad the data lane whose
  // pattern comes first leaves its receive reset just after an alignment
  // frame, meets the pattern before its true marker, and locks on it. The
  // link is then enabled again. Such a lane must relock, and one still
  // relocking when the hunt ends is spared, so the link comes up either way.
  task automatic idle_false_lock();
    int          lanes [4];
    int          rows  [4];
    int          row;
    int          first;
    logic [3:0]  losses [4];
    logic [31:0] value;
    logic [31:0] chosen;
    string       place;

    u_host_tx.control_on_rows = 1;
    bring_up("idle_false_lock");
    sb_frames(ALIGN_INTERVAL + 8);

    chosen = '0;
    first  = -1;
    for (int q = 0; q < QUADS; q++) begin
      lanes[q] = -1;
      rows[q]  = ALIGN_INTERVAL;
      for (int k = 0; k < SPARE; k++) begin
        row = false_marker_row(5 * q + k);
        if (row >= 0 && row < rows[q]) begin
          lanes[q] = 5 * q + k;
          rows[q]  = row;
        end
      end
      if (lanes[q] >= 0) begin
        chosen[lanes[q]] = 1;
        if (first < 0) first = lanes[q];
        note($sformatf("idle_false_lock: lane %0d meets a marker-like pattern at row %0d", lanes[q], rows[q]));
      end
    end
    if (first < 0) begin
      fail("idle_false_lock: no data lane carries a marker-like pattern, so the case reaches nothing");
      u_host_tx.control_on_rows = 0;
      return;
    end

    read_quad_status();
    for (int q = 0; q < QUADS; q++) losses[q] = lanes[q] >= 0 ? quad_word[q][3 + lanes[q] % 5][7:4] : '0;
    case_had_fault = 1;
    while (u_host_tx.lane_frame[first] % ALIGN_INTERVAL != ALIGN_INTERVAL - 24) begin
      @(posedge rx_clk[first]);
    end
    rx_rst_n = rx_rst_n & ~chosen[19:0];
    while (u_host_tx.lane_frame[first] % ALIGN_INTERVAL != 2) begin
      @(posedge rx_clk[first]);
    end
    rx_rst_n = '1;

    // the false lock is confirmed one interval after the pattern
    sb_frames(2 * ALIGN_INTERVAL);
    case_had_reset = 1;
    u_host_rx.allow_errors = 1;
    link_start("idle_false_lock_relock");
    csr_read(CSR_SB_LANE_FAILED, value);
    if ((value & ~chosen) != 0) fail($sformatf("idle_false_lock: SB_LANE_FAILED %h beyond the reset lanes %h", value, chosen));
    read_quad_status();
    for (int q = 0; q < QUADS; q++) begin
      if (lanes[q] < 0) continue;
      if (value[lanes[q]]) begin
        expect_sb_spare("idle_false_lock", lanes[q]);
        place = "spared";
      end else begin
        place = "in the gather";
      end
      note($sformatf("idle_false_lock: lane %0d %s, %0d lock losses", lanes[q], place,
                     4'(quad_word[q][3 + lanes[q] % 5][7:4] - losses[q])));
    end
    u_host_tx.control_on_rows = 0;
    run_traffic(50, 400);
    expect_no_link_down("idle_false_lock");
    drain("idle_false_lock");
  endtask

  // ==========================================================================
  // NB lane failures, both ways at once, a stopped lane clock
  // ==========================================================================
  // The stall rule needs STALL_LIMIT (64) core cycles without a write.
  // Reads complete within a few register cycles of their sample, so none
  // that ends before 60 cycles may show the lane failed, and the lane must
  // show failed within 160.
  task automatic stop_lane_clock(input string label, input int lane);
    realtime     stopped;
    logic [31:0] value;
    rx_run[lane] = 0;
    stopped = $realtime;
    value   = '0;
    while (!value[lane] && $realtime - stopped < 160.0 * core_period) begin
      csr_read(CSR_SB_LANE_FAILED, value);
      if (value[lane] && $realtime - stopped < 60.0 * core_period) begin
        fail($sformatf("%s: lane %0d failed %0.0f core cycles after its clock stopped", label, lane,
                       ($realtime - stopped) / core_period));
      end
    end
    if (!value[lane]) fail($sformatf("%s: lane %0d not failed 160 core cycles after its clock stopped", label, lane));
    read_quad_status();
    if (!quad_word[lane / 5][1][5 + lane % 5]) begin
      fail($sformatf("%s: quad %0d status word 1 %h without the stall rule on lane %0d", label, lane / 5,
                     quad_word[lane / 5][1], lane % 5));
    end
  endtask

  task automatic test_nb_lanes();
    int          lanes [4];
    logic [31:0] value;

    bring_up("nb_lanes");
    u_host_rx.allow_errors = 1;
    run_traffic(80, 1000);
    case_had_fault = 1;
    for (int q = 0; q < QUADS; q++) begin
      lanes[q] = 5 * q + $urandom % 4;
      u_host_rx.fault[lanes[q]] = 1 + q % 3;
      nb_frames(200);
    end
    for (int q = 0; q < QUADS; q++) begin
      expect_nb_spare("nb_lanes", lanes[q]);
    end
    u_host_rx.allow_errors = 0;

    // SB clocks stop at the other lane positions, the spare of quad 1 among
    // them, which leaves that quad without a spare
    stop_lane_clock("clock_stop", 3);
    stop_lane_clock("clock_stop", 9);
    stop_lane_clock("clock_stop", 10);
    stop_lane_clock("clock_stop", 16);
    expect_sb_spare("clock_stop", 3);
    expect_sb_spare("clock_stop", 10);
    expect_sb_spare("clock_stop", 16);
    nb_frames(1500);
    expect_no_link_down("nb_lanes");
    drain("nb_lanes");
    report_counts("nb_lanes");
    for (int l = 0; l < LANES; l++) begin
      u_host_rx.fault[l] = 0;
      rx_run[l]          = 1;
    end

    // An SB and an NB lane fail in the same interval, so that control frames
    // are lost both ways and only the marker notices get through. The host
    // leaves its failed-lane mask out of its control frames here, so that
    // the NB failures of quads 2 and 3 reach the block by markers alone.
    bring_up("both_ways");
    u_host_rx.allow_errors = 1;
    run_traffic(80, 1000);
    case_had_fault = 1;
    u_host_tx.mask_in_control = 0;
    u_host_tx.fault[2]  = 1;
    u_host_rx.fault[11] = 1;
    u_host_rx.fault[18] = 1;
    expect_sb_spare("both_ways", 2);
    expect_nb_spare("both_ways", 11);
    expect_nb_spare("both_ways", 18);
    u_host_tx.mask_in_control = 1;
    u_host_rx.allow_errors = 0;
    nb_frames(1500);
    expect_no_link_down("both_ways");

    // a recovered clock stops while its reset stays high
    stop_lane_clock("clock_stop", 17);
    expect_sb_spare("clock_stop", 17);

    nb_frames(1500);
    expect_no_link_down("clock_stop");
    drain("both_ways");
    report_counts("both_ways");
    rx_run[17] = 1;
    u_host_tx.fault[2]  = 0;
    u_host_rx.fault[11] = 0;
    u_host_rx.fault[18] = 0;
  endtask

  // ==========================================================================
  // One give-up without a relock
  // ==========================================================================
  // Each lane listed carries a copy of its own marker in one data frame, which
  // the hunt at the next link enable meets before the alignment frame. The
  // lanes hold it, give it up once when their buffers overrun, and must then
  // deskew on the true marker without a relock. The first lane takes its copy
  // at the given row of the interval, each later one spacing frames after.
  task automatic single_give_up(input string label, input int lanes[$], input int row = 700,
                                input int spacing = 0);
    logic [15:0] status_before [4][8];
    logic [31:0] value;
    int          q;
    int          k;

    while (u_host_tx.wire_index % ALIGN_INTERVAL < 100 || u_host_tx.wire_index % ALIGN_INTERVAL > 140) begin
      @(posedge frame_clk);
    end
    foreach (lanes[i]) begin
      u_host_tx.copy_frame[lanes[i]] = u_host_tx.wire_index - u_host_tx.wire_index % ALIGN_INTERVAL + row + i * spacing;
    end
    u_host_rx.allow_errors = 1;
    read_quad_status();
    status_before = quad_word;
    link_start(label);

    read_quad_status();
    csr_read(CSR_SB_LANE_FAILED, value);
    if (value != 0) fail($sformatf("%s: SB_LANE_FAILED %h", label, value));
    foreach (lanes[i]) begin
      q = lanes[i] / 5;
      k = lanes[i] % 5;
      if (quad_word[q][3+k][7:4] != status_before[q][3+k][7:4]) begin
        fail($sformatf("%s: lane %0d relocked, lock loss count went from %h to %h",
                       label, lanes[i], status_before[q][3+k][7:4], quad_word[q][3+k][7:4]));
      end
    end
    foreach (lanes[i]) begin
      u_host_tx.copy_frame[lanes[i]] = -1;
    end
  endtask

  // ==========================================================================
  // Skew, bit slip and clock offset
  // ==========================================================================
  // Lane 15's false pattern in the false-lock case moves to row 280 once row
  // 260 of the relock interval has passed, and stops two intervals later.
  // A process of its own keeps the schedule while link_start waits.
  longint relock_interval = -1;

  always @(posedge rx_clk[15]) begin
    if (relock_interval >= 0) begin
      if (u_host_tx.lane_frame[15] >= (relock_interval + 2) * ALIGN_INTERVAL + 400) begin
        u_host_tx.fake_row[15] = -1;
        relock_interval        = -1;
      end else if (u_host_tx.lane_frame[15] >= relock_interval * ALIGN_INTERVAL + 400) begin
        u_host_tx.fake_row[15] = 280;
      end
    end
  end

  task automatic test_skew();
    int          false_lanes [4];
    longint      missed_interval;
    logic [3:0]  losses_before;
    int          worst;
    longint      commands;
    logic [31:0] value;
    realtime     started;

    // Every lane at its own bit offset, and in each quad one lane late by
    // the full tolerance, so that each lane position of the quad once holds
    // the release back (the spare in quad 0 and quad 2).
    set_clocks(1.9994, 2.0006, 1, 2);
    keep_offsets = 1;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l]       = $urandom % 32;
      u_host_tx.skew_words[l] = $urandom % 2;
    end
    worst = $urandom % LANES;
    for (int q = 0; q < QUADS; q++) begin
      u_host_tx.skew_words[5*q + q] = SKEW_WORDS;
      u_host_tx.slip[5*q + q]       = 0;
    end
    u_host_tx.skew_words[SPARE] = SKEW_WORDS;
    u_host_tx.slip[SPARE]       = 0;
    bring_up("skew_tolerance_plus_300ppm");
    run_traffic(50, 4000);
    drain("skew_tolerance_plus_300ppm");
    report_counts("skew_tolerance_plus_300ppm");

    // host clock 300 ppm slow against a fast transmit clock
    set_clocks(2.0006, 1.9994, 2, 2);
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.skew_words[l] = 0;
    end
    for (int q = 0; q < QUADS; q++) begin
      u_host_tx.skew_words[5*q + (q + 1) % 5] = SKEW_WORDS;
    end
    u_host_tx.skew_words[5*2 + SPARE] = SKEW_WORDS;
    bring_up("minus_300ppm");
    run_traffic(50, 4000);
    drain("minus_300ppm");
    report_counts("minus_300ppm");

    // beyond the tolerance the lanes never deskew, and nothing gets through
    set_clocks(1.9994, 1.9994, 1, 2);
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.skew_words[l] = 0;
    end
    u_host_tx.skew_words[worst] = SKEW_WORDS + 3;
    commands = u_mc0.commands_taken + u_mc1.commands_taken;
    assert_all_resets();
    host_restart();
    cycles(24);
    release_resets();
    u_host_rx.receiving = 1;
    csr_write(CSR_IRQ_ENABLE, 32'h1F);
    csr_write(CSR_LINK_CONTROL, 32'h0);
    csr_write(CSR_LINK_CONTROL, 32'h1);
    u_host_tx.start_stream();
    started = $realtime;
    wait_ns(5000.0);
    csr_read(CSR_LINK_STATUS, value);
    if (value[0]) fail($sformatf("skew_beyond: link up with lane %0d late by %0d words", worst, SKEW_WORDS + 3));
    if (u_mc0.commands_taken + u_mc1.commands_taken != commands) fail("skew_beyond: commands reached a controller");
    note($sformatf("skew_beyond: LINK_STATUS %h with lane %0d late by %0d words", value, worst, SKEW_WORDS + 3));
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l]       = 0;
      u_host_tx.skew_words[l] = 0;
    end
    keep_offsets = 0;

    // False lock: four lanes in four quads leave receive reset in mid
    // interval and lock on a marker that the host puts at row 300 of every
    // interval, at another bit offset. The hunt at the next link enable
    // relocks them. A lane still relocking when the hunt ends counts as
    // failed and is spared, so the link must come up either way.
    bring_up("false_lock");
    run_traffic(50, 500);
    drain("false_lock_before");

    // Marker-like words on true lanes during a hunt
    // The second hunt gives lane 1 of every quad its own give-up, with the
    // copies four lane words (8.5 core cycles) apart. The four decisions then
    // fall on both parities of the hold cycle whatever the lane clock phase,
    // so a relock that depends on that parity shows in one quad or another.
    // The copies start at row 780 because the hunt begins only a few words
    // before row 700, and a later link enable would miss them there.
    single_give_up("single_give_up", '{0, 1});
    single_give_up("single_give_up_lane_1", '{1, 6, 11, 16}, 780, 8);
    case_had_reset = 1;
    u_host_rx.allow_errors = 1;
    csr_write(CSR_LINK_CONTROL, 32'h0);
    cycles(110);
    expect_run_empty("false_lock");
    host_restart();
    false_lanes = '{0, 6, 12, 15};
    foreach (false_lanes[i]) begin
      u_host_tx.fake_row[false_lanes[i]] = 300;
    end
    while (u_host_tx.wire_index % 1024 < 150 || u_host_tx.wire_index % 1024 > 200) begin
      @(posedge frame_clk);
    end
    foreach (false_lanes[i]) begin
      rx_rst_n[false_lanes[i]] = 0;
    end
    cycles(20);
    foreach (false_lanes[i]) begin
      rx_rst_n[false_lanes[i]] = 1;
    end

    // Lane 15 misses its false marker once just before the hunt, because
    // its pattern moves to row 260 of the next interval and to row 280 of
    // the intervals after. The relock then finds a missed marker, and the
    // pattern at row 260 falls in the interval that the aligner lets run.
    // The aligner must still run to row 300, the word it was locked on, and
    // take the true marker next, not restart the interval at row 260 and
    // then lock on row 280. Copies of the markers of lanes 16 to 18 at row
    // 150 give quad 3 its second decision before row 260.
    csr_read(CSR_QUAD_STATUS + 12'(32 * 3 + 4 * 3), value);
    losses_before   = value[7:4];
    missed_interval = u_host_tx.lane_frame[15] / ALIGN_INTERVAL + 2;
    while (u_host_tx.lane_frame[15] < missed_interval * ALIGN_INTERVAL + 270) begin
      @(posedge rx_clk[15]);
    end
    u_host_tx.fake_row[15] = 260;
    for (int l = 16; l < 19; l++) begin
      u_host_tx.copy_frame[l] = (missed_interval + 1) * ALIGN_INTERVAL + 150;
    end
    relock_interval = missed_interval + 1;

    link_start("false_lock");

    // lane 15 keeps its pattern until its own schedule ends
    for (int i = 0; i < 3; i++) begin
      u_host_tx.fake_row[false_lanes[i]] = -1;
    end
    for (int l = 16; l < 19; l++) begin
      u_host_tx.copy_frame[l] = -1;
    end
    csr_read(CSR_SB_LANE_FAILED, value);
    if ((value & ~32'h0000_9041) != 0) fail($sformatf("false_lock: SB_LANE_FAILED %h after the relock", value));
    foreach (false_lanes[i]) begin
      if (value[false_lanes[i]]) expect_sb_spare("false_lock", false_lanes[i]);
    end
    run_traffic(50, 1000);
    drain("false_lock");

    // A lane whose relock outlasted the hunt loses its false lock once the
    // host drops the false marker, and then hunts on the true one. Two
    // missed checks, a hunt and its confirmation take up to about five
    // intervals of 1 us, so the lanes get 8 us to show block lock again.
    started = $realtime;
    do begin
      read_quad_status();
      value = '0;
      foreach (false_lanes[i]) begin
        value[false_lanes[i]] = !quad_word[false_lanes[i] / 5][0][5 + false_lanes[i] % 5];
      end
    end while (value != '0 && $realtime - started < 8000.0);
    foreach (false_lanes[i]) begin
      if (value[false_lanes[i]]) begin
        fail($sformatf("false_lock: lane %0d without block lock 8 us after the relock (quad %0d status word 0 %h)",
                       false_lanes[i], false_lanes[i] / 5, quad_word[false_lanes[i] / 5][0]));
      end
    end
    if (value == '0) note($sformatf("false_lock: lanes locked again after %0.1f ns", $realtime - started));

    // Lane 15 keeps its block lock after its pattern stops for good, so the
    // relock stays its only lock loss.
    while (u_host_tx.lane_frame[15] < (missed_interval + 5) * ALIGN_INTERVAL + 400) begin
      @(posedge rx_clk[15]);
    end
    csr_read(CSR_QUAD_STATUS + 12'(32 * 3 + 4 * 3), value);
    if (4'(value[7:4] - losses_before) != 4'd1) begin
      fail($sformatf("false_lock: lane 15 counted %0d lock losses for one relock", 4'(value[7:4] - losses_before)));
    end
    report_counts("false_lock");

    test_tx_phase();
    hunt_old_offset();
  endtask

  // ==========================================================================
  // Old offset while a lane hunts
  // ==========================================================================
  // Until the first hunt after the core reset ends, a lane without block
  // lock stays in the gather. Lane 3 of one quad moves its bit slip after
  // its first lock and loses the lock. Its marker at the new offset is then
  // found at alignment frames 4 and 6, and frames 5 and 7 are spoiled, so
  // each confirmation fails and the lane hunts through the intervals that
  // follow. While it hunts it writes at its old offset, where its marker no
  // longer is. The link is enabled after frame 7, so the first hunt cannot
  // end at frame 8, and ends at frame 9 with the lane locked and gathered.
  // The lane is one whose idle interval holds no marker-like pattern, so
  // that only its own markers end its hunts.
  task automatic hunt_old_offset();
    int          lane;
    logic [31:0] value;

    set_clocks(1.9994, 1.9994, 2, 2);
    u_host_tx.control_on_rows = 1;
    bring_up_start("hunt_old_offset");
    cycles(24);
    release_resets();
    u_host_tx.start_stream();
    while (u_host_tx.wire_index < ALIGN_INTERVAL + 512) begin
      @(posedge frame_clk);
    end

    lane = -1;
    for (int q = QUADS - 1; q >= 0; q--) begin
      if (false_marker_row(5 * q + 3, 1) < 0) lane = 5 * q + 3;
    end
    if (lane < 0) begin
      fail("hunt_old_offset: every lane 3 carries a marker-like pattern, so the case reaches nothing");
      u_host_tx.control_on_rows = 0;
      return;
    end

    u_host_tx.slip[lane]        = (u_host_tx.slip[lane] + 8) % 32;
    u_host_tx.spoil_frame[lane] = 5 * ALIGN_INTERVAL;
    while (u_host_tx.lane_frame[lane] < 5 * ALIGN_INTERVAL + 16) begin
      @(posedge rx_clk[lane]);
    end
    u_host_tx.spoil_frame[lane] = 7 * ALIGN_INTERVAL;
    while (u_host_tx.lane_frame[lane] < 7 * ALIGN_INTERVAL + 100) begin
      @(posedge rx_clk[lane]);
    end

    link_start("hunt_old_offset");
    if (link_up_frame < 9 * ALIGN_INTERVAL) begin
      fail($sformatf("hunt_old_offset: link up at frame %0d, before alignment frame 9 that lane %0d confirms",
                     link_up_frame, lane));
    end
    csr_read(CSR_SB_LANE_FAILED, value);
    if (value != 0) fail($sformatf("hunt_old_offset: SB_LANE_FAILED %h", value));
    expect_no_link_down("hunt_old_offset");
    u_host_tx.spoil_frame[lane] = -1;
    u_host_tx.control_on_rows   = 0;
  endtask

  // ==========================================================================
  // Skew beyond the tolerance and at it, lanes on their own clock phases
  // ==========================================================================
  // One lane 5 words late at bit offset 0, the others 0 or 1 word late at
  // their own bit offsets and on four clock phases. The early lanes hold
  // their markers while the late lane's marker is still on its way, and
  // their buffers overrun. Each must give its marker up, so the hunt never
  // ends, and no row is released. LINK_STATUS is read throughout, because a
  // link that comes up on overwritten words can go down again by the marker
  // rule before a single read at the end, and rows released with lost words
  // show as SB frames that fail their CRC.
  task automatic test_marker_overrun();
    int          late;
    int          reads;
    logic [31:0] value;
    longint      commands;
    realtime     started;
    realtime     first_up;

    set_clocks(1.9994, 1.9994, 4, 2);
    keep_offsets = 1;
    late = $urandom % LANES;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l]       = $urandom % 32;
      u_host_tx.skew_words[l] = $urandom % 2;
    end
    u_host_tx.skew_words[late] = SKEW_WORDS + 3;
    u_host_tx.slip[late]       = 0;
    commands = u_mc0.commands_taken + u_mc1.commands_taken;

    // Bring-up from a stopped stream, as at power-up. The skew run's own
    // stage beyond the tolerance restarts in running traffic instead.
    bring_up_start("marker_overrun");
    cycles(24);
    release_resets();
    u_axi.checking      = 1;
    u_host_rx.receiving = 1;
    csr_write(CSR_IRQ_ENABLE, 32'h1F);
    csr_write(CSR_LINK_CONTROL, 32'h1);
    u_host_tx.start_stream();
    started  = $realtime;
    first_up = -1.0;
    reads    = 0;

    // six alignment intervals
    while ($realtime - started < 6000.0) begin
      csr_read(CSR_LINK_STATUS, value);
      reads++;
      if (value[LINK_UP_BIT] && first_up < 0.0) begin
        first_up = $realtime - started;
        fail($sformatf("marker_overrun: LINK_STATUS %h, link up %0.1f ns after the enable with lane %0d late by %0d words",
                       value, first_up, late, SKEW_WORDS + 3));
      end
    end
    dump_status("marker_overrun");

    csr_read(CSR_SB_CRC_ERRORS, value);
    if (value != 0) fail($sformatf("marker_overrun: CNT_SB_CRC_ERROR %0d, rows were released with lost words", value));
    if (u_mc0.commands_taken + u_mc1.commands_taken != commands) fail("marker_overrun: commands reached a controller");
    note($sformatf("marker_overrun: lane %0d late by %0d words, LINK_STATUS read %0d times in 6 us, link up %s",
                   late, SKEW_WORDS + 3, reads, first_up >= 0.0 ? "seen" : "never seen"));
    keep_offsets = 0;
  endtask

  // One lane 2 words late at bit offset 0, the others 0 or 1 word late at
  // their own bit offsets and on four clock phases, receive clocks 300 ppm
  // fast and transmit clocks 300 ppm slow. Traffic passes without loss.
  task automatic test_skew_phases();
    int late;

    set_clocks(1.9994, 2.0006, 4, 2);
    keep_offsets = 1;
    late = $urandom % LANES;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l]       = $urandom % 32;
      u_host_tx.skew_words[l] = $urandom % 2;
    end
    u_host_tx.skew_words[late] = SKEW_WORDS;
    u_host_tx.slip[late]       = 0;
    note($sformatf("skew_phases: lane %0d late by %0d words", late, SKEW_WORDS));
    bring_up("skew_phases");
    run_traffic(50, 4000);
    drain("skew_phases");
    report_counts("skew_phases");
    keep_offsets = 0;
  endtask

  // ==========================================================================
  // Transmit clock phase at the gearbox start
  // ==========================================================================
  // After a core reset the gearbox FIFOs start from empty and wait for
  // their prefill, as at link-up. That start is repeated with the transmit
  // clock of quads 0 and 2 stepped over one tx_clk period against a register
  // clock edge, quads 1 and 3 staying at step 0, at both ends of the transmit
  // clock tolerance. The drift of 300 ppm moves the phase by less than 5 ps
  // in the 20 ns of a gearbox space loop, so each step holds its phase
  // through the start.
  localparam int      PHASE_STEPS  = 34;
  localparam realtime PHASE_WINDOW = 160.0;

  // An underflow sends a zero word on all five lanes of the quad, which no
  // running NB stream does otherwise.
  bit          underflow_watch = 0;
  int          zero_words   [4] = '{0, 0, 0, 0};
  bit          quad_started [4] = '{0, 0, 0, 0};
  realtime     first_zero   [4];

  for (genvar q = 0; q < QUADS; q++) begin : g_zero_watch
    always @(negedge tx_clk[q]) begin
      bit all_zero;
      all_zero = 1;
      for (int k = 0; k <= SPARE; k++) begin
        if (tx_data[5*q+k] != '0) all_zero = 0;
      end
      if (!underflow_watch) begin
        quad_started[q] = 0;
      end else if (!all_zero) begin
        quad_started[q] = 1;
      end else if (quad_started[q]) begin
        if (zero_words[q] == 0) first_zero[q] = $realtime;
        zero_words[q]++;
      end
    end
  end

  // One gearbox start. The host receiver takes every NB frame after its
  // hunt, and a step fails on a zero word, a bad frame or a new hunt.
  task automatic tx_phase_step(input string label, input realtime phase);
    logic [31:0] value;
    realtime     reference;
    longint      frames;
    longint      bad_frames;
    int          hunts;
    string       text;

    u_host_rx.allow_errors = 1;
    csr_write(CSR_LINK_CONTROL, 32'h0);
    underflow_watch = 0;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    cycles(16);
    #0.1;
    core_rst_n = 1;
    host_restart();
    cycles(24);

    // both groups are placed against one register clock edge, ahead of the
    // first NB frame, and the enable follows that edge at a fixed distance
    do begin
      @(posedge core_clk);
    end while (!reg_phase);
    reference = $realtime;
    tx_group_rise[1] = reference + 3.2;
    tx_group_rise[0] = reference + 3.2 + phase;
    zero_words       = '{0, 0, 0, 0};
    underflow_watch  = 1;
    frames           = u_host_rx.frames_seen;
    bad_frames       = u_host_rx.crc_errors;
    hunts            = u_host_rx.relocks;
    csr_write(CSR_LINK_CONTROL, 32'h1);
    wait_ns(PHASE_WINDOW);

    text = "";
    for (int q = 0; q < QUADS; q++) begin
      if (zero_words[q] != 0) begin
        text = {text, $sformatf(", quad %0d sent %0d zero words from %0.1f ns", q, zero_words[q], first_zero[q] - reference)};
      end
    end
    if (u_host_rx.crc_errors != bad_frames || u_host_rx.relocks != hunts) begin
      text = {text, $sformatf(", the host took %0d bad frames and hunted %0d times", u_host_rx.crc_errors - bad_frames,
                              u_host_rx.relocks - hunts)};
    end
    if (u_host_rx.frames_seen - frames < longint'(PHASE_WINDOW / 2.0)) begin
      text = {text, $sformatf(", the host took %0d NB frames", u_host_rx.frames_seen - frames)};
    end

    // the sticky underflow bits of status word 1 also hold what the port
    // watch cannot see
    for (int q = 0; q < QUADS; q++) begin
      csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4), value);
      if (value[14:10] != 0) text = {text, $sformatf(", quad %0d flags underflow on lanes %b", q, value[14:10])};
    end
    if (text != "") fail($sformatf("%s: phase %0.3f ns%s", label, phase, text));
  endtask

  task automatic test_tx_phase();
    string label;

    set_clocks(1.9994, 1.9994, 2, 1);
    tx_group = '{0, 1, 0, 1};
    bring_up("tx_phase");
    case_had_reset = 1;
    for (int end_point = 0; end_point < 2; end_point++) begin
      tx_period = end_point == 0 ? 1.9994 : 2.0006;
      label = $sformatf("tx_phase_%0.4f", tx_period);
      for (int step = 0; step < PHASE_STEPS; step++) begin
        tx_phase_step(label, step * tx_period / PHASE_STEPS);
      end
      note($sformatf("%s: %0d gearbox starts", label, PHASE_STEPS));
    end
    underflow_watch = 0;
  endtask

  // ==========================================================================
  // Controller back-pressure, held write data, one channel, overflows
  // ==========================================================================
  // the port stage of either channel, a port register and a skid register
  localparam int PORT_STAGE  = 2;
  localparam int WDATA_BEATS = 32;

  // commands, or write beats, that a controller has taken
  function automatic longint taken_count(input bit channel, input bit beats);
    if (beats) return channel ? u_mc1.beats_written : u_mc0.beats_written;
    return channel ? u_mc1.commands_taken : u_mc0.commands_taken;
  endfunction

  function automatic void set_command_ready(input bit channel, input int percent);
    if (channel) u_mc1.cmd_ready_percent = percent;
    else         u_mc0.cmd_ready_percent = percent;
  endfunction

  function automatic void set_wdata_ready(input bit channel, input int percent);
    if (channel) u_mc1.wdata_ready_percent = percent;
    else         u_mc0.wdata_ready_percent = percent;
  endfunction

  // Credited commands to one channel in frames of up to three. Every fourth
  // is a write unless only writes are asked for.
  task automatic send_commands(input string label, input bit channel, input int count,
                               input bit writes_only = 0);
    for (int n = 0; n < count; n++) begin
      if (!u_host_tx.make_command(channel, writes_only || n % 4 == 3)) begin
        fail($sformatf("%s: no credit for command %0d of %0d", label, n + 1, count));
      end
      if (u_host_tx.pending_count == 6) begin
        wait_commands_sent();
      end
    end
    wait_commands_sent();
  endtask

  task automatic wait_commands_sent();
    while (u_host_tx.pending_count > 0) begin
      @(posedge frame_clk);
    end
  endtask

  task automatic wait_write_data_sent();
    while (u_host_tx.pending_count > 0 || u_host_tx.write_data_ready()) begin
      @(posedge frame_clk);
    end
  endtask

  task automatic wait_credits(input string label, input int kind, input int expected);
    realtime started;
    started = $realtime;
    while (u_host_tx.credit[kind] != expected && $realtime - started < 3000.0) begin
      @(posedge frame_clk);
    end
    if (u_host_tx.credit[kind] != expected) begin
      fail($sformatf("%s: host holds %0d credits of kind %0d, expected %0d", label,
                     u_host_tx.credit[kind], kind, expected));
    end
  endtask

  // CREDIT_COUNT0 field of a credit kind, CMD_MC0 to WRITE_MC1
  function automatic logic [7:0] count_field(input logic [31:0] counts, input int kind);
    return counts[8*kind +: 8];
  endfunction

  task automatic check_returns(input string label, input int kind, input logic [31:0] counts_before,
                               input int returns);
    logic [31:0] value;
    csr_read(CSR_CREDIT_COUNT0, value);
    if (count_field(value, kind) != count_field(counts_before, kind) + 8'(returns)) begin
      fail($sformatf("%s: count of credit kind %0d moved from %0d to %0d, expected %0d returns", label, kind,
                     count_field(counts_before, kind), count_field(value, kind), returns));
    end
  endtask

  // The one overflow flag is set, raises reg_irq and clears on a write of 1.
  task automatic expect_overflow(input string label, input int flag);
    logic [31:0] value;
    csr_read(CSR_IRQ_STATUS, value);
    if (value[IRQ_WDATA_OVERFLOW:IRQ_CMD_OVERFLOW] != 2'(1 << (flag - IRQ_CMD_OVERFLOW))) begin
      fail($sformatf("%s: IRQ_STATUS %h, expected bit %0d alone of the overflow flags", label, value, flag));
    end
    if (!reg_irq) fail($sformatf("%s: no interrupt for the overflow", label));
    csr_write(CSR_IRQ_STATUS, 32'(1) << flag);
    csr_read(CSR_IRQ_STATUS, value);
    if (value[flag]) fail($sformatf("%s: IRQ_STATUS %h, overflow flag still set after its clear", label, value));
  endtask

  // Once ready rises, exactly the expected commands or write beats go out.
  task automatic expect_taken(input string label, input bit channel, input bit beats, input longint taken_before,
                              input longint expected);
    realtime started;
    string   what;
    what    = "commands";
    started = $realtime;
    if (beats) what = "write beats";
    while (taken_count(channel, beats) - taken_before < expected && $realtime - started < 3000.0) begin
      @(posedge core_clk);
    end
    cycles(200);
    if (taken_count(channel, beats) - taken_before != expected) begin
      fail($sformatf("%s: %0d %s taken, expected %0d", label, taken_count(channel, beats) - taken_before, what,
                     expected));
    end
  endtask

  // The channel refuses commands. A command credit returns when its command
  // leaves the buffer for the port stage, so two reads there give their
  // credits back, twelve credited commands then fill the buffer, and one more
  // read has no credit. It must be dropped with CMD_OVERFLOW, and the
  // fourteen taken must issue in order once ready rises.
  task automatic command_overflow(input bit channel);
    string       label;
    int          kind;
    longint      taken;
    logic [31:0] counts_before;
    logic [31:0] value;
    logic [5:0]  tag;

    label = $sformatf("cmd_overflow mc%0d", channel);
    kind  = CR_COMMAND + channel;
    note($sformatf("case %s: command ready held low", label));
    set_command_ready(channel, 0);
    cycles(4);
    taken = taken_count(channel, 1'b0);
    csr_read(CSR_CREDIT_COUNT0, counts_before);

    // port stage
    send_commands(label, channel, PORT_STAGE);
    wait_credits(label, kind, CREDIT_COMMAND);
    if (!mc_cmd_valid[channel]) fail($sformatf("%s: cmd_valid low with two commands sent", label));

    // buffer full, no credit comes back
    send_commands(label, channel, CREDIT_COMMAND);
    nb_frames(200);
    wait_credits(label, kind, 0);
    check_returns(label, kind, counts_before, PORT_STAGE);
    csr_read(CSR_IRQ_STATUS, value);
    if (value[IRQ_CMD_OVERFLOW]) fail($sformatf("%s: CMD_OVERFLOW set by a credited command", label));

    // the thirteenth into the buffer
    tag = 6'(u_scoreboard.tag_next + HOST_TAGS / 2);
    if (!u_scoreboard.tag_free[tag]) fail($sformatf("%s: host tag %0d of the dropped read is in use", label, tag));
    u_host_tx.push_uncredited(channel, tag);
    wait_commands_sent();
    nb_frames(200);
    expect_overflow(label, IRQ_CMD_OVERFLOW);
    check_returns(label, kind, counts_before, PORT_STAGE);
    if (taken_count(channel, 1'b0) != taken) fail($sformatf("%s: a command was taken with ready low", label));

    // release: the scoreboard checks the order, the drain the credits
    set_command_ready(channel, 100);
    expect_taken(label, channel, 1'b0, taken, CREDIT_COMMAND + PORT_STAGE);

    // A short drain, so that a kept read is reported before the watchdog.
    drain(label, 3000.0);
    report_counts(label);
  endtask

  // The channel refuses write data. Four credited writes fill the port
  // stage and leave 30 beats in the buffer, and none of their last beats
  // leaves it, so no write credit returns. A fifth write without a write
  // credit then sends three frames of 3, 3 and 2 beats into 2 free beats.
  // The first two beats are kept and the other six dropped with
  // WDATA_OVERFLOW, and the write's credit never returns, since its last
  // beat was dropped. The kept beats must reach the controller in order.
  // The controller is left with a write of two beats and no last, so the
  // case comes last on its channel.
  task automatic write_data_overflow(input bit channel);
    string       label;
    int          kind;
    int          kept;
    longint      written;
    logic [31:0] counts_before;
    logic [31:0] value;

    label = $sformatf("wdata_overflow mc%0d", channel);
    kind  = CR_WRITE + channel;
    kept  = WDATA_BEATS + PORT_STAGE - CREDIT_WRITE * READ_BEATS;
    note($sformatf("case %s: write data ready held low", label));
    set_wdata_ready(channel, 0);
    cycles(4);
    written = taken_count(channel, 1'b1);
    csr_read(CSR_CREDIT_COUNT0, counts_before);
    if (u_host_tx.credit[kind] != CREDIT_WRITE) begin
      fail($sformatf("%s: host holds %0d write credits at the start", label, u_host_tx.credit[kind]));
    end

    // every write credit spent, none returned
    send_commands(label, channel, CREDIT_WRITE, 1'b1);
    wait_write_data_sent();
    nb_frames(200);
    if (!mc_wdata_valid[channel]) fail($sformatf("%s: wdata_valid low with four writes sent", label));
    if (u_host_tx.credit[kind] != 0) begin
      fail($sformatf("%s: %0d write credits returned with ready low", label, u_host_tx.credit[kind]));
    end
    check_returns(label, kind, counts_before, 0);
    csr_read(CSR_IRQ_STATUS, value);
    if (value[IRQ_WDATA_OVERFLOW]) fail($sformatf("%s: WDATA_OVERFLOW set by credited writes", label));

    // the write beyond the write credits
    if (!u_host_tx.push_write_uncredited(channel, kept)) begin
      fail($sformatf("%s: no command credit for the uncredited write", label));
    end
    wait_write_data_sent();
    nb_frames(200);
    expect_overflow(label, IRQ_WDATA_OVERFLOW);
    check_returns(label, kind, counts_before, 0);
    if (taken_count(channel, 1'b1) != written) fail($sformatf("%s: a write beat was taken with ready low", label));

    // release: the scoreboard checks the beats, the drain the credits
    set_wdata_ready(channel, 100);
    expect_taken(label, channel, 1'b1, written, CREDIT_WRITE * READ_BEATS + kept);
    wait_credits(label, kind, CREDIT_WRITE);
    nb_frames(200);
    check_returns(label, kind, counts_before, CREDIT_WRITE);

    drain(label, 3000.0);
    report_counts(label);
  endtask

  task automatic test_controller();
    longint mc0_commands;
    bring_up("backpressure");
    u_mc0.cmd_ready_percent   = 60;
    u_mc1.cmd_ready_percent   = 40;
    u_mc0.wdata_ready_percent = 50;
    u_mc1.wdata_ready_percent = 70;
    run_traffic(50, 3000);
    drain("backpressure");
    report_counts("backpressure");

    // write data held for a long time while the link runs
    u_mc0.wdata_ready_percent = 0;
    u_mc1.wdata_ready_percent = 0;
    run_traffic(20, 2500);
    u_mc0.wdata_ready_percent = 100;
    u_mc1.wdata_ready_percent = 100;
    u_mc0.cmd_ready_percent   = 100;
    u_mc1.cmd_ready_percent   = 100;
    drain("held_writes");
    report_counts("held_writes");

    // every read to mc1 with long return latency
    mc0_commands           = u_mc0.commands_taken;
    u_host_tx.channel_mask = 2'b10;
    u_mc1.latency_min      = 200;
    run_traffic(100, 4000);
    if (u_mc1.max_in_flight != 32) fail($sformatf("one_channel: mc1 held at most %0d reads, expected 32", u_mc1.max_in_flight));
    if (u_mc0.commands_taken != mc0_commands) fail("one_channel: mc0 got a command");
    drain("one_channel");
    report_counts("one_channel");
    u_host_tx.channel_mask = 2'b11;
    u_mc1.latency_min      = 16;

    command_overflow(1'b0);
    command_overflow(1'b1);
    write_data_overflow(1'b0);
    write_data_overflow(1'b1);
  endtask

  // ==========================================================================
  // Register interface
  // ==========================================================================
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [31:0] read_value;

    bring_up("axi");
    run_traffic(50, 300);

    // write and read of one register in one reg_clk cycle: the read returns
    // the value before the write
    csr_write(CSR_REPLAY_TIMEOUT, 32'h155);
    fork
      u_axi.write(CSR_REPLAY_TIMEOUT, 32'h2AA, 4'hF, response);
      u_axi.read(CSR_REPLAY_TIMEOUT, read_value, read_response);
    join
    if (read_value[11:0] != 12'h155) fail($sformatf("axi: read in the write's cycle returned %h, expected 155", read_value));
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value[11:0] != 12'h2AA) fail($sformatf("axi: REPLAY_TIMEOUT %h after the write, expected 2AA", value));

    // identity and a register of byte strobes
    csr_read(CSR_ID, value);
    if (value != 32'h4B55_4455) fail($sformatf("axi: ID reads %h", value));
    csr_write(CSR_SCRATCH, 32'hA5A5_5A5A);
    u_axi.write(CSR_SCRATCH, 32'h1234_5678, 4'b1010, response);
    csr_read(CSR_SCRATCH, value);
    if (value != 32'h12A5_565A) fail($sformatf("axi: SCRATCH %h after a write of bytes 1 and 3", value));

    // W ahead of AW by three reg_clk cycles
    u_axi.w_lead = 3;
    csr_write(CSR_REPLAY_TIMEOUT, 32'h1F0);
    u_axi.w_lead = 0;
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value[11:0] != 12'h1F0) fail($sformatf("axi: W before AW wrote %h", value));

    // byte strobes on a RW field
    u_axi.write(CSR_REPLAY_TIMEOUT, 32'h0000_0A55, 4'b0001, response);
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value[11:0] != 12'h155) fail($sformatf("axi: strobe of byte 0 gave %h, expected 155", value));
    csr_write(CSR_REPLAY_TIMEOUT, 32'h200);

    // responses held back by bready and rready
    u_axi.bready_delay = 5;
    u_axi.rready_delay = 7;
    csr_write(CSR_REPLAY_TIMEOUT, 32'h200);
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value[11:0] != 12'h200) fail($sformatf("axi: read under rready back-pressure gave %h", value));
    u_axi.bready_delay = 0;
    u_axi.rready_delay = 0;

    // unlisted address and read-only registers
    u_axi.read(12'h0FC, value, response);
    if (response != 2'b10) fail($sformatf("axi: read of an unlisted address answered %0d", response));
    u_axi.write(12'h0FC, 32'h1, 4'hF, response);
    if (response != 2'b10) fail($sformatf("axi: write of an unlisted address answered %0d", response));
    csr_read(CSR_LINK_STATUS, status_before);
    u_axi.write(CSR_LINK_STATUS, 32'h0, 4'hF, response);
    if (response != 2'b00) fail($sformatf("axi: write of a read-only register answered %0d", response));
    csr_read(CSR_LINK_STATUS, value);
    if (value != status_before) fail("axi: write to LINK_STATUS changed it");

    // identity, enables, and the bit-0 fields that only strobe 0 writes
    csr_read(CSR_VERSION, value);
    if (value != 32'h0001_0000) fail($sformatf("axi: VERSION reads %h", value));
    csr_read(CSR_IRQ_ENABLE, value);
    if (value != 32'h1F) fail($sformatf("axi: IRQ_ENABLE reads %h after a write of 1F", value));
    u_axi.write(CSR_IRQ_ENABLE, 32'h0, 4'b1110, response);
    u_axi.write(CSR_LINK_CONTROL, 32'h0, 4'b1110, response);
    csr_read(CSR_IRQ_ENABLE, value);
    if (value != 32'h1F) fail($sformatf("axi: IRQ_ENABLE %h after a write without strobe 0", value));
    csr_read(CSR_LINK_CONTROL, value);
    if (value != 32'h1) fail($sformatf("axi: LINK_CONTROL %h after a write without strobe 0", value));

    // credit counts once traffic has stopped, against the NB control frames
    drain("axi_registers");
    nb_frames(100);
    csr_read(CSR_CREDIT_COUNT0, value);
    if (value != u_host_rx.peer_credits[31:0]) begin
      fail($sformatf("axi: CREDIT_COUNT0 %h, NB control frames carry %h", value, u_host_rx.peer_credits[31:0]));
    end
    csr_read(CSR_CREDIT_COUNT1, value);
    if (value != {16'd0, u_host_rx.peer_credits[47:32]}) begin
      fail($sformatf("axi: CREDIT_COUNT1 %h, NB control frames carry %h", value, u_host_rx.peer_credits[47:32]));
    end

    // lanes forced out: the idle spare of quad 1, then lane 1 of quad 3
    // through a write of byte 2 alone
    run_traffic(50, 200);
    case_had_fault = 1;
    csr_write(CSR_LANE_DISABLE, 32'h0000_0200);
    nb_frames(300);
    csr_read(CSR_SB_LANE_FAILED, value);
    if (value != 32'h0000_0200) fail($sformatf("lane_disable: SB_LANE_FAILED %h with the spare of quad 1 disabled", value));
    u_axi.write(CSR_LANE_DISABLE, 32'h0001_0000, 4'b0100, response);
    csr_read(CSR_LANE_DISABLE, value);
    if (value != 32'h0001_0200) fail($sformatf("lane_disable: LANE_DISABLE %h after a write of byte 2", value));
    expect_sb_spare("lane_disable", 16);
    if (!u_host_rx.peer_failed[9]) fail("lane_disable: no notice of the disabled spare of quad 1");
    run_traffic(50, 800);
    expect_no_link_down("lane_disable");
    drain("lane_disable");
    report_counts("lane_disable");

    // register reset alone in mid-traffic: configuration back to reset
    // values, so the link is held; an access in the first cycle after
    reset_register_alone();
    register_clock_bypass();

    // what happens to transactions across a link disable is not specified,
    // so the link starts again from every reset
    bring_up("after_reg_reset");
    run_traffic(50, 1500);
    drain("after_reg_reset");
    report_counts("after_reg_reset");
  endtask

  // The reset lasts its minimum of 8 reg_clk cycles, 16 core cycles.
  task automatic reset_register_alone();
    logic [31:0] value;
    @(posedge core_clk);
    #0.1;
    reg_rst_n = 0;
    host_restart();
    // the synchronizer asserts within two reg_clk edges, and from then on no
    // ready output may be high
    cycles(5);
    repeat (11) begin
      @(negedge core_clk);
      if (axi_awready || axi_wready || axi_arready) begin
        fail("reg_reset: AXI ready high during reg_rst_n");
      end
    end
    @(posedge core_clk);
    #0.1;
    reg_rst_n = 1;
    csr_read(CSR_LINK_CONTROL, value);
    if (value[0]) fail("reg_reset: LINK_ENABLE kept through the register reset");
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value[11:0] != 12'h200) fail($sformatf("reg_reset: REPLAY_TIMEOUT %h after reset", value));
    csr_read(CSR_LANE_DISABLE, value);
    if (value != 0) fail($sformatf("reg_reset: LANE_DISABLE %h after reset", value));
    csr_read(CSR_IRQ_ENABLE, value);
    if (value != 0) fail($sformatf("reg_reset: IRQ_ENABLE %h after reset", value));
    if (reg_irq) fail("reg_reset: reg_irq high after the register reset");
    cycles(32);
    csr_read(CSR_LINK_STATUS, value);
    if (value[0]) fail($sformatf("reg_reset: LINK_STATUS %h, link still up with LINK_ENABLE cleared", value));
  endtask

  // With test_mode high the register clock mux passes core_clk, so the AXI
  // port takes and answers transfers at every core_clk edge. The clock gates
  // are open as well, so this runs with the link disabled and the next case
  // starts from reset. test_mode changes while core_clk is low in a cycle
  // that ends at a reg_clk edge, where the divider is low too.
  task automatic register_clock_bypass();
    logic [31:0] value;
    logic [31:0] pattern;

    u_axi.checking = 0;
    do begin
      @(negedge core_clk);
    end while (!reg_phase);
    test_mode = 1;
    u_axi.core_rate = 1;
    cycles(4);

    csr_read(CSR_ID, value);
    if (value != 32'h4B55_4455) fail($sformatf("reg_clock_bypass: ID reads %h", value));
    for (int n = 0; n < 4; n++) begin
      pattern = {$urandom} | 32'h0000_0001;
      csr_write(CSR_SCRATCH, pattern);
      csr_write(CSR_SCRATCH, ~pattern);
      csr_read(CSR_SCRATCH, value);
      if (value != ~pattern) fail($sformatf("reg_clock_bypass: SCRATCH %h after writes of %h and %h", value, pattern, ~pattern));
    end

    do begin
      @(negedge core_clk);
    end while (!reg_phase);
    test_mode = 0;
    u_axi.core_rate = 0;
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic
  // ==========================================================================
  // idle spare failed: no steering, notice, one failure counted, link up
  task automatic expect_spare_failed(input string label, input int lane, input logic [31:0] fails_before);
    logic [31:0] value;
    csr_read(CSR_SB_LANE_FAILED, value);
    if (!value[lane]) fail($sformatf("%s: SB_LANE_FAILED %h without spare lane %0d", label, value, lane));
    csr_read(CSR_SPARE_MAP, value);
    if (value[3*(lane/5) +: 3] != '0) fail($sformatf("%s: SPARE_MAP %h steers the failed spare of quad %0d", label, value, lane / 5));
    csr_read(CSR_LANE_FAILS, value);
    if (value != fails_before + 1) fail($sformatf("%s: CNT_LANE_FAIL went from %0d to %0d for one failed spare", label, fails_before, value));
    csr_read(CSR_IRQ_STATUS, value);
    if (!value[IRQ_LANE_FAIL]) fail($sformatf("%s: IRQ_STATUS %h without LANE_FAIL", label, value));
    if (!u_host_rx.peer_failed[lane]) fail($sformatf("%s: no notice of failed spare lane %0d at the host", label, lane));
    expect_no_link_down(label);
  endtask

  // The host's ring of a lane whose clock stops fills up, and the lane
  // would come back a whole ring late. Restart it with the ring place and
  // clock group of lane 0, on a falling edge so that no ring moves, which
  // drops the words of the stop as a PHY does.
  task automatic restart_lane_clock(input int lane);
    @(negedge rx_group_clk[0]);
    rx_group[lane]             = 0;
    u_host_tx.ring_head[lane]  = u_host_tx.ring_head[0];
    u_host_tx.ring_count[lane] = u_host_tx.ring_count[0];
    rx_run[lane]               = 1;
  endtask

  // Link enable just behind an SB alignment frame
  // Every lane runs at bit offset 0 on one clock phase, so the frame reaches
  // all lanes together. The enable is written 5 to 9 ns after the host has
  // sent the frame, while its marker is still in the lanes' input registers,
  // and the hunt must end at that row rather than one interval later. A lane
  // that kept old words while the link was off drops that marker, and so
  // does one that reads past its writes, but only at some write pointer
  // positions, so the enable is repeated six times.
  task automatic relink_at_marker();
    realtime     sent;
    realtime     written;
    logic [31:0] status;

    set_clocks(1.9994, 1.9994, 1, 1);
    keep_offsets = 1;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l] = 0;
    end
    bring_up("relink_at_marker");
    keep_offsets   = 0;
    case_had_reset = 1;

    for (int attempt = 0; attempt < 6; attempt++) begin
      u_host_rx.allow_errors = 1;
      csr_write(CSR_LINK_CONTROL, 32'h0);
      cycles(110);
      host_restart();
      u_host_rx.receiving = 1;

      // the alignment frame leaves the host one lane word after this edge
      do begin
        @(negedge rx_group_clk[0]);
      end while (u_host_tx.lane_frame[0] % ALIGN_INTERVAL != ALIGN_INTERVAL - 2);
      sent = $realtime + rx_period;
      #(0.5 * (attempt + 1));
      csr_write(CSR_LINK_CONTROL, 32'h1);
      written = $realtime;
      if (written - sent < 4.5 || written - sent > 10.0) begin
        fail($sformatf("relink_at_marker: enable written %0.1f ns after the alignment frame, outside 4.5 to 10 ns",
                       written - sent));
      end

      status = '0;
      while (!status[0] && $realtime - written < 3000.0) begin
        csr_read(CSR_LINK_STATUS, status);
      end
      if (!status[0] || $realtime - sent > 500.0) begin
        fail($sformatf("relink_at_marker: link up %0.1f ns after the alignment frame sent %0.1f ns before the enable, so the hunt missed its row",
                       $realtime - sent, written - sent));
      end else begin
        note($sformatf("relink_at_marker: enable %0.1f ns after the alignment frame, link up %0.1f ns after it",
                       written - sent, $realtime - sent));
      end
      while (!u_host_rx.peer_up && $realtime - written < 6000.0) begin
        @(posedge frame_clk);
      end
    end

    u_host_tx.allow_sequenced = 1;
    u_host_rx.allow_errors    = 0;
    u_scoreboard.ignore       = 0;
    run_traffic(50, 300);
    expect_no_link_down("relink_at_marker");
    drain("relink_at_marker");
    report_counts("relink_at_marker");
  endtask

  task automatic test_resets_alone();
    logic [31:0] value;
    logic [31:0] credits;
    int          lane;
    int          quad;
    int          spare_lane;
    int          clock_lane;
    logic [31:0] fails;
    logic [31:0] retries;
    longint      replayed;
    realtime     stopped;
    int          silent_from;
    bit          others_silent;
    logic [31:0] first_word;
    logic [3:0]  losses_before;
    logic [31:0] allowed;

    // core reset: the link goes down; an AXI read is issued in the first
    // cycle after the reset ends and must complete
    bring_up("core_reset");
    run_traffic(50, 1500);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    case_had_reset = 1;
    host_restart();
    cycles(16);
    core_rst_n = 1;
    u_axi.read32(CSR_LINK_CONTROL, value);
    if (!value[0]) fail("core_reset: LINK_ENABLE lost in the core reset, which leaves the registers");
    csr_read(CSR_LINK_STATUS, value);
    if (value[0]) fail($sformatf("core_reset: LINK_STATUS %h right after the core reset", value));
    csr_read(CSR_CREDIT_COUNT0, value);
    csr_read(CSR_CREDIT_COUNT1, credits);
    if (value != 0 || credits[15:0] != 0) begin
      fail($sformatf("core_reset: credit counts %h %h after the core reset, expected zero", credits[15:0], value));
    end
    link_start("core_reset_again");
    run_traffic(50, 1500);
    drain("core_reset");
    report_counts("core_reset");

    // receive reset of one lane: the lane fails and the spare takes it
    // The reset lasts 8 rx_clk cycles and ends so that the fourth edge after
    // it, where the reset synchronizer lets go, samples the PHY word that
    // ends the alignment marker. The lane must lock on that marker, which
    // takes one interval for the confirmation, and not on the next one.
    lane = 5 * ($urandom % 4) + $urandom % 4;
    while (u_host_tx.lane_frame[lane] % ALIGN_INTERVAL != ALIGN_INTERVAL - 20) begin
      @(posedge rx_clk[lane]);
      #0.1;
    end
    rx_rst_n[lane] = 0;
    while (u_host_tx.lane_frame[lane] % ALIGN_INTERVAL != ALIGN_INTERVAL - 4) begin
      @(posedge rx_clk[lane]);
      #0.1;
    end
    rx_rst_n[lane] = 1;
    stopped = $realtime;
    value = '0;
    while (!value[5 + lane % 5] && $realtime - stopped < 1.5 * ALIGN_INTERVAL) begin
      csr_read(CSR_QUAD_STATUS + 12'(32 * (lane / 5)), value);
    end
    if (!value[5 + lane % 5]) begin
      fail($sformatf("rx_reset: lane %0d without block lock %0.0f ns after its receive reset", lane, $realtime - stopped));
    end else begin
      note($sformatf("rx_reset: lane %0d locked %0.1f ns after its receive reset", lane, $realtime - stopped));
    end
    run_traffic(50, 300);
    expect_sb_spare("rx_reset", lane);
    run_traffic(50, 1500);
    expect_no_link_down("rx_reset");
    drain("rx_reset");
    report_counts("rx_reset");

    // receive reset of the idle spare of the next quad
    // The spare leaves the gather without a new hunt, so no SB frame may be
    // lost and nothing is replayed.
    spare_lane = 5 * ((lane / 5 + 1) % 4) + SPARE;
    run_traffic(50, 300);
    clear_irq();
    csr_read(CSR_LANE_FAILS, fails);
    csr_read(CSR_SB_RETRY_REQ, retries);
    replayed = u_host_tx.replayed_sent;
    rx_rst_n[spare_lane] = 0;
    repeat (8) @(posedge rx_clk[spare_lane]);
    #0.2;
    rx_rst_n[spare_lane] = 1;
    run_traffic(50, 1500);
    expect_spare_failed("spare_reset", spare_lane, fails);
    drain("spare_reset", 8000.0);
    csr_read(CSR_SB_RETRY_REQ, value);
    if (value != retries || u_host_tx.replayed_sent != replayed) begin
      fail($sformatf("spare_reset: %0d retry requests and %0d replayed SB frames for an idle spare", value - retries,
                     u_host_tx.replayed_sent - replayed));
    end
    report_counts("spare_reset");

    // recovered clock of the idle spare of a third quad stopped for about
    // 200 core cycles
    // The stall rule fails the spare, and the new hunt that follows loses SB
    // frames, which the retry rules must bring back.
    clock_lane = 5 * ((lane / 5 + 2) % 4) + SPARE;
    run_traffic(50, 300);
    clear_irq();
    csr_read(CSR_LANE_FAILS, fails);
    stopped = $realtime;
    stop_lane_clock("spare_clock", clock_lane);
    while ($realtime - stopped < 200.0 * core_period) begin
      @(posedge core_clk);
    end
    restart_lane_clock(clock_lane);
    run_traffic(50, 1500);
    expect_spare_failed("spare_clock", clock_lane, fails);
    drain("spare_clock", 8000.0);
    report_counts("spare_clock");

    // both failures stand until the link is disabled and enabled again
    csr_read(CSR_SB_LANE_FAILED, value);
    if (!value[spare_lane] || !value[clock_lane]) begin
      fail($sformatf("spare_clock: SB_LANE_FAILED %h lost spare lane %0d or %0d with the link enabled", value, spare_lane,
                     clock_lane));
    end
    // The lane of the receive reset case can have locked on a marker-like
    // word of the idle stream while it was out of the gather. The hunt of the
    // restart then relocks it, and a lane still relocking when the rows start
    // counts as failed. Its bit is therefore allowed after a lock loss of
    // that lane in the restart, and never otherwise.
    read_quad_status();
    losses_before = quad_word[lane / 5][3 + lane % 5][7:4];
    u_host_rx.allow_errors = 1;
    link_start("spare_restart");
    csr_read(CSR_SB_LANE_FAILED, value);
    read_quad_status();
    allowed = 32'd1 << clock_lane;
    if (quad_word[lane / 5][3 + lane % 5][7:4] != losses_before) begin
      allowed[lane] = 1'b1;
      note($sformatf("spare_restart: lane %0d relocked in the hunt, SB_LANE_FAILED %h", lane, value));
    end

    // the stall failure stands in the quad until the lane's receive reset
    if (!value[clock_lane] || (value & ~allowed) != '0) begin
      fail($sformatf("spare_restart: SB_LANE_FAILED %h after the link was enabled again (status words 0 and 1: quad %0d %h %h, quad %0d %h %h)",
                     value, spare_lane / 5, quad_word[spare_lane / 5][0], quad_word[spare_lane / 5][1], clock_lane / 5,
                     quad_word[clock_lane / 5][0], quad_word[clock_lane / 5][1]));
    end

    // transmit reset of quad 0: its NB lanes stop, then restart at an
    // alignment frame and the host deskews again
    // Its tx_space drop stops the NB stream, so the gearbox FIFOs of the other
    // quads run dry and send zero words well before the reset ends.
    quad = 0;
    case_had_reset = 1;
    u_host_rx.allow_errors = 1;
    run_traffic(50, 500);
    tx_rst_n[quad] = 0;
    // the synchronizer asserts within two tx_clk edges and the output flop
    // clears at the next one
    repeat (3) @(posedge tx_clk[quad]);
    silent_from = -1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge tx_clk[quad]);
      for (int k = 0; k <= SPARE; k++) begin
        if (tx_data[5*quad+k] != '0) fail($sformatf("tx_reset: tx_data_%0d not zero in reset", 5*quad+k));
      end
      others_silent = 1;
      for (int l = 0; l < LANES; l++) begin
        if (l / 5 != quad && tx_data[l] != '0) others_silent = 0;
      end
      if (!others_silent) begin
        silent_from = -1;
      end else if (silent_from < 0) begin
        silent_from = cycle;
      end
    end
    if (silent_from < 0 || silent_from > 12) begin
      fail($sformatf("tx_reset: the other quads still send NB words %0d tx_clk cycles into the transmit reset of quad %0d",
                     silent_from < 0 ? 23 : silent_from + 3, quad));
    end
    #0.2;
    tx_rst_n[quad] = 1;

    // The quad drops slices until the next alignment frame, so the first word
    // that its lanes send after the reset starts with a marker.
    stopped = $realtime;
    first_word = '0;
    while (first_word == '0 && $realtime - stopped < 3000.0) begin
      @(posedge tx_clk[quad]);
      first_word = tx_data[5*quad];
    end
    if (first_word[15:6] != 10'h2CB) begin
      fail($sformatf("tx_reset: first word %h of tx_data_%0d after the transmit reset holds no marker in its low half",
                     first_word, 5*quad));
    end
    nb_frames(3000);
    u_host_rx.allow_errors = 0;
    run_traffic(50, 1500);
    expect_no_link_down("tx_reset");
    drain("tx_reset");
    report_counts("tx_reset");

    // link units' reset: LINK_ENABLE cleared and set again
    relink_at_marker();
  endtask

  // ==========================================================================
  // Resets at their minimum length, alone and together, swept over a transfer
  // ==========================================================================
  task automatic pulse_core(input realtime offset);
    #(offset);
    core_rst_n = 0;
    cycles(16);
    #0.1;
    core_rst_n = 1;
  endtask

  task automatic pulse_reg(input realtime offset);
    #(offset);
    reg_rst_n = 0;
    cycles(16);
    #0.1;
    reg_rst_n = 1;
  endtask

  task automatic pulse_tx(input int quad, input realtime offset);
    #(offset);
    tx_rst_n[quad] = 0;
    repeat (8) @(posedge tx_clk[quad]);
    #0.1;
    tx_rst_n[quad] = 1;
  endtask

  task automatic test_resets_min();
    logic [31:0] value;
    logic [1:0]  response;

    // lane 3 of every quad on one receive clock for min_rx below
    for (int q = 1; q < QUADS; q++) begin
      rx_group[5 * q + 3] = rx_group[3];
    end

    // the first bring-up starts from whatever state the design powered up
    // in, with every reset at its minimum length
    bring_up_start("random_start");
    release_minimum();
    bring_up_end("random_start");
    run_traffic(50, 800);
    drain("random_start");
    report_counts("random_start");

    // every reset at its minimum length together, in mid-traffic, with the
    // start 1 and 3 core cycles into an AXI write
    for (int step = 0; step < 2; step++) begin
      run_traffic(50, 400);
      case_had_reset = 1;
      host_restart();
      // the write is either done before the resets act or given up
      fork
        u_axi.write(CSR_REPLAY_TIMEOUT, 32'h180 + step, 4'hF, response);
        begin
          u_axi.checking = 0;
          cycles(2 * step + 1);
          // lane l is reset 0.05 l ns and quad q 0.3 q ns after the start
          fork
            pulse_core(0.1 * step);
            pulse_reg(0.2);
            begin
              for (int l = 0; l < LANES; l++) begin
                if (l % 6 == 0) start_tx_pulse(l / 6);
                start_rx_pulse(l);
                #0.05;
              end
              wait (pulses_busy == 0);
            end
          join
        end
      join
      u_axi.checking = 1;
      csr_read(CSR_REPLAY_TIMEOUT, value);
      if (value[11:0] != 12'h200) fail($sformatf("min_together_%0d: REPLAY_TIMEOUT %h after reset", step, value));
      link_start($sformatf("min_together_%0d", step), 1);
      run_traffic(50, 500);
      drain($sformatf("min_together_%0d", step));
    end

    // the core reset alone at its minimum length
    case_had_reset = 1;
    host_restart();
    pulse_core(0.0);
    link_start("min_core");
    run_traffic(50, 800);
    drain("min_core");

    // the transmit reset alone at its minimum length, over each tx_clk cycle
    // of a gearbox transfer
    u_host_rx.allow_errors = 1;
    case_had_reset = 1;
    for (int step = 0; step < 3; step++) begin
      nb_frames(100 + step * 3);
      pulse_tx(step, 0.25 * step);
      nb_frames(2300);
    end
    u_host_rx.allow_errors = 0;
    run_traffic(50, 800);
    expect_no_link_down("min_tx");
    drain("min_tx");

    // a receive reset at its minimum length fails its lane, one lane in each
    // quad, started in each core cycle of a word's way into the core domain
    // (write pointer Gray register and two core flops)
    @(posedge rx_clk[3]);
    #0.3;
    for (int q = 0; q < QUADS; q++) begin
      start_rx_pulse(5 * q + 3);
      #(core_period);
    end
    wait (pulses_busy == 0);
    for (int q = 0; q < QUADS; q++) begin
      expect_sb_spare("min_rx", 5 * q + 3);
    end
    run_traffic(50, 800);
    drain("min_rx");
    report_counts("min_rx");
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    longint  window;
    realtime sb_span;
    realtime nb_span;
    real     sb_cycles;
    real     nb_cycles;
    real     nb_beats;
    real     sb_beats;
    logic [7:0] last_seq;
    bit         acked;
    int         workload_reads;
    real        loop;

    // Nine reads in ten keep both controllers' returns at full rate, and the
    // write credits then bound the writes.
    if (!$value$plusargs("reads=%d", workload_reads)) workload_reads = 90;

    window = 20480;
    bring_up("workload");
    u_host_tx.read_percent = workload_reads;
    u_host_tx.traffic_on   = 1;
    nb_frames(1500);

    u_host_tx.open_window(window);
    u_host_rx.open_window(window);
    while (u_host_rx.frames_seen <= u_host_rx.window_last || u_host_tx.wire_index <= u_host_tx.window_last + 64) begin
      @(posedge frame_clk);
    end
    last_seq = u_host_tx.window_last_seq;

    sb_span   = u_host_tx.window_last_time - u_host_tx.window_first_time;
    nb_span   = u_host_rx.window_last_time - u_host_rx.window_first_time;
    sb_cycles = sb_span / core_period / real'(window);
    nb_cycles = nb_span / core_period / real'(window);
    nb_beats  = real'(u_host_rx.window_read_beats) / (nb_span / core_period);
    sb_beats  = real'(u_host_tx.window_write_beats) / (sb_span / core_period);

    // An SB window counts only with every sequenced frame in it acknowledged
    // and no retry request from the block. The ack is awaited at once, well
    // before the 8-bit numbers wrap.
    acked = !u_host_tx.window_has_seq;
    for (int slot = 0; slot < 200 && !acked; slot++) begin
      @(posedge frame_clk);
      acked = 8'(last_seq - u_host_tx.rule.oldest) >= 8'(u_host_tx.rule.next - u_host_tx.rule.oldest);
    end
    nb_frames(600);
    if (u_host_tx.window_retry_moved) begin
      fail("workload: the block raised a retry request in the SB window");
    end
    if (!u_host_tx.window_has_seq) begin
      fail("workload: no sequenced SB frame in the window");
    end else if (!acked) begin
      fail($sformatf("workload: SB frame %0d of the window not acknowledged", last_seq));
    end
    if (u_host_rx.window_errors != 0) begin
      fail($sformatf("workload: %0d NB frames with bad CRC in the window", u_host_rx.window_errors));
    end

    $display("FIGURE sb_cycles_per_frame %0.4f", sb_cycles);
    $display("FIGURE nb_cycles_per_frame %0.4f", nb_cycles);
    $display("FIGURE nb_read_beats_per_cycle %0.3f", nb_beats);
    $display("FIGURE sb_write_beats_per_cycle %0.3f", sb_beats);
    loop = u_scoreboard.credit_loop_sum / real'(u_scoreboard.credit_loops) / core_period;
    $display("FIGURE write_credit_loop_cycles %0.1f", loop);
    if (nb_beats < 1.9) fail($sformatf("workload: nb_read_beats_per_cycle %0.3f below the goal of 1.9", nb_beats));
    if (sb_beats < 0.9) fail($sformatf("workload: sb_write_beats_per_cycle %0.3f below the goal of 0.9", sb_beats));
    if (sb_cycles > 1.0625) fail("workload: sb_cycles_per_frame above 1.0625");
    if (nb_cycles > 1.0625) fail("workload: nb_cycles_per_frame above 1.0625");

    drain("workload");
    report_counts("workload");
  endtask

  // ==========================================================================
  // Nack-to-replay loop
  // ==========================================================================
  task automatic test_nack();
    int          nacks;
    int          loop_rows;
    longint      row;
    real         port_loop;
    real         port_max;
    real         port_min;
    logic [31:0] loop_max;
    int          pairs;
    realtime     started;

    bring_up("nack");
    u_host_tx.read_percent = 100;
    u_host_tx.traffic_on   = 1;
    nb_frames(1500);

    nacks     = 0;
    loop_rows = 0;
    for (int n = 0; n < 66; n++) begin
      // After twelve nacks at random slots the loop in NB frames is known,
      // and every third nack is then aimed so that the replay starts when the
      // NB alignment frame falls due, at offsets swept around it.
      if (n == 12) begin
        port_loop = 0;
        for (int i = 0; i < 12; i++) begin
          port_loop += (u_host_rx.replay_arrival[i] - u_host_tx.retry_frame_time[i]) / 12.0;
        end
        loop_rows = int'(port_loop / (rx_period / 2.0));
        note($sformatf("nack: loop of %0d NB frames at the ports", loop_rows));
      end
      if (n >= 12 && n % 3 == 0) begin
        row = (1024 - loop_rows + (n / 3) % 21 - 10) % 1024;
        while (u_host_rx.row_index % 1024 < row || u_host_rx.row_index % 1024 > row + 2) begin
          @(negedge tx_clk[0]);
        end
      end else begin
        nb_frames(40 + $urandom % 8);
      end
      u_host_rx.drop_next = 1;
      nacks++;
      started = $realtime;
      while ((u_host_rx.drop_next != 0 || u_host_rx.replay_watch) && $realtime - started < 3000.0) begin
        @(negedge tx_clk[0]);
      end
      if (u_host_rx.drop_next != 0 || u_host_rx.replay_watch) begin
        fail($sformatf("nack: no replay %0d ns after nack %0d", 3000, n));
        break;
      end
      nb_frames(20);
    end

    pairs    = u_host_rx.replay_arrival.size() < u_host_tx.retry_frame_time.size()
             ? u_host_rx.replay_arrival.size() : u_host_tx.retry_frame_time.size();
    if (pairs != nacks || u_host_tx.retry_frame_time.size() != nacks) begin
      fail($sformatf("nack: %0d nacks, %0d retry counts sent, %0d replays seen", nacks,
                     u_host_tx.retry_frame_time.size(), u_host_rx.replay_arrival.size()));
    end
    port_max = 0;
    port_min = 1.0e9;
    for (int i = 0; i < pairs; i++) begin
      port_loop = (u_host_rx.replay_arrival[i] - u_host_tx.retry_frame_time[i]) / core_period;
      if (port_loop > port_max) port_max = port_loop;
      if (port_loop < port_min) port_min = port_loop;
    end

    csr_read(CSR_REPLAY_LOOP_MAX, loop_max);
    $display("FIGURE replay_loop_cycles %0d", loop_max[7:0]);
    $display("FIGURE replay_loop_port_cycles %0.1f", port_max);
    note($sformatf("nack: port loop %0.1f to %0.1f cycles over %0d nacks", port_min, port_max, pairs));

    // The register must cover the spread seen at the ports, less the
    // quantization of frames in lane words and the clock crossings.
    if (loop_max[7:0] < 9 || loop_max[7:0] > 12) begin
      fail($sformatf("nack: REPLAY_LOOP_MAX %0d outside 9..12", loop_max[7:0]));
    end
    if (port_max - port_min > real'(loop_max[7:0]) - 9.0 + 6.0) begin
      fail($sformatf("nack: port loop spread %0.1f cycles exceeds REPLAY_LOOP_MAX %0d less 9 by more than 6",
                     port_max - port_min, loop_max[7:0]));
    end

    drain("nack");
    report_counts("nack");
  endtask

  // ==========================================================================
  // Retry request counter saturation
  // ==========================================================================
  // With REPLAY_TIMEOUT at 1 the block raises its retry count every second
  // core cycle for as long as the frame that it waits for does not come. One
  // corrupted frame among idle frames therefore takes CNT_SB_RETRY_REQUEST to
  // its limit of 65,535 in about 123 us. The host counts the raises from the
  // NB frames. This run takes about 15 s of simulation, so it stays out of
  // the run list.
  task automatic test_saturation();
    logic [31:0] value;
    realtime     started;

    bring_up("saturation");
    csr_write(CSR_REPLAY_TIMEOUT, 32'h1);
    u_host_tx.corrupt_next = 1;

    // Below the limit the register follows the host's count, which lags by
    // the NB path, up to about 16 raises.
    while (u_host_rx.peer_requests < 60000) begin
      wait_ns(1000.0);
    end
    csr_read(CSR_SB_RETRY_REQ, value);
    if (value[15:0] < 16'(u_host_rx.peer_requests) || value[15:0] > 16'(u_host_rx.peer_requests + 32)) begin
      fail($sformatf("saturation: CNT_SB_RETRY_REQUEST %0d with %0d raises seen by the host", value[15:0],
                     u_host_rx.peer_requests));
    end

    // past the limit it stays there
    started = $realtime;
    while (u_host_rx.peer_requests < 65600 && $realtime - started < 20000.0) begin
      wait_ns(500.0);
    end
    csr_read(CSR_SB_RETRY_REQ, value);
    if (value != 32'h0000_FFFF) begin
      fail($sformatf("saturation: CNT_SB_RETRY_REQUEST %0d after %0d raises, expected 65535", value,
                     u_host_rx.peer_requests));
    end
    note($sformatf("saturation: CNT_SB_RETRY_REQUEST %0d after %0d raises", value, u_host_rx.peer_requests));
  endtask

  // ==========================================================================
  // Link restart
  // ==========================================================================
  // Traffic stops and the link is disabled. The controllers return every
  // read that they hold before the case goes on.
  task automatic disable_until_idle(input string label);
    realtime started;
    u_host_tx.traffic_on   = 0;
    u_host_rx.allow_errors = 1;
    u_scoreboard.ignore    = 1;
    csr_write(CSR_LINK_CONTROL, 32'h0);
    started = $realtime;
    while ((u_mc0.read_count > 0 || u_mc1.read_count > 0) && $realtime - started < 5000.0) begin
      @(posedge core_clk);
    end
    if (u_mc0.read_count > 0 || u_mc1.read_count > 0) begin
      fail($sformatf("%s: mc0 and mc1 still hold %0d and %0d reads 5 us after the disable", label,
                     u_mc0.read_count, u_mc1.read_count));
    end
    cycles(20);
    clear_irq();
  endtask

  // ==========================================================================
  // New hunt at the overrun of held rows
  // ==========================================================================
  // The recovered clock of the idle spare of quad 3 stops, so the rows stop
  // and the other lanes fill up until their head words are overwritten. A
  // receive reset of the idle spare of quad 2 then makes a lane leave after
  // the rows have been held for HOLD_LIMIT cycles, which starts a new hunt
  // (Link Layer Specification, section 3.5). A head word overwritten while
  // rows run counts as an elastic buffer overflow (section 7.2), and the
  // hold of the new hunt reaches every quad in the same cycle (section 5.1).
  // Every lane runs at bit offset 0 on one clock phase, so the data lanes of
  // all quads write in lockstep and must count the same overflows, whether
  // the overwrite falls before the hold, after it or in its first cycles.
  // The leave is stepped in half core cycles across the overwrite, by moving
  // the clock phase of the leaving spare alone, and the steps must reach
  // both sides of it.
  // With the fill that deskew leaves in this setup, a leave about 15.5 ns
  // after the stall brings the hold just ahead of the overwrite, so the steps
  // span 14.8 to 16.7 ns. After the bring-up's hunt the overwrite can come
  // one lane word earlier, so the first step may count as well.
  localparam int      OVERRUN_STEPS = 5;
  localparam realtime OVERRUN_FIRST = 14.8;
  localparam realtime OVERRUN_STEP  = 0.47;

  task automatic test_hunt_overrun();
    string       label;
    int          stalled;
    int          leaver;
    realtime     delay;
    realtime     edge_time;
    realtime     rise;
    realtime     restarted;
    logic [31:0] value;
    logic [31:0] locks;
    logic [3:0]  overflows_start [4][4];
    logic [3:0]  overflows_end   [4][4];
    int          counted;
    int          steps_counted;
    string       text;

    label   = "hunt_overrun";
    stalled = 5 * 3 + SPARE;
    leaver  = 5 * 2 + SPARE;
    set_clocks(2.0, 2.0, 1, 1);

    // the leaving spare alone on a clock phase of its own
    rx_group[leaver] = 1;
    keep_offsets     = 1;
    for (int l = 0; l < LANES; l++) begin
      u_host_tx.slip[l]       = 0;
      u_host_tx.skew_words[l] = 0;
    end
    bring_up(label);
    keep_offsets   = 0;
    case_had_reset = 1;
    case_had_fault = 1;
    steps_counted  = 0;
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k < SPARE; k++) begin
        csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4 * (3 + k)), value);
        overflows_end[q][k] = value[11:8];
      end
    end

    for (int step = 0; step < OVERRUN_STEPS; step++) begin
      overflows_start = overflows_end;

      // The leaver's edges follow those of the other lanes by the delay of
      // the step. Its low phase grows by less than one period, so it loses
      // no word.
      delay = OVERRUN_FIRST + step * OVERRUN_STEP;
      @(posedge rx_group_clk[0]);
      edge_time = $realtime;
      @(negedge rx_group_clk[1]);
      rise = $realtime + 1.5 * rx_period;
      rise += (edge_time + delay + 0.1 - rise) - rx_period * $floor((edge_time + delay + 0.1 - rise) / rx_period);
      rx_group_rise[1] = rise;

      // stall at the same row of an interval in every step
      do begin
        @(posedge rx_group_clk[0]);
      end while (u_host_tx.lane_frame[0] % ALIGN_INTERVAL != 400);
      #0.1;
      rx_run[stalled] = 0;

      // The leaver's reset synchronizer drops its output one period after the
      // first edge that follows the assertion.
      wait_ns(delay - 1.2 * rx_period);
      start_rx_pulse(leaver);
      cycles(200);

      // the data lanes agree on the overflows of the step
      for (int q = 0; q < QUADS; q++) begin
        for (int k = 0; k < SPARE; k++) begin
          csr_read(CSR_QUAD_STATUS + 12'(32 * q + 4 * (3 + k)), value);
          overflows_end[q][k] = value[11:8];
        end
      end
      counted = int'(4'(overflows_end[0][0] - overflows_start[0][0]));
      text    = "";
      for (int q = 0; q < QUADS; q++) begin
        for (int k = 0; k < SPARE; k++) begin
          if (4'(overflows_end[q][k] - overflows_start[q][k]) != 4'(counted)) begin
            text = {text, $sformatf(", lane %0d of quad %0d %0d", k, q,
                                    4'(overflows_end[q][k] - overflows_start[q][k]))};
          end
        end
      end
      if (text != "") begin
        fail($sformatf("%s: leave %0.2f ns after the stall, lane 0 of quad 0 counted %0d overflows%s", label, delay,
                       counted, text));
      end else begin
        note($sformatf("%s: leave %0.2f ns after the stall, %0d overflows on every data lane", label, delay, counted));
      end
      if (counted != 0) steps_counted++;

      // both spares come back through a receive reset, lock and a new link
      restart_lane_clock(stalled);
      start_rx_pulse(stalled);
      wait (pulses_busy == 0);
      restarted = $realtime;
      do begin
        csr_read(CSR_QUAD_STATUS + 12'(32 * 2), value);
        csr_read(CSR_QUAD_STATUS + 12'(32 * 3), locks);
      end while ((!value[5 + SPARE] || !locks[5 + SPARE]) && $realtime - restarted < 6000.0);
      if (!value[5 + SPARE] || !locks[5 + SPARE]) begin
        fail($sformatf("%s: spares of quads 2 and 3 locked %0d and %0d 6 us after their receive resets", label,
                       value[5 + SPARE], locks[5 + SPARE]));
      end

      // the disable stops the NB stream in mid-frame
      u_host_rx.allow_errors = 1;
      link_start(label);
    end

    // the steps reach both sides of the overwrite
    if (steps_counted == 0 || steps_counted == OVERRUN_STEPS) begin
      fail($sformatf("%s: %0d of %0d steps counted overflows, so the leave never met the overwrite", label,
                     steps_counted, OVERRUN_STEPS));
    end
    expect_no_link_down(label);
  endtask

  // Reads of the old link that the controllers return while the link is
  // disabled. The host issues nothing on the new link at first, so every
  // read data frame there belongs to the old link.
  task automatic test_restart_reads();
    string label;
    label = "restart_reads";
    bring_up(label);
    case_had_reset       = 1;
    u_mc0.latency_min    = 30;
    u_mc0.latency_spread = 0;
    u_mc1.latency_min    = 30;
    u_mc1.latency_spread = 0;
    run_traffic(100, 1500);
    note($sformatf("%s: disable with %0d and %0d reads in mc0 and mc1, %0d reads unanswered", label,
                   u_mc0.read_count, u_mc1.read_count, u_scoreboard.order_count[0] + u_scoreboard.order_count[1]));
    if (u_mc0.read_count == 0 || u_mc1.read_count == 0) begin
      fail($sformatf("%s: mc0 and mc1 hold %0d and %0d reads at the disable, expected both busy", label,
                     u_mc0.read_count, u_mc1.read_count));
    end
    disable_until_idle(label);
    link_start(label);
    nb_frames(300);
    if (u_host_rx.rdata_frames != 0) begin
      fail($sformatf("%s: %0d read data frames on the new link, which issued no read (first: seq %0d, host tag %0d, %0d beats, last %0d)",
                     label, u_host_rx.rdata_frames, u_host_rx.first_rdata_seq, u_host_rx.first_rdata_tag,
                     u_host_rx.first_rdata_beats, u_host_rx.first_rdata_last));
    end

    // reads of the new link come back whole
    run_traffic(100, 800);
    drain(label);
    report_counts(label);
  endtask

  // mc0 refuses commands and write data across the restart. The old link
  // fills the write data buffer, and the new host then spends exactly the
  // counts that it starts with.
  task automatic test_restart_overflow();
    string       label;
    logic [31:0] value;
    label = "restart_overflow";
    bring_up(label);
    case_had_reset = 1;
    set_command_ready(1'b0, 0);
    set_wdata_ready(1'b0, 0);
    cycles(4);
    send_commands(label, 1'b0, CREDIT_WRITE, 1'b1);
    wait_write_data_sent();
    nb_frames(200);
    csr_read(CSR_IRQ_STATUS, value);
    if (value[IRQ_WDATA_OVERFLOW:IRQ_CMD_OVERFLOW] != '0) begin
      fail($sformatf("%s: IRQ_STATUS %h after the credited writes of the old link", label, value));
    end

    u_mc0.check_hold       = 0;
    u_host_rx.allow_errors = 1;
    link_start(label);
    u_mc0.check_hold = 1;
    clear_irq();

    // twelve commands, every third a write
    for (int n = 0; n < CREDIT_COMMAND; n++) begin
      if (!u_host_tx.make_command(1'b0, n % 3 == 2)) begin
        fail($sformatf("%s: no credit for command %0d of the new link", label, n + 1));
      end
      if (u_host_tx.pending_count == 6) begin
        wait_commands_sent();
      end
    end
    wait_write_data_sent();
    nb_frames(200);
    csr_read(CSR_IRQ_STATUS, value);
    if (value[IRQ_WDATA_OVERFLOW:IRQ_CMD_OVERFLOW] != '0) begin
      fail($sformatf("%s: IRQ_STATUS %h, overflow of a host within its starting counts (%0d commands, %0d writes)",
                     label, value, CREDIT_COMMAND, CREDIT_WRITE));
    end else begin
      note($sformatf("%s: no overflow, IRQ_STATUS %h", label, value));
    end
  endtask

  // The first NB control frame of the new link, before the host has spent
  // any credit, returns none.
  task automatic test_restart_credits();
    string       label;
    logic [47:0] counts;
    label = "restart_credits";
    bring_up(label);
    case_had_reset = 1;
    run_traffic(50, 1500);
    disable_until_idle(label);
    link_start(label);
    counts = u_host_rx.first_credits;
    if (!u_host_rx.control_seen) begin
      fail($sformatf("%s: no NB control frame after the link start", label));
    end else if (counts != '0) begin
      fail($sformatf("%s: first NB control frame of the new link returns command %0d %0d, write %0d %0d, read %0d %0d; expected 0 in every count",
                     label, counts[7:0], counts[15:8], counts[23:16], counts[31:24], counts[39:32], counts[47:40]));
    end
    nb_frames(200);
    counts = u_host_rx.peer_credits;
    if (counts != '0) begin
      fail($sformatf("%s: NB control frame returns command %0d %0d, write %0d %0d, read %0d %0d before the host spent a credit",
                     label, counts[7:0], counts[15:8], counts[23:16], counts[31:24], counts[39:32], counts[47:40]));
    end
    run_traffic(50, 800);
    drain(label);
    report_counts(label);
  endtask

  // ==========================================================================
  // Transmit reset and the alignment frame after it
  // ==========================================================================
  // A 200 ns transmit reset of one quad stops the NB stream in every quad.
  // The bound of 64 NB frames from the reset's end to the host's deskew
  // covers the reset synchronizer, tx_space into the core domain, the NB
  // pipeline, the gearbox FIFO and the host's capture, some 30 ns, and lies
  // far below the alignment interval of 1,024 frames.
  localparam int RESTART_FRAMES = 64;

  task automatic test_tx_reset_align();
    string       label;
    int          quad;
    longint      rows;
    realtime     ended;
    realtime     frame_ns;
    real         frames;
    logic [31:0] first_word [20];
    realtime     first_time [20];
    bit          seen       [20];
    int          seen_count;

    label = "tx_reset_align";
    bring_up(label);
    case_had_reset         = 1;
    u_host_rx.hunt_on_stop = 1;
    frame_ns               = tx_period / 2.0;
    run_traffic(100, 1500);

    // 40 NB frames after an alignment frame
    rows = u_host_rx.alignment_rows;
    while (u_host_rx.alignment_rows == rows) begin
      @(negedge tx_clk[0]);
    end
    nb_frames(40);

    quad = $urandom % QUADS;
    u_host_rx.allow_errors = 1;
    tx_rst_n[quad] = 0;
    repeat (100) @(posedge tx_clk[quad]);
    #0.1;
    for (int l = 0; l < LANES; l++) begin
      if (tx_data[l] != '0) begin
        fail($sformatf("%s: tx_data_%0d is %h at the end of the transmit reset of quad %0d", label, l, tx_data[l], quad));
      end
      seen[l] = 0;
    end
    tx_rst_n[quad] = 1;
    ended = $realtime;

    // first word of every lane after the stop
    seen_count = 0;
    while (seen_count < LANES && $realtime - ended < 3000.0) begin
      @(posedge tx_clk[0] or posedge tx_clk[1] or posedge tx_clk[2] or posedge tx_clk[3]);
      #0.05;
      for (int l = 0; l < LANES; l++) begin
        if (!seen[l] && tx_data[l] != '0) begin
          seen[l]       = 1;
          first_word[l] = tx_data[l];
          first_time[l] = $realtime;
          seen_count++;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (!seen[l]) begin
        fail($sformatf("%s: tx_data_%0d sends nothing for 3 us after the transmit reset of quad %0d", label, l, quad));
      end else if (!marker_fits(l / 5, l % 5, first_word[l][15:0])) begin
        fail($sformatf("%s: first word %h of tx_data_%0d after the stop, %0.0f NB frames after the transmit reset of quad %0d ended, holds no marker in its low half",
                       label, first_word[l], l, (first_time[l] - ended) / frame_ns, quad));
      end
    end
    for (int q = 0; q < QUADS; q++) begin
      note($sformatf("%s: quad %0d sends again %0.1f NB frames after the reset's end, first word %h", label, q,
                     (first_time[5*q] - ended) / frame_ns, first_word[5*q]));
    end

    // the host deskews on that alignment frame
    while (u_host_rx.alignment_time <= ended && $realtime - ended < 3000.0) begin
      @(negedge tx_clk[0]);
    end
    frames = (u_host_rx.alignment_time - ended) / frame_ns;
    if (u_host_rx.alignment_time <= ended) begin
      fail($sformatf("%s: host not deskewed 3 us after the transmit reset of quad %0d", label, quad));
    end else if (frames > RESTART_FRAMES) begin
      fail($sformatf("%s: host deskewed %0.0f NB frames after the transmit reset of quad %0d ended, bound %0d",
                     label, frames, quad, RESTART_FRAMES));
    end else begin
      note($sformatf("%s: host deskewed %0.1f NB frames after the transmit reset of quad %0d ended", label, frames, quad));
    end

    nb_frames(1500);
    u_host_rx.allow_errors = 0;
    run_traffic(50, 1000);
    expect_no_link_down(label);
    drain(label);
    report_counts(label);
  endtask

  // ==========================================================================
  // Replay timeout
  // ==========================================================================
  // One sequenced SB frame is damaged and never replayed, so the block
  // raises its retry request count at every timeout. Both reads start at a
  // register clock edge, and a count may land on either side of a read.
  task automatic counter_at_edge(output logic [31:0] value, output realtime started);
    do begin
      @(posedge core_clk);
    end while (!reg_phase);
    started = $realtime;
    csr_read(CSR_SB_RETRY_REQ, value);
  endtask

  // One read with a damaged sequence number, after which the host sends no
  // sequenced frame, so nothing is replayed and the block stays requesting.
  task automatic send_unreplayed_read(input string label);
    realtime started;

    u_host_tx.corrupt_seq_value = u_host_tx.rule.next;
    u_host_tx.corrupt_seq_left  = 1;
    if (!u_host_tx.make_command(1'b0, 1'b0)) begin
      fail($sformatf("%s: no credit for the read", label));
    end
    started = $realtime;
    while (u_host_tx.corrupt_seq_left != 0 && $realtime - started < 2000.0) begin
      @(posedge frame_clk);
    end
    if (u_host_tx.corrupt_seq_left != 0) begin
      fail($sformatf("%s: the damaged frame was never sent", label));
    end

    u_host_tx.allow_sequenced = 0;
    u_host_tx.link_up         = 0;
    cycles(200);
  endtask

  task automatic test_replay_timeout();
    string       label;
    int          limits [3];
    int          period;
    int          span;
    int          raised;
    real         expected;
    logic [31:0] first;
    logic [31:0] second;
    realtime     first_time;
    realtime     second_time;

    label  = "replay_timeout";
    limits = '{0, 1, 7};
    bring_up(label);
    case_had_reset = 1;
    csr_write(CSR_REPLAY_TIMEOUT, 32'(limits[0]));

    send_unreplayed_read(label);

    for (int i = 0; i < 3; i++) begin
      csr_write(CSR_REPLAY_TIMEOUT, 32'(limits[i]));
      cycles(100);
      counter_at_edge(first, first_time);
      cycles(3000);
      counter_at_edge(second, second_time);
      period   = limits[i] == 0 ? 1 : limits[i];
      span     = int'((second_time - first_time) / core_period + 0.5);
      raised   = int'(16'(second[15:0] - first[15:0]));
      expected = real'(span) / real'(period);
      if (real'(raised) < expected - 1.0 || real'(raised) > expected + 1.0) begin
        fail($sformatf("%s: REPLAY_TIMEOUT %0d, CNT_SB_RETRY_REQUEST rose by %0d in %0d core cycles (one every %0.3f), expected %0.1f (one every %0d)",
                       label, limits[i], raised, span, real'(span) / real'(raised > 0 ? raised : 1), expected, period));
      end else begin
        note($sformatf("%s: REPLAY_TIMEOUT %0d, CNT_SB_RETRY_REQUEST rose by %0d in %0d core cycles", label,
                       limits[i], raised, span));
      end
    end
    expect_no_link_down(label);
  endtask

  // REPLAY_TIMEOUT is lowered from 512 to 7 at three offsets after a
  // repeated request, so the running timer already lies above the new
  // timeout. The next request may come at once, or where the old timeout
  // would have put it, but no later, and then one every 7 cycles.
  localparam int TIMEOUT_RESET   = 512;
  localparam int TIMEOUT_LOWERED = 7;

  // A request is seen at the first read that returns it, up to one read of
  // about 10 core cycles late, so gaps between requests carry that margin.
  localparam int READ_MARGIN = 24;

  task automatic wait_request(input logic [31:0] last, input realtime last_time, input int limit,
                              output logic [31:0] value, output realtime seen);
    do begin
      counter_at_edge(value, seen);
    end while (value == last && (seen - last_time) / core_period < real'(limit));
  endtask

  task automatic test_replay_timeout_lowered();
    string       label;
    int          offsets [3];
    int          gap;
    int          span;
    int          raised;
    real         expected;
    logic [31:0] value;
    logic [31:0] last;
    logic [31:0] first;
    logic [31:0] second;
    realtime     last_time;
    realtime     seen;
    realtime     first_time;
    realtime     second_time;

    label   = "replay_timeout_lowered";
    offsets = '{100, 250, 400};
    bring_up(label);
    csr_read(CSR_REPLAY_TIMEOUT, value);
    if (value != 32'(TIMEOUT_RESET)) begin
      fail($sformatf("%s: REPLAY_TIMEOUT %0d after reset, expected %0d", label, value, TIMEOUT_RESET));
    end
    run_traffic(50, 800);
    drain(label);

    send_unreplayed_read(label);

    for (int i = 0; i < 3; i++) begin
      // two requests 512 cycles apart
      csr_write(CSR_REPLAY_TIMEOUT, 32'(TIMEOUT_RESET));
      counter_at_edge(last, last_time);
      wait_request(last, last_time, TIMEOUT_RESET + READ_MARGIN, value, seen);
      last      = value;
      last_time = seen;
      wait_request(last, last_time, TIMEOUT_RESET + READ_MARGIN, value, seen);
      gap = int'((seen - last_time) / core_period + 0.5);
      if (value == last || gap < TIMEOUT_RESET - READ_MARGIN) begin
        fail($sformatf("%s: REPLAY_TIMEOUT %0d, CNT_SB_RETRY_REQUEST went from %0d to %0d in %0d core cycles, expected one request after %0d",
                       label, TIMEOUT_RESET, last, value, gap, TIMEOUT_RESET));
        return;
      end
      last      = value;
      last_time = seen;

      // lowered after the second
      cycles(offsets[i]);
      csr_write(CSR_REPLAY_TIMEOUT, 32'(TIMEOUT_LOWERED));
      wait_request(last, last_time, TIMEOUT_RESET + READ_MARGIN, value, seen);
      gap = int'((seen - last_time) / core_period + 0.5);
      if (value == last) begin
        fail($sformatf("%s: REPLAY_TIMEOUT %0d written %0d core cycles after a request, CNT_SB_RETRY_REQUEST still at %0d after %0d cycles, expected a request within %0d",
                       label, TIMEOUT_LOWERED, offsets[i], value, gap, TIMEOUT_RESET));
        return;
      end else if (gap < offsets[i]) begin
        fail($sformatf("%s: CNT_SB_RETRY_REQUEST rose %0d core cycles after a request, before REPLAY_TIMEOUT %0d was written at %0d",
                       label, gap, TIMEOUT_LOWERED, offsets[i]));
      end else begin
        note($sformatf("%s: REPLAY_TIMEOUT %0d written %0d core cycles after a request, next request seen after %0d",
                       label, TIMEOUT_LOWERED, offsets[i], gap));
      end

      // then one every 7 cycles
      counter_at_edge(first, first_time);
      cycles(1000);
      counter_at_edge(second, second_time);
      span     = int'((second_time - first_time) / core_period + 0.5);
      raised   = int'(16'(second[15:0] - first[15:0]));
      expected = real'(span) / real'(TIMEOUT_LOWERED);
      if (real'(raised) < expected - 1.0 || real'(raised) > expected + 1.0) begin
        fail($sformatf("%s: REPLAY_TIMEOUT %0d, CNT_SB_RETRY_REQUEST rose by %0d in %0d core cycles, expected %0.1f",
                       label, TIMEOUT_LOWERED, raised, span, expected));
      end
    end
    expect_no_link_down(label);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    errors  = 0;
    notes   = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941176;
    void'($urandom(seed));
    u_scoreboard.seed = seed;
    u_host_tx.seed    = seed;
    // simulated time of a passing run plus a margin, in ns
    case (test_name)
      "workload":     watchdog_ns = 34000.0;
      "nack":         watchdog_ns = 34000.0;
      "errors":       watchdog_ns = 38000.0;
      "axi":          watchdog_ns = 20000.0;
      "controller":   watchdog_ns = 26000.0;
      "resets_min":   watchdog_ns = 50000.0;
      "sb_lanes":     watchdog_ns = 52000.0;
      "skew":         watchdog_ns = 82000.0;
      "marker_overrun": watchdog_ns = 20000.0;
      "hunt_overrun": watchdog_ns = 34000.0;
      "skew_phases":  watchdog_ns = 40000.0;
      "tx_phase":     watchdog_ns = 32000.0;
      "saturation":   watchdog_ns = 140000.0;
      "resets_alone": watchdog_ns = 58000.0;
      "replay_timeout_lowered": watchdog_ns = 16000.0;
      default:        watchdog_ns = 32000.0;
    endcase
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      note($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end

    assert_all_resets();
    set_clocks(1.9994, 1.9994, 2, 2);
    clocks_go = 1;
    $display("test %s seed %0d core period %0.6f ns", test_name, seed, core_period);
    u_vectors.check_all();

    case (test_name)
      "workload":     test_workload();
      "nack":         test_nack();
      "errors":       test_errors();
      "sb_lanes":     test_sb_lanes();
      "nb_lanes":     test_nb_lanes();
      "skew":         test_skew();
      "marker_overrun": test_marker_overrun();
      "skew_phases":  test_skew_phases();
      "controller":   test_controller();
      "axi":          test_axi();
      "resets_alone": test_resets_alone();
      "resets_min":   test_resets_min();
      "tx_phase":     test_tx_phase();
      "saturation":   test_saturation();
      "restart_reads":    test_restart_reads();
      "restart_overflow": test_restart_overflow();
      "restart_credits":  test_restart_credits();
      "tx_reset_align":   test_tx_reset_align();
      "replay_timeout":   test_replay_timeout();
      "replay_timeout_lowered": test_replay_timeout_lowered();
      "hunt_overrun":     test_hunt_overrun();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
