// ============================================================================
// tx_steer.sv   NB slice intake, markers, spare steering, pacing
// ============================================================================

module tx_steer
  import kudu_pkg::*;
  import kudu_quad_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [1:0]       quad_id,

  input  logic             nb_valid,
  input  logic             nb_align,
  input  logic [63:0]      nb_slice,
  input  logic [2:0]       nb_spare_map,
  input  logic [4:0]       nb_notice,
  output logic             tx_space,
  output logic [2:0]       spare_map,

  output logic [4:0][15:0] lane_slice,
  output logic             lane_marker,
  output logic [15:0]      key,
  output logic             write_low,
  output logic             write_high,
  output logic             write_allowed,
  input  logic [4:0]       lane_full,
  input  logic [4:0][5:0]  lane_used,
  input  logic [4:0]       lane_tx_running,

  input  logic             tx_clk,
  input  logic             tx_rst_n,
  output logic             tx_reset_n,
  output logic             transmitting,
  output logic             read_word,
  input  logic [4:0]       lane_empty,
  input  logic [4:0]       lane_tx_active
);

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // quad receive register
  logic        valid_q;
  logic        align_q;
  logic [63:0] slice_q;
  logic [2:0]  spare_map_q;
  logic [4:0]  notice_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= nb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    align_q     <= nb_align;
    slice_q     <= nb_slice;
    spare_map_q <= nb_spare_map;
    notice_q    <= nb_notice;
  end

  // intake
  // After any reset the intake waits for an alignment frame, so that every
  // alignment frame lands in the low half of a lane word.
  logic tx_ready;
  logic started;
  logic accept;
  logic half_pending;

  assign tx_ready = core_rst_n & (&lane_tx_running);
  assign accept   = valid_q & tx_ready & (started | align_q);

  always_ff @(posedge core_clk) begin
    if (!tx_ready) begin
      started      <= 1'b0;
      half_pending <= 1'b0;
      write_low    <= 1'b0;
      write_high   <= 1'b0;
    end else begin
      if (accept && align_q) begin
        started <= 1'b1;
      end
      if (accept) begin
        half_pending <= align_q | ~half_pending;
      end
      write_low  <= accept & (align_q | ~half_pending);
      write_high <= accept & ~align_q & half_pending;
    end
  end

  assign write_allowed = ~|lane_full;

  // scrambler state
  logic [22:0] scrambler_state;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scrambler_state <= SCRAMBLER_SEED;
    end else if (accept) begin
      if (align_q) begin
        scrambler_state <= SCRAMBLER_SEED;
      end else begin
        scrambler_state <= scrambler_next(scrambler_state);
      end
    end
  end

  assign key = scrambler_key(scrambler_state);

  // spare map, changed at an alignment frame
  logic [2:0] map_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_map <= 3'd0;
    end else if (accept && align_q) begin
      spare_map <= spare_map_q;
    end
  end

  assign map_now = align_q ? spare_map_q : spare_map;

  // lane slices and markers
  logic [15:0] spare_source;
  logic [1:0]  spare_lane;

  assign spare_lane   = map_now[2] ? map_now[1:0] : 2'b00;
  assign spare_source = map_now[2] ? slice_q[16*map_now[1:0] +: 16] : 16'h0000;
  assign lane_marker  = align_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (align_q) begin
        lane_slice[k] = marker(notice_q[k], 1'b1, {quad_id, 2'(k)});
      end else begin
        lane_slice[k] = slice_q[16*k +: 16];
      end
    end
    if (align_q) begin
      lane_slice[4] = marker(notice_q[4], map_now[2], {quad_id, spare_lane});
    end else begin
      lane_slice[4] = spare_source;
    end
  end

  // space report
  // Every cycle with tx_space high may bring one frame, written SPACE_LOOP
  // cycles later, and the lanes' frame counts lag the port by one cycle more.
  // The frames still owed are therefore those of the last SPACE_LOOP + 1
  // values of tx_space, and one more frame is granted only if it fits beside
  // them. The grant limit is kept for both values of tx_space, so the compare
  // starts from registers. With at most TX_SPACE_LEVEL frames owed, a steady
  // stream keeps the FIFO that far from full instead of stopping the top for
  // a whole loop.
  localparam int SPACE_LOOP  = TX_SPACE_LEVEL - 2;
  localparam int LAST_FRAME  = 2 * GEARBOX_DEPTH - 1;

  // The top sends only when all four quads grant, and a quad counts as owed
  // the frames that another quad held back, so the quads' low cycles would
  // fall one or two cycles apart. A quad therefore drops tx_space only in the
  // first cycle of every PACE_SLOTS, with room for the frames of the other
  // slots. All quads leave core reset on the same edge, so the slots line up
  // and the top never sees two low cycles closer than PACE_SLOTS. The limit
  // without room is kept as a guard for a stopped transmit side.
  localparam int PACE_SLOTS = 3;

  logic [SPACE_LOOP-1:0] space_history;
  logic [3:0]            frames_owed;
  logic [3:0]            owed_next;
  logic [5:0]            limit_idle;
  logic [5:0]            limit_busy;
  logic [5:0]            limit;
  logic [5:0]            room_idle;
  logic [5:0]            room_busy;
  logic [5:0]            room;
  logic [4:0]            lane_fits;
  logic [4:0]            lane_room;
  logic [1:0]            pace_slot;
  logic                  pace_low;

  assign limit = tx_space ? limit_busy : limit_idle;
  assign room  = tx_space ? room_busy : room_idle;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lane_fits[k] = lane_used[k] <= limit;
      lane_room[k] = lane_used[k] <= room;
    end
  end

  assign owed_next = frames_owed + {3'd0, tx_space} - {3'd0, space_history[SPACE_LOOP-1]};

  // pacing slots
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pace_slot <= 2'd0;
      pace_low  <= 1'b0;
    end else begin
      pace_low <= pace_slot == 2'd0;
      if (pace_slot == 2'(PACE_SLOTS - 1)) begin
        pace_slot <= 2'd0;
      end else begin
        pace_slot <= pace_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tx_ready) begin
      tx_space      <= 1'b0;
      space_history <= '0;
      frames_owed   <= 4'd0;
      limit_idle    <= 6'(LAST_FRAME);
      limit_busy    <= 6'(LAST_FRAME - 1);
      room_idle     <= 6'(LAST_FRAME - PACE_SLOTS + 1);
      room_busy     <= 6'(LAST_FRAME - PACE_SLOTS);
    end else begin
      tx_space      <= (&lane_fits) & (~pace_low | (&lane_room));
      space_history <= {space_history[SPACE_LOOP-2:0], tx_space};
      frames_owed   <= owed_next;
      limit_idle    <= 6'(LAST_FRAME) - {2'd0, owed_next};
      limit_busy    <= 6'(LAST_FRAME - 1) - {2'd0, owed_next};
      room_idle     <= 6'(LAST_FRAME - PACE_SLOTS + 1) - {2'd0, owed_next};
      room_busy     <= 6'(LAST_FRAME - PACE_SLOTS) - {2'd0, owed_next};
    end
  end

  // ==========================================================================
  // Transmit clock domain
  // ==========================================================================

  kudu_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_reset_n)
  );

  // common read
  // All five lanes read only when none is empty, so their words leave in the
  // same tx_clk cycle and the transmitter adds no skew. An empty lane only
  // holds the reads back for that cycle. The first word after any reset or
  // stop is read by the same rule, with no prefill, so a quad leaving its
  // transmit reset restarts at the same point as the quads whose FIFOs ran
  // empty, and reading starts while the top still sends. A prefill would
  // move the quad words away from the other three, which share the top's
  // frames.
  assign read_word = ~|lane_empty;

  // Underflows count from the first read.
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      transmitting <= 1'b0;
    end else if (!transmitting) begin
      transmitting <= read_word;
    end else if (!(&lane_tx_active)) begin
      transmitting <= 1'b0;
    end
  end

endmodule
