// ============================================================================
// kudu_tb_host_tx.sv   host link transmitter onto the SB lanes
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_host_tx
  import kudu_pkg::*;
  import kudu_tb_pkg::*;
(
  input  logic        frame_clk,
  input  logic [19:0] lane_clk,
  output logic [31:0] lane_data [20],

  // host receiver state
  input  logic [7:0]  host_ack,
  input  logic [2:0]  host_retry,
  input  logic [19:0] host_failed,

  // peer state read from good NB frames
  input  logic [7:0]  peer_ack,
  input  logic [2:0]  peer_retry,
  input  logic [47:0] peer_credits,
  input  int          peer_controls,
  input  logic        peer_link_down,
  input  logic [19:0] peer_failed,
  input  logic        peer_up
);

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  bit          stream_on         = 0;
  bit          traffic_on        = 0;
  int          read_percent      = 50;
  logic [1:0]  channel_mask      = 2'b11;
  bit          allow_sequenced   = 0;
  int          prefill           = 0;
  int          corrupt_next      = 0;
  int          corrupt_seq_left  = 0;
  logic [7:0]  corrupt_seq_value = 0;
  bit          hold_ack          = 0;
  logic [7:0]  held_ack          = 0;
  int          reserved_next     = 0;
  bit          mask_in_control   = 1;
  bit          control_on_rows   = 0;
  int          retry_bump        = 0;
  int          reference_lane    = 0;
  int          slip        [20];
  int          skew_words  [20];
  int          fault       [20];
  int          fake_row    [20];
  longint      copy_frame  [20];
  longint      spoil_frame [20];
  int          seed              = 1;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_ZERO    = 1;
  localparam int FAULT_RANDOM  = 2;
  localparam int FAULT_MARKERS = 3;
  localparam int FAULT_LANE_ID = 4;

  // ==========================================================================
  // Link state
  // ==========================================================================
  tx_rule_t       rule;
  logic [2:0]     store_type    [256];
  logic [201:0]   store_payload [256];
  bit             link_up    = 0;
  longint         wire_index = 0;
  logic [22:0]    scrambler  = 0;
  logic [2:0]     map_in_force  [4];
  logic [2:0]     map_pending   [4];
  bit             map_changed      = 0;
  logic [19:0]    notice_sent      = 0;
  int             since_control    = 0;
  logic [2:0]     retry_sent       = 0;
  bit             retry_sent_valid = 0;

  // credits
  int             credit        [6];
  logic [7:0]     credit_seen   [6];
  int             controls_seen = 0;

  // ==========================================================================
  // Traffic
  // ==========================================================================
  typedef struct {
    bit          channel;
    bit          write;
    logic [5:0]  tag;
    logic [33:0] address;
    int          serial;
  } command_t;

  // Rings rather than queues, because Verilator 5.046 mishandles queues
  // that are chosen at run time
  command_t       pending        [8];
  int             pending_head  = 0;
  int             pending_count = 0;
  int             write_serials  [2][16];
  int             write_beats    [2][16];
  int             write_head     [2];
  int             write_count    [2];
  bit             write_channel_turn = 0;
  bit             channel_turn       = 0;
  int             write_serial       = 0;

  // The block's receiver as the host predicts it from what it sent. It
  // holds only while no SB lane failure drops frames.
  rx_rule_t       block_rule;
  longint         predicted_ahead    = 0;
  longint         reserved_sent      = 0;

  // counts for the figures and the checks
  longint         frames_sent      = 0;
  longint         sequenced_sent   = 0;
  longint         replayed_sent    = 0;
  longint         corrupted_sent   = 0;
  longint         write_beats_sent = 0;
  longint         reads_sent       = 0;
  longint         writes_sent      = 0;

  // ==========================================================================
  // Measurement window and retry timing
  // ==========================================================================
  longint         window_first       = -1;
  longint         window_last        = -1;
  realtime        window_first_time  = 0;
  realtime        window_last_time   = 0;
  longint         window_write_beats = 0;
  logic [7:0]     window_last_seq    = 0;
  bit             window_has_seq     = 0;
  logic [2:0]     window_peer_retry  = 0;
  bit             window_retry_moved = 0;

  // wire index of the first frame that carried each new retry count
  longint         retry_frame      [$];
  realtime        retry_frame_time [$];
  longint         retry_frame_pending = -1;

  // ==========================================================================
  // Lanes: slice queues, one entry {frame index, slice}
  // ==========================================================================
  // Rings rather than queues, because Verilator 5.046 mishandles arrays of
  // queues. An entry is {frame index, slice}.
  localparam int RING = 128;
  logic [47:0]    ring       [20][RING];
  int             ring_head  [20];
  int             ring_count [20];
  longint         underflows = 0;

  // frame of the low slice last sent on each lane
  longint         lane_frame [20];

  // slices of each lane at each row of the interval, as last sent
  logic [15:0]    interval_slice [20][ALIGN_INTERVAL];

  // ==========================================================================
  // Restart
  // ==========================================================================
  // The link layer starts again while the lane streams run on, as a host
  // does when the block has lost its link state.
  function automatic void restart_link();
    traffic_on          = 0;
    link_up             = 0;
    allow_sequenced     = 0;
    rule                = '{default: '0};
    map_changed         = 1;
    notice_sent         = '0;
    since_control       = 0;
    retry_sent_valid    = 0;
    controls_seen       = peer_controls;
    pending_head        = 0;
    pending_count       = 0;
    write_head          = '{0, 0};
    write_count         = '{0, 0};
    corrupt_next        = 0;
    corrupt_seq_left    = 0;
    hold_ack            = 0;
    reserved_next       = 0;
    retry_bump          = 0;
    block_rule          = '{default: '0};
    predicted_ahead     = 0;
    reserved_sent       = 0;
    window_first        = -1;
    window_last         = -1;
    retry_frame_pending = -1;
    retry_frame.delete();
    retry_frame_time.delete();
    for (int q = 0; q < QUADS; q++) begin
      map_in_force[q] = 3'b000;
      map_pending[q]  = 3'b000;
    end
    for (int i = 0; i < 6; i++) begin
      credit_seen[i] = 8'd0;
    end
    credit[0] = CREDIT_COMMAND;
    credit[1] = CREDIT_COMMAND;
    credit[2] = CREDIT_WRITE;
    credit[3] = CREDIT_WRITE;
    credit[4] = CREDIT_READ;
    credit[5] = CREDIT_READ;
  endfunction

  function automatic void restart();
    restart_link();
    stream_on  = 0;
    wire_index = 0;
    scrambler  = SCRAMBLER_SEED;
    for (int l = 0; l < LANES; l++) begin
      ring_head[l]  = 0;
      ring_count[l] = 0;
    end
  endfunction

  // a stopped lane clock leaves its ring full, and the oldest entries go
  function automatic void ring_push(input int l, input logic [47:0] value);
    if (ring_count[l] == RING) begin
      ring_head[l]  = (ring_head[l] + 1) % RING;
      ring_count[l]--;
    end
    ring[l][(ring_head[l] + ring_count[l]) % RING] = value;
    ring_count[l]++;
  endfunction

  function automatic logic [47:0] ring_pop(input int l);
    logic [47:0] value;
    value         = ring[l][ring_head[l]];
    ring_head[l]  = (ring_head[l] + 1) % RING;
    ring_count[l]--;
    return value;
  endfunction

  function automatic void start_stream();
    if (!stream_on) begin
      stream_on = 1;
      prefill   = 4;
    end
  endfunction

  initial begin
    for (int l = 0; l < LANES; l++) begin
      slip[l]        = 0;
      skew_words[l]  = 0;
      fault[l]       = FAULT_NONE;
      fake_row[l]    = -1;
      copy_frame[l]  = -1;
      spoil_frame[l] = -1;
      lane_frame[l]  = -1;
    end
    restart();
  end

  // ==========================================================================
  // Peer state
  // ==========================================================================
  function automatic void absorb_peer();
    int     delta;
    logic [7:0] count;

    if (!link_up && peer_up && stream_on && allow_sequenced) begin
      link_up    = 1;
      rule.peer_count = peer_retry;
    end

    if (link_up) begin
      tx_rule_peer(rule, peer_ack, peer_retry);
    end

    // credits, cumulative counts of the control frames
    if (peer_controls != controls_seen) begin
      controls_seen = peer_controls;
      for (int i = 0; i < 6; i++) begin
        count = peer_credits[8*i +: 8];
        delta = int'(8'(count - credit_seen[i]));
        credit_seen[i] = count;
        if (link_up) begin
          credit[i] += delta;
        end
      end
      check_credit_bound();
    end

    // lanes the block failed on its receive side
    for (int q = 0; q < QUADS; q++) begin
      for (int k = 0; k < SPARE; k++) begin
        if (peer_failed[5*q+k] && !map_pending[q][2] && !peer_failed[5*q+SPARE]) begin
          map_pending[q] = {1'b1, 2'(k)};
        end
      end
    end

    if (peer_link_down) begin
      link_up = 0;
    end
  endfunction

  function automatic int full_credit(input int kind);
    return kind < CR_WRITE ? CREDIT_COMMAND : kind < CR_READ ? CREDIT_WRITE : CREDIT_READ;
  endfunction

  function automatic void check_credit_bound();
    int full [6];
    full = '{CREDIT_COMMAND, CREDIT_COMMAND, CREDIT_WRITE, CREDIT_WRITE, CREDIT_READ, CREDIT_READ};
    for (int i = 0; i < 6; i++) begin
      if (credit[i] > full[i]) begin
        kudu_llr_tb.fail($sformatf("credit %0d above its full count (%0d of %0d)", i, credit[i], full[i]));
        credit[i] = full[i];
      end
    end
  endfunction

  // ==========================================================================
  // Command making
  // ==========================================================================
  function automatic bit make_command(input bit channel, input bit write);
    command_t command;
    int       tag;
    if (!channel_mask[channel] || credit[CR_COMMAND + channel] == 0) begin
      return 0;
    end
    command.channel = channel;
    command.write   = write;
    command.address = {$urandom, $urandom} % (64'd1 << 34);
    command.serial  = 0;
    command.tag     = '0;
    if (write) begin
      if (credit[CR_WRITE + channel] == 0) begin
        return 0;
      end
      credit[CR_WRITE + channel]--;
      command.serial = write_serial++;
      kudu_llr_tb.u_scoreboard.expect_write(channel, command.address, command.serial);
      writes_sent++;
    end else begin
      if (credit[CR_READ + channel] == 0) begin
        return 0;
      end
      tag = kudu_llr_tb.u_scoreboard.expect_read(channel, command.address);
      if (tag < 0) begin
        return 0;
      end
      credit[CR_READ + channel]--;
      command.tag = 6'(tag);
      reads_sent++;
    end
    credit[CR_COMMAND + channel]--;
    pending[(pending_head + pending_count) % 8] = command;
    pending_count++;
    return 1;
  endfunction

  // A read beyond the command credits. The scoreboard is not told, so a
  // block that keeps it fails on a command that the host never sent.
  function automatic void push_uncredited(input bit channel, input logic [5:0] tag);
    command_t command;
    command.channel = channel;
    command.write   = 0;
    command.tag     = tag;
    command.address = {$urandom, $urandom} % (64'd1 << 34);
    command.serial  = 0;
    pending[(pending_head + pending_count) % 8] = command;
    pending_count++;
  endfunction

  // A write with a command credit but no write credit. Its eight beats are
  // sent, and the scoreboard expects only the first kept_beats of them.
  function automatic bit push_write_uncredited(input bit channel, input int kept_beats);
    command_t command;
    if (credit[CR_COMMAND + channel] == 0) begin
      return 0;
    end
    command.channel = channel;
    command.write   = 1;
    command.tag     = '0;
    command.address = {$urandom, $urandom} % (64'd1 << 34);
    command.serial  = write_serial++;
    kudu_llr_tb.u_scoreboard.expect_write(channel, command.address, command.serial, kept_beats);
    writes_sent++;
    credit[CR_COMMAND + channel]--;
    pending[(pending_head + pending_count) % 8] = command;
    pending_count++;
    return 1;
  endfunction

  function automatic void make_traffic();
    bit channel;
    bit write;
    bit made;
    int tries;
    tries = 0;
    while (pending_count < 6 && tries < 4) begin
      channel      = channel_turn;
      channel_turn = !channel_turn;
      write        = ($urandom % 100) >= read_percent;
      made = 0;
      for (int kind = 0; kind < 2 && !made; kind++) begin
        made = make_command(channel, kind == 0 ? write : !write);
      end
      tries = made ? 0 : tries + 1;
    end
  endfunction

  // ==========================================================================
  // Frame building
  // ==========================================================================
  function automatic bit write_data_ready();
    return write_count[0] > 0 || write_count[1] > 0;
  endfunction

  function automatic void new_command_frame(output logic [201:0] payload);
    command_t command;
    payload = '0;
    for (int c = 0; c < 3; c++) begin
      if (pending_count > 0) begin
        command       = pending[pending_head];
        pending_head  = (pending_head + 1) % 8;
        pending_count--;
        payload[64*c +: 64] = command_word(command.channel, command.write, command.tag, command.address);
        if (command.write) begin
          write_serials[command.channel][(write_head[command.channel] + write_count[command.channel]) % 16] = command.serial;
          write_beats[command.channel][(write_head[command.channel] + write_count[command.channel]) % 16]   = 0;
          write_count[command.channel]++;
        end
      end
    end
  endfunction

  function automatic void new_write_frame(output logic [201:0] payload, output int beats);
    bit channel;
    int serial;
    int done;
    int count;
    channel = write_channel_turn;
    if (write_count[channel] == 0) begin
      channel = !channel;
    end
    write_channel_turn = !channel;
    serial = write_serials[channel][write_head[channel]];
    done   = write_beats[channel][write_head[channel]];
    count  = (READ_BEATS - done) > 3 ? 3 : READ_BEATS - done;
    payload = '0;
    for (int b = 0; b < count; b++) begin
      payload[64*b +: 64] = write_beat(serial, done + b, seed);
    end
    payload[193:192] = 2'(count);
    payload[194]     = channel;
    payload[195]     = (done + count) == READ_BEATS;
    write_beats[channel][write_head[channel]] = done + count;
    if (done + count == READ_BEATS) begin
      write_head[channel] = (write_head[channel] + 1) % 16;
      write_count[channel]--;
    end
    beats = count;
  endfunction

  function automatic logic [201:0] control_payload();
    logic [201:0] payload;
    payload = '0;
    for (int q = 0; q < QUADS; q++) begin
      payload[3*q +: 3] = map_in_force[q];
    end
    payload[31:12] = mask_in_control ? host_failed : '0;
    return payload;
  endfunction

  function automatic logic [3:0][2:0] map_bits();
    return {map_in_force[3], map_in_force[2], map_in_force[1], map_in_force[0]};
  endfunction

  // ==========================================================================
  // One frame slot
  // ==========================================================================
  function automatic void frame_slot();
    logic [255:0] frame;
    logic [19:0][15:0] slices;
    logic [201:0] payload;
    logic [2:0]   kind;
    logic [7:0]   seq;
    logic [7:0]   ack;
    int           sent;
    int           beats;
    bit           rolled;
    int           flip;

    sent = TX_NONE;
    absorb_peer();
    if (link_up && traffic_on) begin
      make_traffic();
    end
    beats = 0;

    if (wire_index % ALIGN_INTERVAL == 0) begin
      // steering changes at the alignment frame, then roll back
      rolled = 0;
      for (int q = 0; q < QUADS; q++) begin
        if (map_pending[q] != map_in_force[q]) begin
          map_in_force[q] = map_pending[q];
          map_changed     = 1;
          rolled          = 1;
        end
      end
      if (rolled && link_up) begin
        tx_rule_rollback(rule);
      end
      slices = stripe_alignment(map_bits(), host_failed);
      scrambler = SCRAMBLER_SEED;
    end else begin
      ack = hold_ack ? held_ack : host_ack;
      // With control_on_rows the control frames keep to rows 1, 33 and so
      // on, so that an idle stream repeats in every interval.
      if (map_changed || host_failed != notice_sent
          || (control_on_rows ? wire_index % 32 == 1 : since_control >= 31)) begin
        kind          = TYPE_CONTROL;
        payload       = control_payload();
        seq           = rule.next;
        map_changed   = 0;
        notice_sent   = host_failed;
        since_control = 0;
      end else begin
        since_control++;
        sent = tx_rule_send(rule, link_up && (pending_count > 0 || write_data_ready()), seq);
        if (sent == TX_REPLAY) begin
          kind    = store_type[seq];
          payload = store_payload[seq];
          replayed_sent++;
        end else if (sent == TX_NEW) begin
          if (pending_count >= 3 || !write_data_ready()) begin
            kind = TYPE_COMMAND;
            new_command_frame(payload);
          end else begin
            kind = TYPE_WDATA;
            new_write_frame(payload, beats);
          end
          store_type[seq]    = kind;
          store_payload[seq] = payload;
          sequenced_sent++;
          write_beats_sent += beats;
        end else if (reserved_next > 0) begin
          // types 4 to 7 are not sent southbound and must be dropped
          kind    = 3'(4 + reserved_next % 4);
          payload = {6'd0, {3{64'hDEAD_BEEF_0BAD_F00D}}};
          reserved_next--;
          reserved_sent++;
        end else begin
          kind    = TYPE_IDLE;
          payload = '0;
        end
      end
      frame = make_frame(kind, seq, ack, host_retry + 3'(retry_bump), payload);

      // error injection after the CRC
      // The bit is drawn first, because Verilator evaluates the index of a
      // compound assignment twice, and two draws could leave the frame whole.
      if (corrupt_next > 0) begin
        flip = 40 + $urandom % 150;
        frame[flip] ^= 1'b1;
        corrupt_next--;
        corrupted_sent++;
      end else if (corrupt_seq_left > 0 && is_sequenced(kind) && seq == corrupt_seq_value) begin
        frame[30] ^= 1'b1;
        corrupt_seq_left--;
        corrupted_sent++;
      end

      // first frame that carries a new retry count
      if (!retry_sent_valid || frame_retry(frame) != retry_sent) begin
        if (retry_sent_valid) begin
          retry_frame_pending = wire_index;
        end
        retry_sent       = frame_retry(frame);
        retry_sent_valid = 1;
      end

      // the block's receiver: bad CRC, ahead of expected, reserved type
      if (link_up && crc_good(frame)) begin
        if (kind >= 3'd4) begin
          predicted_ahead++;
        end else if (rx_rule_receive(block_rule, kind, seq, 1'b1) == RX_DROP_AHEAD) begin
          predicted_ahead++;
        end
      end

      // window figures
      if (window_first >= 0 && wire_index >= window_first && wire_index <= window_last) begin
        window_write_beats += beats;
        if (sent == TX_NEW) begin
          window_last_seq = seq;
          window_has_seq  = 1;
        end
      end

      slices    = stripe_frame(frame, map_bits(), scrambler);
      scrambler = scrambler_next(scrambler);
    end

    for (int l = 0; l < LANES; l++) begin
      ring_push(l, {32'(wire_index), slices[l]});
      interval_slice[l][wire_index % ALIGN_INTERVAL] = slices[l];
    end
    wire_index++;
    frames_sent++;
  endfunction

  // frame_clk runs at the lane word rate, two frames a word. At the start
  // of a stream a few frames are queued ahead, so that no lane runs dry on
  // its own clock phase. The first frame is the alignment frame.
  always @(posedge frame_clk) begin
    if (stream_on) begin
      for (int n = 0; n < 2 + prefill; n++) begin
        frame_slot();
      end
      prefill = 0;
    end
  end

  // ==========================================================================
  // Measurement window
  // ==========================================================================
  function automatic void open_window(input longint frames);
    window_first       = wire_index + 8;
    window_last        = window_first + frames;
    window_write_beats = 0;
    window_has_seq     = 0;
    window_peer_retry  = peer_retry;
    window_retry_moved = 0;
  endfunction

  always @(peer_retry) begin
    if (window_first >= 0) begin
      window_retry_moved = 1;
    end
  end

  // Seen at rx_data of the reference lane
  function automatic void frame_on_wire(input longint index);
    if (index == window_first) begin
      window_first_time = $realtime;
      window_retry_moved = 0;
    end
    if (index == window_last) begin
      window_last_time = $realtime;
    end
    if (index == retry_frame_pending) begin
      retry_frame.push_back(index);
      retry_frame_time.push_back($realtime);
      retry_frame_pending = -1;
    end
  endfunction

  // ==========================================================================
  // Lane serializers
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] word_prev;
    logic [31:0] delay_line [16];
    logic [31:0] word_out;

    always @(posedge lane_clk[l]) begin
      logic [47:0] low;
      logic [47:0] high;
      logic [31:0] word;
      logic [31:0] shifted;
      logic [63:0] window;

      if (!stream_on) begin
        // A late lane repeats the zero words of the others until the stream
        // starts. The draws are masked rather than removed, so that every
        // seed keeps its random sequence.
        word = '0;
        for (int i = 0; i < 16; i++) delay_line[i] = $urandom & {32{stream_on}};
      end else if (ring_count[l] < 2) begin
        underflows++;
        word = '0;
      end else begin
        low  = ring_pop(l);
        high = ring_pop(l);
        lane_frame[l] = longint'(low[47:16]);
        if (fault[l] == FAULT_LANE_ID && low[47:16] % ALIGN_INTERVAL == 0) begin
          low[0] = ~low[0];
        end
        word = {high[15:0], low[15:0]};
        // A marker of this lane, 8 bits off the slice boundary, at one data
        // row of every interval. A hunting aligner can lock on it, and then
        // never flags the true markers at their own offset.
        if (fake_row[l] >= 0 && low[47:16] % ALIGN_INTERVAL == fake_row[l]) begin
          word[8 +: 16] = marker(1'b0, 1'b1, 4'(4 * (l / 5) + l % 5));
        end
        // one data frame with a copy of the lane's marker in its own place,
        // and one alignment frame with a wrong sync pattern
        if (longint'(low[47:16]) == copy_frame[l]) begin
          word[15:0] = marker(1'b0, 1'b1, 4'(4 * (l / 5) + l % 5));
        end
        if (longint'(low[47:16]) == spoil_frame[l]) begin
          word[15] = ~word[15];
        end
        // ahead of the bit slip, so that the flip stays on the sync field
        if (fault[l] == FAULT_MARKERS) begin
          word[15] = ~word[15];
        end
        if (l == reference_lane) begin
          frame_on_wire(longint'(low[47:16]));
          frame_on_wire(longint'(high[47:16]));
        end
      end

      // skew: a line of whole words
      for (int i = 15; i > 0; i--) begin
        delay_line[i] = delay_line[i-1];
      end
      delay_line[0] = word;
      if (skew_words[l] > 0) begin
        word = delay_line[skew_words[l]];
      end

      // bit slip: the PHY word starts slip bits into the stream
      window    = {word, word_prev};
      shifted   = window[slip[l] +: 32];
      word_prev = word;

      case (fault[l])
        FAULT_ZERO:    shifted = '0;
        FAULT_RANDOM:  shifted = $urandom;
        default:       ;
      endcase

      word_out = shifted;
    end

    // the PHY word changes half a lane clock after the edge
    always @(negedge lane_clk[l]) begin
      lane_data[l] <= word_out;
    end
  end

endmodule
