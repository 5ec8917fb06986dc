// ============================================================================
// deskew_ctrl.sv   SB deskew hunt and lockstep row release
// ============================================================================

module deskew_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // top receive register
  input  logic [19:0]      lane_ready,
  input  logic [19:0]      lane_marker,
  input  logic [19:0]      lane_failed,

  // one copy per quad
  output logic [3:0]       deskew_hold,
  output logic [3:0][4:0]  gather,
  output logic [3:0]       release_row,

  output logic             deskewed
);

  // Status from the quads lags the hold by the quad port flop, the lane
  // status flop and the top receive register, so the first decision after a
  // new hunt starts waits that long.
  localparam logic [1:0] SETTLE = 2'd3;

  logic [19:0] gather_lanes;
  logic [19:0] active;
  logic        regather;
  logic        any_active;
  logic        all_ready;
  logic        all_marker;
  logic        locked;
  logic [1:0]  settle;
  logic        start;

  // ------------------------------------------------------------------------
  // Gather status
  // ------------------------------------------------------------------------
  // A lane that fails leaves the decision at once, one cycle before its
  // gather bit drops at the quad.
  assign gather_lanes = gather;
  assign active       = gather_lanes & ~lane_failed;
  assign any_active   = |active;
  assign all_ready    = &(lane_ready | ~active);
  assign all_marker   = &(lane_marker | ~active);
  assign start        = ~locked & (settle == 2'd0) & any_active & all_ready & all_marker;

  // A lane that leaves or rejoins the gather starts a new hunt. Without it
  // the rows stop while a failing lane is found out, and the remaining lanes
  // overrun their elastic buffers.
  assign regather = gather_lanes != ~lane_failed;

  // ------------------------------------------------------------------------
  // Hunt, then release
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      locked      <= 1'b0;
      deskewed    <= 1'b0;
      settle      <= SETTLE;
      deskew_hold <= '1;
      release_row <= '0;
      gather      <= '0;
    end else begin
      gather <= ~lane_failed;
      if (regather) begin
        locked      <= 1'b0;
        settle      <= SETTLE;
        deskew_hold <= '1;
        release_row <= '0;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (start) begin
        locked      <= 1'b1;
        deskewed    <= 1'b1;
        deskew_hold <= '0;
        release_row <= '1;
      end else if (locked) begin
        release_row <= {4{all_ready}};
      end
    end
  end

endmodule
