// ============================================================================
// csr.sv   AXI4-Lite register block on the register clock
// ============================================================================

module csr (
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            core_sync_rst_n,
  input  logic            reg_phase,

  // AXI4-Lite slave
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            reg_irq,

  // configuration
  output logic            cfg_link_enable,
  output logic [11:0]     cfg_replay_timeout,
  output logic [19:0]     cfg_lane_disable,
  output logic [2:0]      stat_select,
  input  logic [3:0][15:0] stat_data,

  // core status
  input  logic            link_up,
  input  logic            link_down,
  input  logic [19:0]     sb_lane_failed,
  input  logic [19:0]     nb_lane_failed,
  input  logic [11:0]     sb_spare_map,
  input  logic [11:0]     nb_spare_map,
  input  logic [7:0]      replay_loop_max,
  input  logic [15:0]     cnt_sb_crc_error,
  input  logic [15:0]     cnt_sb_seq_error,
  input  logic [15:0]     cnt_sb_retry_request,
  input  logic [15:0]     cnt_nb_replay,
  input  logic [15:0]     cnt_lane_fail,
  input  logic [47:0]     credit_count,
  input  logic [1:0]      read_hold,

  // core events, one core cycle each
  input  logic            evt_link_down,
  input  logic            evt_lane_fail,
  input  logic            evt_cmd_overflow,
  input  logic            evt_wdata_overflow,
  input  logic            evt_rdata_error
);

  // ------------------------------------------------------------------------
  // Register map, word addresses
  // ------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID                   = 10'h000;
  localparam logic [9:0] ADDR_VERSION              = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH              = 10'h002;
  localparam logic [9:0] ADDR_LINK_CTRL            = 10'h004;
  localparam logic [9:0] ADDR_REPLAY_TIMEOUT       = 10'h005;
  localparam logic [9:0] ADDR_LANE_DISABLE         = 10'h006;
  localparam logic [9:0] ADDR_LINK_STATUS          = 10'h008;
  localparam logic [9:0] ADDR_SB_LANE_FAILED       = 10'h009;
  localparam logic [9:0] ADDR_NB_LANE_FAILED       = 10'h00A;
  localparam logic [9:0] ADDR_SPARE_MAP            = 10'h00B;
  localparam logic [9:0] ADDR_REPLAY_LOOP_MAX      = 10'h00C;
  localparam logic [9:0] ADDR_CNT_SB_CRC_ERROR     = 10'h010;
  localparam logic [9:0] ADDR_CNT_SB_SEQ_ERROR     = 10'h011;
  localparam logic [9:0] ADDR_CNT_SB_RETRY_REQUEST = 10'h012;
  localparam logic [9:0] ADDR_CNT_NB_REPLAY        = 10'h013;
  localparam logic [9:0] ADDR_CNT_LANE_FAIL        = 10'h014;
  localparam logic [9:0] ADDR_CREDIT_COUNT0        = 10'h018;
  localparam logic [9:0] ADDR_CREDIT_COUNT1        = 10'h019;
  localparam logic [9:0] ADDR_INT_STATUS           = 10'h01C;
  localparam logic [9:0] ADDR_INT_ENABLE           = 10'h01D;

  // quad status window 0x100 to 0x17C, quad in bits 6:5, select in bits 4:2
  localparam logic [4:0] STAT_WINDOW = 5'b00010;

  localparam logic [31:0] ID_VALUE      = 32'h4B55_4455;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [11:0] REPLAY_TIMEOUT_RESET = 12'd512;

  // Register clock cycles from a new stat_select to a settled stat_data:
  // two top flops, the quad's own path, and margin.
  localparam logic [3:0] STAT_WAIT = 4'd4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int EVENTS = 5;

  // ------------------------------------------------------------------------
  // Event capture, core side
  // ------------------------------------------------------------------------
  // A one-cycle event can fall in either core cycle of a register cycle.
  // Events collect in event_pending and move to event_handoff only at the
  // core edge in the middle of a register cycle, so event_handoff is stable
  // across every register edge. The register side samples it there, and
  // simulation, where reg_clk rises a delta after core_clk, sees the same
  // value as the hardware.
  logic [EVENTS-1:0] event_pulse;
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_handoff;

  assign event_pulse = {evt_rdata_error, evt_wdata_overflow, evt_cmd_overflow, evt_lane_fail, evt_link_down};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_pending <= '0;
      event_handoff <= '0;
    end else if (reg_phase) begin
      event_pending <= event_pending | event_pulse;
    end else begin
      event_pending <= '0;
      event_handoff <= event_pending | event_pulse;
    end
  end

  // ------------------------------------------------------------------------
  // Transfer enable
  // ------------------------------------------------------------------------
  // Only one register edge falls between the synchronized core reset and the
  // stop of reg_clk, so core_seen is cleared as a whole at that edge. Accept
  // then needs two register edges after the restart.
  logic [1:0] core_seen;
  logic       accept;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n | !core_sync_rst_n) begin
      core_seen <= '0;
    end else begin
      core_seen <= {core_seen[0], 1'b1};
    end
  end

  assign accept = core_sync_rst_n & core_seen[1];

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic [31:0] write_mask;

  // Every control output is gated by the register reset, which is already
  // known during a power-up reset, before reg_clk has run.
  assign axi_awready = awready_reg & reg_rst_n;
  assign axi_wready  = wready_reg & reg_rst_n;

  assign aw_fire    = axi_awvalid & axi_awready;
  assign w_fire     = axi_wvalid & axi_wready;
  assign write_fire = aw_held & w_held & !bvalid_reg;

  assign aw_held_next = aw_fire | (aw_held & !write_fire);
  assign w_held_next  = w_fire | (w_held & !write_fire);

  // byte lanes only, bits 1:0 of both addresses are ignored
  logic unused_address;

  assign unused_address = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      awready_reg <= 1'b0;
      wready_reg  <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
    end else begin
      awready_reg <= accept & !aw_held_next;
      wready_reg  <= accept & !w_held_next;
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_fire) begin
      aw_word <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (w_fire) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  logic [31:0]       scratch;
  logic [EVENTS-1:0] int_status;
  logic [EVENTS-1:0] int_enable;
  logic [EVENTS-1:0] int_clear;
  logic              write_mapped;
  logic              irq_reg;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      scratch            <= '0;
      cfg_link_enable    <= 1'b0;
      cfg_replay_timeout <= REPLAY_TIMEOUT_RESET;
      cfg_lane_disable   <= '0;
      int_enable         <= '0;
    end else if (write_fire) begin
      case (aw_word)
        ADDR_SCRATCH: begin
          scratch <= merge(scratch, w_data, write_mask);
        end
        ADDR_LINK_CTRL: begin
          cfg_link_enable <= w_strb[0] ? w_data[0] : cfg_link_enable;
        end
        ADDR_REPLAY_TIMEOUT: begin
          cfg_replay_timeout <= 12'(merge({20'd0, cfg_replay_timeout}, w_data, write_mask));
        end
        ADDR_LANE_DISABLE: begin
          cfg_lane_disable <= 20'(merge({12'd0, cfg_lane_disable}, w_data, write_mask));
        end
        ADDR_INT_ENABLE: begin
          int_enable <= w_strb[0] ? w_data[EVENTS-1:0] : int_enable;
        end
        default: begin
        end
      endcase
    end
  end

  // A hardware set and a software clear of one bit in one cycle leave it set.
  assign int_clear = (write_fire & (aw_word == ADDR_INT_STATUS) & w_strb[0]) ? w_data[EVENTS-1:0] : '0;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      int_status <= '0;
      irq_reg    <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | event_handoff;
      irq_reg    <= |(int_status & int_enable);
    end
  end

  assign reg_irq = irq_reg & reg_rst_n;

  // Writes to read-only registers are ignored with OKAY, unmapped addresses
  // answer SLVERR.
  always_comb begin
    case (aw_word)
      ADDR_ID, ADDR_VERSION, ADDR_SCRATCH, ADDR_LINK_CTRL, ADDR_REPLAY_TIMEOUT,
      ADDR_LANE_DISABLE, ADDR_LINK_STATUS, ADDR_SB_LANE_FAILED, ADDR_NB_LANE_FAILED,
      ADDR_SPARE_MAP, ADDR_REPLAY_LOOP_MAX, ADDR_CNT_SB_CRC_ERROR, ADDR_CNT_SB_SEQ_ERROR,
      ADDR_CNT_SB_RETRY_REQUEST, ADDR_CNT_NB_REPLAY, ADDR_CNT_LANE_FAIL,
      ADDR_CREDIT_COUNT0, ADDR_CREDIT_COUNT1, ADDR_INT_STATUS, ADDR_INT_ENABLE: begin
        write_mapped = 1'b1;
      end
      default: begin
        write_mapped = aw_word[9:5] == STAT_WINDOW;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Write response
  // ------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      bvalid_reg <= 1'b0;
      axi_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      bvalid_reg <= 1'b1;
      axi_bresp  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      bvalid_reg <= 1'b0;
    end
  end

  assign axi_bvalid = bvalid_reg & reg_rst_n;

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------
  logic        arready_reg;
  logic        rvalid_reg;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic [3:0]  stat_wait;
  logic        ar_fire;
  logic        read_fire;
  logic        ar_held_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axi_arready = arready_reg & reg_rst_n;

  assign ar_fire   = axi_arvalid & axi_arready;
  assign read_fire = ar_held & !rvalid_reg & (stat_wait == 4'd0);

  assign ar_held_next = ar_fire | (ar_held & !read_fire);
  assign rvalid_next  = read_fire | (rvalid_reg & !axi_rready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      arready_reg <= 1'b0;
      ar_held     <= 1'b0;
      ar_word     <= '0;
      stat_wait   <= '0;
      stat_select <= '0;
    end else begin
      arready_reg <= accept & !ar_held_next & !rvalid_next;
      ar_held     <= ar_held_next;
      if (ar_fire) begin
        ar_word <= axi_araddr[11:2];
      end
      if (ar_fire & (axi_araddr[11:7] == STAT_WINDOW)) begin
        stat_select <= axi_araddr[4:2];
        stat_wait   <= STAT_WAIT;
      end else if (stat_wait != 4'd0) begin
        stat_wait <= stat_wait - 4'd1;
      end
    end
  end

  // read data mux
  always_comb begin
    read_mapped = 1'b1;
    case (ar_word)
      ADDR_ID:                   read_value = ID_VALUE;
      ADDR_VERSION:              read_value = VERSION_VALUE;
      ADDR_SCRATCH:              read_value = scratch;
      ADDR_LINK_CTRL:            read_value = {31'd0, cfg_link_enable};
      ADDR_REPLAY_TIMEOUT:       read_value = {20'd0, cfg_replay_timeout};
      ADDR_LANE_DISABLE:         read_value = {12'd0, cfg_lane_disable};
      ADDR_LINK_STATUS:          read_value = {28'd0, read_hold, link_down, link_up};
      ADDR_SB_LANE_FAILED:       read_value = {12'd0, sb_lane_failed};
      ADDR_NB_LANE_FAILED:       read_value = {12'd0, nb_lane_failed};
      ADDR_SPARE_MAP:            read_value = {4'd0, nb_spare_map, 4'd0, sb_spare_map};
      ADDR_REPLAY_LOOP_MAX:      read_value = {24'd0, replay_loop_max};
      ADDR_CNT_SB_CRC_ERROR:     read_value = {16'd0, cnt_sb_crc_error};
      ADDR_CNT_SB_SEQ_ERROR:     read_value = {16'd0, cnt_sb_seq_error};
      ADDR_CNT_SB_RETRY_REQUEST: read_value = {16'd0, cnt_sb_retry_request};
      ADDR_CNT_NB_REPLAY:        read_value = {16'd0, cnt_nb_replay};
      ADDR_CNT_LANE_FAIL:        read_value = {16'd0, cnt_lane_fail};
      ADDR_CREDIT_COUNT0:        read_value = credit_count[31:0];
      ADDR_CREDIT_COUNT1:        read_value = {16'd0, credit_count[47:32]};
      ADDR_INT_STATUS:           read_value = {27'd0, int_status};
      ADDR_INT_ENABLE:           read_value = {27'd0, int_enable};
      default: begin
        if (ar_word[9:5] == STAT_WINDOW) begin
          read_value = {16'd0, stat_data[ar_word[4:3]]};
        end else begin
          read_value  = 32'd0;
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Read response
  // ------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rvalid_reg <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= RESP_OKAY;
    end else begin
      rvalid_reg <= rvalid_next;
      if (read_fire) begin
        axi_rdata <= read_value;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign axi_rvalid = rvalid_reg & reg_rst_n;

endmodule
