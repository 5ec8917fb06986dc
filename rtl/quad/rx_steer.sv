// ============================================================================
// rx_steer.sv   lockstep row release and SB spare steering
// ============================================================================

module rx_steer
  import kudu_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             rx_release,
  input  logic [4:0]       rx_gather,
  input  logic             rx_deskew_hold,

  output logic             release_row,
  output logic [4:0]       gathered,
  output logic             deskew_hold,
  output logic             marker_row,
  output logic             rows_started,
  output logic [15:0]      key,

  input  logic [4:0][15:0] head_slice,
  input  logic [4:0]       head_marker,
  input  logic [4:0]       member,
  input  logic [4:0]       gave_up,
  input  logic [4:0]       marker_held,
  output logic [4:0]       relock,

  output logic             sb_valid,
  output logic             sb_align,
  output logic [63:0]      sb_slice,
  output logic [2:0]       rx_spare_map,
  output logic [4:0]       rx_notice
);

  // port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_row <= 1'b0;
      gathered    <= 5'd0;
      deskew_hold <= 1'b0;
    end else begin
      release_row <= rx_release;
      gathered    <= rx_gather;
      deskew_hold <= rx_deskew_hold;
    end
  end

  // relock of a lane out of step
  // A lane gives up its held marker when its buffer fills up. At the first
  // give-up the lanes that disagree with the majority of the quad's gathered
  // lanes are odd: those without a marker when most hold one, or else those
  // holding one. The lanes of one alignment row give up within the skew of
  // each other, so later give-ups are ignored for RELOCK_QUIET cycles.
  // A marker-like word in scrambled data also makes one lane hold and give
  // up, once, so a lane is relocked only when it is odd at two decisions in a
  // row of the same hunt. A false lock repeats every interval and meets that.
  localparam int RELOCK_QUIET = 63;

  logic [2:0] members;
  logic [2:0] holders;
  logic       majority;
  logic [4:0] odd;
  logic [4:0] suspect;
  logic [5:0] quiet_count;
  logic       decide;

  always_comb begin
    members = 3'd0;
    holders = 3'd0;
    for (int k = 0; k < 5; k++) begin
      members = members + {2'd0, member[k]};
      holders = holders + {2'd0, marker_held[k]};
    end
  end

  assign majority = {holders, 1'b0} > {1'b0, members};
  assign odd      = majority ? member & ~marker_held : marker_held;
  assign decide   = deskew_hold & (|gave_up) & (quiet_count == 6'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !deskew_hold) begin
      quiet_count <= 6'd0;
      suspect     <= 5'd0;
    end else if (decide) begin
      quiet_count <= 6'(RELOCK_QUIET);
      suspect     <= odd;
    end else if (quiet_count != 6'd0) begin
      quiet_count <= quiet_count - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !decide) begin
      relock <= 5'd0;
    end else begin
      relock <= odd & suspect;
    end
  end

  // row counter and descrambler state
  // The state always holds the key of the next data row. The hold parks the
  // counter at the alignment row, which is the first row released.
  logic [9:0]  row;
  logic [22:0] scrambler_state;
  logic        take_row;

  assign take_row = release_row & ~deskew_hold;

  // first row released since the core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rows_started <= 1'b0;
    end else if (take_row) begin
      rows_started <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || deskew_hold) begin
      row             <= 10'd0;
      marker_row      <= 1'b1;
      scrambler_state <= SCRAMBLER_SEED;
    end else if (take_row) begin
      row        <= row + 10'd1;
      marker_row <= row == 10'd1023;
      if (marker_row) begin
        scrambler_state <= SCRAMBLER_SEED;
      end else begin
        scrambler_state <= scrambler_next(scrambler_state);
      end
    end
  end

  assign key = scrambler_key(scrambler_state);

  // steering and SB output register
  // The spare map read from the spare's marker steers from the next row on,
  // the alignment row itself holding markers only.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rx_spare_map[2] && rx_spare_map[1:0] == 2'(j)) begin
        sb_slice[16*j +: 16] <= head_slice[4];
      end else begin
        sb_slice[16*j +: 16] <= head_slice[j];
      end
    end
  end

  logic [4:0] notice_bits;

  for (genvar k = 0; k < 5; k++) begin : g_notice
    assign notice_bits[k] = head_slice[k][5];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sb_valid     <= 1'b0;
      sb_align     <= 1'b0;
      rx_spare_map <= 3'd0;
      rx_notice    <= 5'd0;
    end else begin
      sb_valid <= take_row;
      sb_align <= take_row & marker_row;
      if (take_row && marker_row) begin
        rx_notice <= head_marker & notice_bits;
        if (gathered[4] && head_marker[4]) begin
          rx_spare_map <= {head_slice[4][4], head_slice[4][4] ? head_slice[4][1:0] : 2'b00};
        end
      end
    end
  end

endmodule
