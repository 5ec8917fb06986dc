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

  // rows running after a completed hunt
  output logic             deskewed
);

  // Status from the quads lags the hold by the quad port flop, the lane
  // status flop and the top receive register, so the first decision after a
  // new hunt starts waits that long.
  localparam logic [1:0] SETTLE = 2'd3;

  // Rows held back this long before a lane leaves can have overrun the
  // other lanes, so the leave then starts a new hunt. In running traffic a
  // row is never held for more than one cycle in a row.
  localparam logic [2:0] HOLD_LIMIT = 3'd4;

  logic [19:0] gather_lanes;
  logic [19:0] failed_held;
  logic [19:0] lanes_out;
  logic [19:0] active;
  logic        regather;
  logic        any_active;
  logic        all_ready;
  logic        all_marker;
  logic        locked;
  logic        first_done;
  logic [1:0]  settle;
  logic        start;
  logic [2:0]  hold_count;
  logic        hunt;

  // ------------------------------------------------------------------------
  // Lanes out of the gather
  // ------------------------------------------------------------------------
  // Once the first hunt is done, a failed lane stays out until the link is
  // disabled. A lane that rejoined would start a new hunt in running
  // traffic, which loses up to one alignment interval of SB frames.
  assign lanes_out = lane_failed | failed_held;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      failed_held <= '0;
    end else if (first_done) begin
      failed_held <= lanes_out;
    end
  end

  // ------------------------------------------------------------------------
  // Gather status
  // ------------------------------------------------------------------------
  // A lane that fails leaves the decision at once, one cycle before its
  // gather bit drops at the quad.
  assign gather_lanes = gather;
  assign active       = gather_lanes & ~lanes_out;
  assign any_active   = |active;
  assign all_ready    = &(lane_ready | ~active);
  assign all_marker   = &(lane_marker | ~active);
  assign start        = ~locked & (settle == 2'd0) & any_active & all_ready & all_marker;

  // A change of the gather starts a new hunt, except when a lane leaves
  // while rows run. The remaining lanes are still in step then, and a hunt
  // would lose up to one alignment interval of SB frames. A lane whose clock
  // stops holds the rows until the stall rule fails it, and the others
  // overrun, so that leave is followed by a hunt. sb_frame raises a retry
  // request when its rows resume. While rows run no lane can join, because
  // failures are held from the first hunt on.
  assign regather = gather_lanes != ~lanes_out;
  assign hunt     = regather & (~locked | (hold_count == HOLD_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n || clear || !locked || all_ready) begin
      hold_count <= 3'd0;
    end else if (hold_count != HOLD_LIMIT) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Hunt, then release
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      locked      <= 1'b0;
      first_done  <= 1'b0;
      settle      <= SETTLE;
      deskew_hold <= '1;
      release_row <= '0;
      gather      <= '0;
    end else begin
      gather <= ~lanes_out;
      if (hunt) begin
        locked      <= 1'b0;
        settle      <= SETTLE;
        deskew_hold <= '1;
        release_row <= '0;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (start) begin
        locked      <= 1'b1;
        first_done  <= 1'b1;
        deskew_hold <= '0;
        release_row <= '1;
      end else if (locked) begin
        release_row <= {4{all_ready}};
      end
    end
  end

  assign deskewed = locked;

endmodule
