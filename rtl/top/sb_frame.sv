// ============================================================================
// sb_frame.sv   SB frame check, sequence and retry requests
// ============================================================================

module sb_frame
  import kudu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  // top receive register
  input  logic [3:0]        rx_valid,
  input  logic [3:0]        rx_align,
  input  logic [3:0][63:0]  rx_slice,

  input  logic              drop,
  input  logic [11:0]       cfg_replay_timeout,

  // peer acknowledgment, cycle 2 as received and cycle 3
  output logic [7:0]        early_ack,
  output logic              ack_valid,
  output logic [7:0]        ack,
  output logic              replay_request,

  // accepted frames
  output logic              sb_pl_valid,
  output logic [2:0]        sb_pl_type,
  output logic [201:0]      sb_pl_payload,

  // own acknowledgment for NB frames
  output logic [7:0]        expected,
  output logic [2:0]        retry_count,

  // link state from the host
  output logic              align_row,
  output logic              control_valid,
  output logic [19:0]       control_failed,
  output logic              control_link_down,

  output logic [15:0]       cnt_sb_crc_error,
  output logic [15:0]       cnt_sb_seq_error,
  output logic [15:0]       cnt_sb_retry_request
);

  logic [255:0] rx_frame;
  logic [31:0]  rx_crc;

  logic         s2_valid;
  logic         s2_align;
  logic         s2_crc_ok;
  logic [223:0] s2_frame;

  logic [2:0]   frame_type;
  logic [7:0]   frame_seq;
  logic [2:0]   frame_retry;
  logic [201:0] payload;
  logic         good;
  logic         bad_crc;
  logic         known_type;
  logic         sequenced;
  logic [7:0]   seq_distance;
  logic         in_order;
  logic         ahead;
  logic         reserved;
  logic         drop_last;
  logic         resume;
  logic         error;

  logic [2:0]   peer_retry;
  logic         requesting;
  logic [11:0]  timer;
  logic [11:0]  timeout_limit;
  logic         timeout_hit;
  logic         bump;

  // ------------------------------------------------------------------------
  // Assembly and CRC check
  // ------------------------------------------------------------------------
  assign rx_frame  = rx_slice;
  assign early_ack = rx_frame[ACK_LSB +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s2_valid <= 1'b0;
      s2_align <= 1'b0;
    end else begin
      s2_valid <= &rx_valid;
      s2_align <= |rx_align;
    end
  end

  link_crc #(
    .WIDTH  (224),
    .OFFSET (0)
  ) u_crc (
    .data (rx_frame[223:0]),
    .crc  (rx_crc)
  );

  always_ff @(posedge clk) begin
    s2_crc_ok <= rx_crc == rx_frame[CRC_LSB +: 32];
    s2_frame  <= rx_frame[223:0];
  end

  // ------------------------------------------------------------------------
  // Header decode
  // ------------------------------------------------------------------------
  assign frame_type  = s2_frame[TYPE_LSB +: 3];
  assign frame_seq   = s2_frame[SEQ_LSB +: 8];
  assign frame_retry = s2_frame[RETRY_LSB +: 3];
  assign payload     = s2_frame[PAYLOAD_LSB +: PAYLOAD_BITS];

  assign good       = s2_valid & ~s2_align & s2_crc_ok;
  assign bad_crc    = s2_valid & ~s2_align & ~s2_crc_ok;
  assign known_type = ~frame_type[2];
  assign sequenced  = (frame_type == TYPE_COMMAND) | (frame_type == TYPE_WDATA);
  assign reserved   = good & ~known_type;

  // ------------------------------------------------------------------------
  // Peer acknowledgment and retry count
  // ------------------------------------------------------------------------
  assign ack_valid      = good & known_type;
  assign ack            = s2_frame[ACK_LSB +: 8];
  assign replay_request = ack_valid & (frame_retry != peer_retry);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peer_retry <= '0;
    end else if (ack_valid) begin
      peer_retry <= frame_retry;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence check
  // ------------------------------------------------------------------------
  // Frames up to 127 ahead count as ahead, the rest as behind.
  assign seq_distance = frame_seq - expected;
  assign in_order     = good & sequenced & ~drop & (seq_distance == 8'd0);
  assign ahead        = good & sequenced & ~drop & (seq_distance != 8'd0) & ~seq_distance[7];

  // The end of a drop counts as an error. Frames can be lost without trace
  // in a drop or a deskew hunt, and when only idle frames follow, no frame
  // would show the gap and the host's credits would stay tied up.
  assign resume = drop_last & ~drop;
  assign error  = (bad_crc & ~drop) | ahead | resume;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drop_last <= 1'b0;
    end else begin
      drop_last <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      expected <= '0;
    end else if (in_order) begin
      expected <= expected + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sb_pl_valid <= 1'b0;
    end else begin
      sb_pl_valid <= in_order;
    end
  end

  always_ff @(posedge clk) begin
    sb_pl_type    <= frame_type;
    sb_pl_payload <= payload;
  end

  // ------------------------------------------------------------------------
  // Retry requests
  // ------------------------------------------------------------------------
  assign timeout_limit = (cfg_replay_timeout == '0) ? 12'd1 : cfg_replay_timeout;
  // The limit is met once the timer reaches it, not only when it equals it:
  // software may write REPLAY_TIMEOUT below the running timer, and the
  // expected frame has then not arrived within the replay timeout.
  assign timeout_hit   = requesting & ~drop & (timer >= timeout_limit);
  assign bump          = (error & ~requesting) | timeout_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      retry_count <= '0;
      requesting  <= 1'b0;
      timer       <= '0;
    end else begin
      if (bump) begin
        retry_count <= retry_count + 3'd1;
      end
      if (in_order) begin
        requesting <= 1'b0;
      end else if (error) begin
        requesting <= 1'b1;
      end
      // The timer holds the cycles since the last increment, so it starts
      // at 1 in the cycle after one.
      if (bump) begin
        timer <= 12'd1;
      end else if (!requesting || in_order) begin
        timer <= '0;
      end else if (!drop) begin
        timer <= timer + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Control frames
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      align_row         <= 1'b0;
      control_valid     <= 1'b0;
      control_failed    <= '0;
      control_link_down <= 1'b0;
    end else begin
      align_row         <= s2_valid & s2_align;
      control_valid     <= good & (frame_type == TYPE_CONTROL);
      control_failed    <= payload[31:12];
      control_link_down <= payload[80];
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  link_counter u_cnt_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (bad_crc),
    .count       (cnt_sb_crc_error)
  );

  link_counter u_cnt_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (ahead | reserved),
    .count       (cnt_sb_seq_error)
  );

  link_counter u_cnt_retry (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (bump),
    .count       (cnt_sb_retry_request)
  );

endmodule
