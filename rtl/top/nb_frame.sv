// ============================================================================
// nb_frame.sv   NB frame choice, building and sequence numbers
// ============================================================================

module nb_frame
  import kudu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         tx_space,

  // read returns
  input  logic         rd_valid,
  input  logic [191:0] rd_data,
  input  logic [1:0]   rd_count,
  input  logic [5:0]   rd_tag,
  input  logic         rd_last,
  input  logic         rd_poison,
  output logic         rd_take,

  // control frame contents
  input  logic [47:0]  credit_count,
  input  logic [11:0]  lane_map,
  input  logic [19:0]  failed_mask,
  input  logic         link_down,

  // retry store
  input  logic [7:0]   next_seq,
  input  logic         replay_valid,
  input  logic         replay_first,
  input  logic [FRAME_BITS-1:0] replay_frame,
  input  logic         replay_busy,
  input  logic         replay_start,
  input  logic         store_full,
  output logic         replay_take,
  output logic         allocate,
  output logic         write_valid,
  output logic [255:0] write_frame,

  // select register
  output logic         sel_valid,
  output logic         sel_align,
  output logic         sel_first,
  output logic [255:0] sel_frame
);

  localparam int CONTROL_BITS = 81;

  localparam logic [31:0] RDATA_TYPE_CRC   = crc32_frame(224'(TYPE_RDATA));
  localparam logic [31:0] CONTROL_TYPE_CRC = crc32_frame(224'(TYPE_CONTROL));

  logic         built_valid;
  logic [201:0] built_payload;
  logic [31:0]  built_crc;
  logic         built_free;
  logic [201:0] read_payload;
  logic [31:0]  read_crc;
  logic [223:0] read_frame;

  logic [CONTROL_BITS-1:0] link_report;
  logic [CONTROL_BITS-1:0] control_state;
  logic [31:0]             report_crc;
  logic [31:0]             control_crc;
  logic [CONTROL_BITS-1:0] sent_state;
  logic [5:0]              since_control;
  logic [5:0]              since_after;
  logic                    control_due;
  logic                    control_bound;
  logic                    control_urgent;
  logic                    control_first;
  logic                    state_change;
  logic                    credit_change;

  logic [9:0]   frame_count;
  logic         align_due;
  logic         space_low;
  logic         stream_stop;
  logic         send;
  logic         pick_align;
  logic         pick_replay;
  logic         pick_control;
  logic         pick_read;
  logic         sel_store;

  logic [223:0] base_frame;
  logic [31:0]  base_crc;
  logic [31:0]  seq_crc;
  logic [255:0] new_frame;

  // control frame layout in p[80:0]
  function automatic logic [223:0] control_frame(input logic [CONTROL_BITS-1:0] state);
    control_frame = '0;
    control_frame[2:0] = TYPE_CONTROL;
    control_frame[PAYLOAD_LSB +: CONTROL_BITS] = state;
  endfunction

  // ------------------------------------------------------------------------
  // Frame choice
  // ------------------------------------------------------------------------
  assign send = tx_space & ~clear;

  // A control frame at the 32-frame bound outranks replay data, except the
  // first frame of a replay, which it lets pass once so that it adds no stall
  // to the nack-to-replay loop. At the urgent count it outranks every replay
  // frame.
  assign control_first = control_urgent | (control_bound & ~replay_first);

  // No new frame in the cycle a replay starts. Its write would land one cycle
  // later and overwrite the replay data that a bank holds on its output.
  assign pick_align   = send & align_due;
  assign pick_replay  = send & ~align_due & replay_valid & ~control_first;
  assign pick_control = send & ~align_due & control_due & (~replay_valid | control_first);
  assign pick_read    = send & ~align_due & ~replay_busy & ~replay_start & ~control_due & built_valid & ~store_full;

  assign replay_take = pick_replay;
  assign allocate    = pick_read;

  // ------------------------------------------------------------------------
  // Read-data frame build
  // ------------------------------------------------------------------------
  // The tracker drives rd_* from its head register, so the frame CRC is
  // taken straight from those pins and no staging register is needed.
  assign built_free = ~built_valid | pick_read;
  assign rd_take    = rd_valid & built_free & ~clear;

  assign read_payload = {rd_last, rd_poison, rd_count, rd_tag, rd_data};

  // full CRC of the frame with seq, ack and retry count zero
  link_crc #(
    .WIDTH  (PAYLOAD_BITS),
    .OFFSET (PAYLOAD_LSB)
  ) u_read_crc (
    .data (read_payload),
    .crc  (read_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      built_valid <= 1'b0;
    end else if (built_free) begin
      built_valid <= rd_take;
    end
  end

  // load on space alone, so that rd_valid drives only the valid bit
  always_ff @(posedge clk) begin
    if (built_free) begin
      built_payload <= read_payload;
      built_crc     <= read_crc ^ RDATA_TYPE_CRC;
    end
  end

  always_comb begin
    read_frame = '0;
    read_frame[TYPE_LSB +: 3] = TYPE_RDATA;
    read_frame[PAYLOAD_LSB +: PAYLOAD_BITS] = built_payload;
  end

  // ------------------------------------------------------------------------
  // Control frame build
  // ------------------------------------------------------------------------
  // The state and credit inputs leave registers, so they go straight into
  // the CRC and the change compare. A credit then reaches a control frame
  // one cycle after its count moves, which shortens every credit loop.
  assign link_report = {link_down, credit_count, failed_mask, lane_map};

  link_crc #(
    .WIDTH  (CONTROL_BITS),
    .OFFSET (PAYLOAD_LSB)
  ) u_control_crc (
    .data (link_report),
    .crc  (report_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      control_state <= '0;
      control_crc   <= '0;
    end else begin
      control_state <= link_report;
      control_crc   <= report_crc ^ CONTROL_TYPE_CRC;
    end
  end

  assign state_change  = {link_report[80], link_report[31:0]} != {sent_state[80], sent_state[31:0]};
  assign credit_change = link_report[79:32] != sent_state[79:32];

  // The due flags look at the count after this cycle, so a control frame can
  // leave in the next slot. The bound is set at 28, because an alignment
  // frame and the first frame of a replay can each take one slot first, and
  // at 30 the control frame yields to the alignment frame alone. At most 31
  // other frames then lie between two control frames. The flags are cleared
  // in the cycle a control frame leaves, because their compare still saw the
  // old count and sent state.
  assign since_after = (send && since_control != 6'd63) ? since_control + 6'd1 : since_control;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      control_due    <= 1'b0;
      control_bound  <= 1'b0;
      control_urgent <= 1'b0;
    end else if (pick_control) begin
      control_due    <= 1'b0;
      control_bound  <= 1'b0;
      control_urgent <= 1'b0;
    end else begin
      control_due    <= (since_after >= 6'd28) | state_change | (credit_change & (since_after >= 6'd7));
      control_bound  <= since_after >= 6'd28;
      control_urgent <= since_after >= 6'd30;
    end
  end

  // the first control frame follows the first alignment frame
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      since_control <= 6'd28;
      sent_state    <= '0;
    end else if (pick_control) begin
      since_control <= '0;
      sent_state    <= control_state;
    end else begin
      since_control <= since_after;
    end
  end

  // ------------------------------------------------------------------------
  // Alignment cadence
  // ------------------------------------------------------------------------
  // tx_space is low in two cycles in a row only while a quad is in transmit
  // reset. The NB stream has then stopped and the gearbox FIFOs run empty, so
  // the cadence starts again and the first frame after the stop is an
  // alignment frame, which the reset quad waits for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_low <= 1'b0;
    end else begin
      space_low <= ~tx_space;
    end
  end

  assign stream_stop = space_low & ~tx_space;

  // due flag kept in a flop, so that the frame choice starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear || stream_stop) begin
      frame_count <= '0;
      align_due   <= 1'b1;
    end else if (send) begin
      frame_count <= frame_count + 10'd1;
      align_due   <= frame_count == 10'(ALIGN_INTERVAL - 1);
    end
  end

  // ------------------------------------------------------------------------
  // New frame with its sequence number
  // ------------------------------------------------------------------------
  always_comb begin
    if (pick_control) begin
      base_frame = control_frame(control_state);
      base_crc   = control_crc;
    end else if (pick_read) begin
      base_frame = read_frame;
      base_crc   = built_crc;
    end else begin
      base_frame = '0;
      base_frame[TYPE_LSB +: 3] = TYPE_IDLE;
      base_crc   = '0;
    end
  end

  link_crc #(
    .WIDTH  (8),
    .OFFSET (SEQ_LSB)
  ) u_seq_crc (
    .data (next_seq),
    .crc  (seq_crc)
  );

  always_comb begin
    new_frame = {base_crc ^ seq_crc, base_frame};
    new_frame[SEQ_LSB +: 8] = next_seq;
  end

  // ------------------------------------------------------------------------
  // Select register
  // ------------------------------------------------------------------------
  assign sel_store = pick_read;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sel_valid <= 1'b0;
      sel_align <= 1'b0;
      sel_first <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      sel_valid <= send;
      sel_align <= pick_align;
      sel_first <= pick_replay & replay_first;
      write_valid <= sel_store;
    end
  end

  // An alignment frame carries the idle frame, which the quad replaces by
  // markers.
  always_ff @(posedge clk) begin
    if (pick_replay) begin
      sel_frame <= replay_frame;
    end else begin
      sel_frame <= new_frame;
    end
  end

  assign write_frame = sel_frame;

endmodule
