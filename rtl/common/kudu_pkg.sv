// ============================================================================
// kudu_pkg.sv   frame fields, CRC and scrambler functions
// ============================================================================

package kudu_pkg;

  // ------------------------------------------------------------------------
  // Frame fields
  // ------------------------------------------------------------------------
  localparam int FRAME_BITS   = 256;
  localparam int PAYLOAD_BITS = 202;
  localparam int PAYLOAD_LSB  = 22;
  localparam int CRC_LSB      = 224;

  localparam logic [2:0] TYPE_IDLE    = 3'd0;
  localparam logic [2:0] TYPE_CONTROL = 3'd1;
  localparam logic [2:0] TYPE_COMMAND = 3'd2;
  localparam logic [2:0] TYPE_WDATA   = 3'd3;
  localparam logic [2:0] TYPE_RDATA   = 3'd4;

  // type [2:0], seq [10:3], ack [18:11], retry count [21:19]
  localparam int TYPE_LSB  = 0;
  localparam int SEQ_LSB   = 3;
  localparam int ACK_LSB   = 11;
  localparam int RETRY_LSB = 19;

  // ------------------------------------------------------------------------
  // Alignment marker
  // ------------------------------------------------------------------------
  // marker = {sync[9:0], notice, carry, lane[3:0]}
  localparam logic [9:0] MARKER_SYNC = 10'h2CB;

  localparam int ALIGN_INTERVAL = 1024;

  function automatic logic [15:0] marker(input logic notice, input logic carry, input logic [3:0] lane);
    marker = {MARKER_SYNC, notice, carry, lane};
  endfunction

  // ------------------------------------------------------------------------
  // CRC-32, polynomial 04C11DB7, zero start, no reflection, no final inversion
  // ------------------------------------------------------------------------
  // Bit 223 enters first. The CRC is linear, so the CRC of a frame equals the
  // XOR of the CRCs of any split of its bits.
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  function automatic logic [31:0] crc32_frame(input logic [223:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 223; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  // ------------------------------------------------------------------------
  // Lane scrambler, PRBS23 x^23 + x^18 + 1, additive
  // ------------------------------------------------------------------------
  // Reseeded after every alignment frame. Keystream bit i of a 16-bit slice
  // is the i-th output of the register.
  localparam logic [22:0] SCRAMBLER_SEED = 23'h7F_FFFF;

  function automatic logic [15:0] scrambler_key(input logic [22:0] state);
    logic [22:0] lfsr;
    logic        out;
    lfsr = state;
    for (int i = 0; i < 16; i++) begin
      out              = lfsr[22] ^ lfsr[17];
      scrambler_key[i] = out;
      lfsr             = {lfsr[21:0], out};
    end
  endfunction

  function automatic logic [22:0] scrambler_next(input logic [22:0] state);
    logic [22:0] lfsr;
    logic        out;
    lfsr = state;
    for (int i = 0; i < 16; i++) begin
      out  = lfsr[22] ^ lfsr[17];
      lfsr = {lfsr[21:0], out};
    end
    return lfsr;
  endfunction

endpackage
