// ============================================================================
// kudu_quad_pkg.sv   lane FIFO pointers, levels and marker match
// ============================================================================

package kudu_quad_pkg;

  // ------------------------------------------------------------------------
  // Sizes and levels
  // ------------------------------------------------------------------------
  localparam int GEARBOX_DEPTH  = 11;
  localparam int READY_LEVEL    = 5;
  localparam int TX_SPACE_LEVEL = 8;
  localparam int STALL_LIMIT    = 64;

  // Lane words that can arrive between the fill seen by the core side and
  // the take of a held marker word by the first release. That span is 8
  // core cycles (7.5 ns), and a fifth word would need 8 ns.
  localparam int HOLD_MARGIN    = 4;

  // ------------------------------------------------------------------------
  // FIFO pointers
  // ------------------------------------------------------------------------
  // A FIFO of depth words steps its pointers through the 2 x depth values
  // centred on 16. The first and the last of these values mirror each other
  // in the reflected Gray code, so the wrap changes one bit like every other
  // step (for a depth of 11 the values run from 5 to 26).
  function automatic logic [4:0] pointer_first(input int depth);
    return 5'(16 - depth);
  endfunction

  function automatic logic [4:0] pointer_next(input logic [4:0] value, input int depth);
    if (value == 5'(15 + depth)) begin
      return 5'(16 - depth);
    end
    return value + 5'd1;
  endfunction

  function automatic logic [4:0] pointer_offset(input int count, input int depth);
    return 5'(16 - depth + (count % (2 * depth)));
  endfunction

  function automatic logic [4:0] pointer_distance(input logic [4:0] ahead, input logic [4:0] behind, input int depth);
    logic [5:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[5]) begin
      difference = difference + 6'(2 * depth);
    end
    return difference[4:0];
  endfunction

  function automatic logic [4:0] gray_of(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Marker match of the block aligner
  // ------------------------------------------------------------------------
  // The notice bit is free. A data lane must show carry and its own lane
  // number. The spare may carry any lane of its quad. An idle spare sends
  // zero slices, and the first key after a reseed is zero, so the slice after
  // its marker must be zero as well. That check keeps the aligner of an idle
  // spare, whose stream repeats every alignment interval, off the marker-like
  // patterns of the keystream.
  function automatic logic marker_match(input logic [9:0] sync, input logic [4:0] lane_field,
                                        input logic [15:0] next_slice, input logic spare,
                                        input logic [1:0] quad, input logic [1:0] lane);
    logic sync_match;
    sync_match = sync == kudu_pkg::MARKER_SYNC;
    if (!spare) begin
      return sync_match && lane_field == {1'b1, quad, lane};
    end
    if (lane_field[4]) begin
      return sync_match && lane_field[3:2] == quad;
    end
    return sync_match && lane_field[3:0] == {quad, 2'b00} && next_slice == 16'h0000;
  endfunction

endpackage
