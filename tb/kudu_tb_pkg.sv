// ============================================================================
// kudu_tb_pkg.sv   testbench frame, data and link-rule functions
// ============================================================================

`timescale 1ns/1ps

package kudu_tb_pkg;

  import kudu_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int QUADS          = 4;
  localparam int LANES          = 20;
  localparam int SPARE          = 4;
  localparam int SEQ_WINDOW     = 255;
  localparam int HOST_TAGS      = 64;
  localparam int READ_BEATS     = 8;

  localparam int CREDIT_COMMAND = 12;
  localparam int CREDIT_WRITE   = 4;
  localparam int CREDIT_READ    = 32;

  // credit index as in the control payload
  localparam int CR_COMMAND = 0;
  localparam int CR_WRITE   = 2;
  localparam int CR_READ    = 4;

  // --------------------------------------------------------------------------
  // Receive actions and send kinds of the link rules
  // --------------------------------------------------------------------------
  localparam int RX_ACCEPT      = 0;
  localparam int RX_DROP_CRC    = 1;
  localparam int RX_DROP_AHEAD  = 2;
  localparam int RX_DROP_BEHIND = 3;
  localparam int RX_UNSEQUENCED = 4;
  localparam int RX_TIMEOUT     = 5;
  localparam int RX_DROP_LANE   = 6;

  localparam int TX_NEW    = 0;
  localparam int TX_REPLAY = 1;
  localparam int TX_NONE   = 2;

  typedef struct {
    logic [7:0] expected;
    logic [2:0] count;
    bit         requesting;
    bit         lane_hold;
  } rx_rule_t;

  typedef struct {
    logic [7:0] oldest;
    logic [7:0] next;
    logic [7:0] replay;
    bit         replaying;
    logic [2:0] peer_count;
  } tx_rule_t;

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  function automatic logic [255:0] make_frame(input logic [2:0]   frame_type,
                                              input logic [7:0]   seq,
                                              input logic [7:0]   ack,
                                              input logic [2:0]   retry,
                                              input logic [201:0] payload);
    logic [223:0] bits;
    bits = {payload, retry, ack, seq, frame_type};
    return {crc32_frame(bits), bits};
  endfunction

  function automatic bit crc_good(input logic [255:0] frame);
    return crc32_frame(frame[223:0]) == frame[255:224];
  endfunction

  function automatic logic [2:0] frame_type(input logic [255:0] frame);
    return frame[2:0];
  endfunction

  function automatic logic [7:0] frame_seq(input logic [255:0] frame);
    return frame[10:3];
  endfunction

  function automatic logic [7:0] frame_ack(input logic [255:0] frame);
    return frame[18:11];
  endfunction

  function automatic logic [2:0] frame_retry(input logic [255:0] frame);
    return frame[21:19];
  endfunction

  function automatic logic [201:0] frame_payload(input logic [255:0] frame);
    return frame[223:22];
  endfunction

  function automatic bit is_sequenced(input logic [2:0] frame_type);
    return frame_type == TYPE_COMMAND || frame_type == TYPE_WDATA || frame_type == TYPE_RDATA;
  endfunction

  function automatic logic [63:0] command_word(input bit         channel,
                                               input bit         write,
                                               input logic [5:0] tag,
                                               input logic [33:0] address);
    return {20'd0, address, 1'b0, tag, write, channel, 1'b1};
  endfunction

  // --------------------------------------------------------------------------
  // Markers
  // --------------------------------------------------------------------------
  function automatic bit is_marker(input logic [15:0] value);
    return value[15:6] == MARKER_SYNC;
  endfunction

  // Marker that a sender puts on physical lane (q, k) for a spare map entry
  function automatic logic [15:0] lane_marker(input int q, input int k, input bit notice,
                                              input logic [2:0] spare_map);
    if (k < SPARE) begin
      return marker(notice, 1'b1, 4'(4 * q + k));
    end
    if (spare_map[2]) begin
      return marker(notice, 1'b1, 4'(4 * q + spare_map[1:0]));
    end
    return marker(notice, 1'b0, 4'(4 * q));
  endfunction

  // A marker is plausible on lane (q, k) when its lane field fits that lane
  function automatic bit marker_fits(input int q, input int k, input logic [15:0] value);
    if (!is_marker(value)) begin
      return 0;
    end
    if (k < SPARE) begin
      return value[4] && value[3:0] == 4'(4 * q + k);
    end
    return value[3:2] == 2'(q) && (value[4] || value[1:0] == 2'd0);
  endfunction

  // --------------------------------------------------------------------------
  // Lane striping
  // --------------------------------------------------------------------------
  // map[q] is {carry, lane[1:0]} of the spare of quad q. A data lane that the
  // peer has failed keeps sending its own slices, and an idle spare sends
  // scrambled zero slices.
  function automatic logic [19:0][15:0] stripe_alignment(input logic [3:0][2:0] map,
                                                        input logic [19:0]     notices);
    logic [19:0][15:0] slices;
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k <= SPARE; k++) begin
        slices[5*q+k] = lane_marker(q, k, notices[5*q+k], map[q]);
      end
    end
    return slices;
  endfunction

  function automatic logic [19:0][15:0] stripe_frame(input logic [255:0]     frame,
                                                    input logic [3:0][2:0] map,
                                                    input logic [22:0]     state);
    logic [19:0][15:0] slices;
    logic [15:0]       key;
    key = scrambler_key(state);
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k < SPARE; k++) begin
        slices[5*q+k] = frame[16*(4*q+k) +: 16] ^ key;
      end
      if (map[q][2]) begin
        slices[5*q+SPARE] = frame[16*(4*q+map[q][1:0]) +: 16] ^ key;
      end else begin
        slices[5*q+SPARE] = key;
      end
    end
    return slices;
  endfunction

  function automatic logic [255:0] unstripe_frame(input logic [19:0][15:0] slices,
                                                  input logic [3:0][2:0]   map,
                                                  input logic [22:0]       state);
    logic [255:0] frame;
    logic [15:0]  key;
    int           source;
    key = scrambler_key(state);
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k < SPARE; k++) begin
        source = (map[q][2] && map[q][1:0] == 2'(k)) ? 5*q + SPARE : 5*q + k;
        frame[16*(4*q+k) +: 16] = slices[source] ^ key;
      end
    end
    return frame;
  endfunction

  // --------------------------------------------------------------------------
  // Controller data
  // --------------------------------------------------------------------------
  // Read data are a hash of channel, address and beat, so the host can check
  // every beat without a memory model. Writes never change them.
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [63:0] read_beat(input bit channel, input logic [33:0] address,
                                            input int beat, input int seed);
    return mix64({26'(seed), channel, address, 3'(beat)});
  endfunction

  // Uncorrectable flag of a beat, one beat in rate (0: never)
  function automatic bit read_uerr(input bit channel, input logic [33:0] address,
                                   input int beat, input int seed, input int rate);
    logic [63:0] h;
    if (rate == 0) begin
      return 0;
    end
    h = mix64({26'(seed + 17), channel, address, 3'(beat)} ^ 64'h5555_0000_0000_0000);
    return (h[31:0] % rate) == 0;
  endfunction

  function automatic logic [63:0] write_beat(input int serial, input int beat, input int seed);
    return mix64({32'(serial), 16'(beat), 16'(seed)} ^ 64'hA5A5_0000_0000_0000);
  endfunction

  // --------------------------------------------------------------------------
  // Go-back-N receiver
  // --------------------------------------------------------------------------
  // Numbers 1..127 ahead of expected are errors, 128..255 ahead are behind.
  function automatic int rx_rule_receive(inout rx_rule_t state, input logic [2:0] kind,
                                         input logic [7:0] seq, input bit good);
    logic [7:0] distance;
    if (state.lane_hold) begin
      return RX_DROP_LANE;
    end
    if (!good) begin
      if (!state.requesting) begin
        state.count      = state.count + 3'd1;
        state.requesting = 1;
      end
      return RX_DROP_CRC;
    end
    if (!is_sequenced(kind)) begin
      return RX_UNSEQUENCED;
    end
    distance = seq - state.expected;
    if (distance == 0) begin
      state.expected   = state.expected + 8'd1;
      state.requesting = 0;
      return RX_ACCEPT;
    end
    if (distance < 128) begin
      if (!state.requesting) begin
        state.count      = state.count + 3'd1;
        state.requesting = 1;
      end
      return RX_DROP_AHEAD;
    end
    return RX_DROP_BEHIND;
  endfunction

  function automatic bit rx_rule_timeout(inout rx_rule_t state);
    if (state.requesting) begin
      state.count = state.count + 3'd1;
      return 1;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Go-back-N transmitter
  // --------------------------------------------------------------------------
  function automatic logic [7:0] tx_rule_outstanding(input tx_rule_t state);
    return state.next - state.oldest;
  endfunction

  function automatic void tx_rule_start(inout tx_rule_t state, input logic [7:0] start);
    state.replay    = start;
    state.replaying = start != state.next;
  endfunction

  function automatic void tx_rule_peer(inout tx_rule_t state, input logic [7:0] ack,
                                       input logic [2:0] count);
    bit valid;
    valid = 8'(ack - state.oldest) <= tx_rule_outstanding(state);
    if (valid) begin
      state.oldest = ack;
      if (state.replaying && 8'(state.replay - state.oldest) > tx_rule_outstanding(state)) begin
        tx_rule_start(state, state.oldest);
      end
    end
    if (count != state.peer_count) begin
      state.peer_count = count;
      tx_rule_start(state, valid ? ack : state.oldest);
    end
  endfunction

  function automatic void tx_rule_rollback(inout tx_rule_t state);
    tx_rule_start(state, state.oldest);
  endfunction

  function automatic int tx_rule_send(inout tx_rule_t state, input bit have_new,
                                      output logic [7:0] seq);
    if (state.replaying) begin
      seq             = state.replay;
      state.replay    = state.replay + 8'd1;
      state.replaying = state.replay != state.next;
      return TX_REPLAY;
    end
    if (have_new && tx_rule_outstanding(state) < 8'(SEQ_WINDOW)) begin
      seq        = state.next;
      state.next = state.next + 8'd1;
      return TX_NEW;
    end
    seq = state.next;
    return TX_NONE;
  endfunction

endpackage
