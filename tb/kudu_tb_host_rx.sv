// ============================================================================
// kudu_tb_host_rx.sv   host link receiver from the NB lanes
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_host_rx
  import kudu_pkg::*;
  import kudu_tb_pkg::*;
(
  input  logic [3:0]  lane_clk,
  input  logic [31:0] lane_data [20],

  // to the host transmitter
  output logic [7:0]  host_ack,
  output logic [2:0]  host_retry,
  output logic [19:0] host_failed,
  output logic [7:0]  peer_ack,
  output logic [2:0]  peer_retry,
  output logic [47:0] peer_credits,
  output int          peer_controls,
  output logic        peer_link_down,
  output logic [19:0] peer_failed,
  output logic        peer_up
);

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  bit          receiving      = 0;
  realtime     timeout_ns     = 700.0;
  int          drop_next      = 0;
  int          drop_seq_left  = 0;
  logic [7:0]  drop_seq_value = 0;
  int          fault [20];
  bit          allow_errors = 0;
  bit          hunt_on_stop = 0;

  // ==========================================================================
  // Lane capture
  // ==========================================================================
  // Rings rather than queues, because Verilator 5.046 mishandles arrays of
  // queues
  localparam int RING = 1024;
  logic [15:0] ring       [20][RING];
  realtime     ring_time  [20][RING];
  bit          ring_high  [20][RING];
  int          ring_head  [20];
  int          ring_count [20];
  longint      nonzero_words = 0;
  int          zero_run [20];

  function automatic void ring_push(input int l, input logic [15:0] value, input bit high);
    if (ring_count[l] == RING) begin
      ring_head[l]  = (ring_head[l] + 1) % RING;
      ring_count[l]--;
    end
    ring[l][(ring_head[l] + ring_count[l]) % RING]      = value;
    ring_time[l][(ring_head[l] + ring_count[l]) % RING] = $realtime;
    ring_high[l][(ring_head[l] + ring_count[l]) % RING] = high;
    ring_count[l]++;
  endfunction

  function automatic void ring_drop(input int l);
    ring_head[l]  = (ring_head[l] + 1) % RING;
    ring_count[l]--;
  endfunction

  function automatic logic [15:0] ring_first(input int l);
    return ring[l][ring_head[l]];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(posedge lane_clk[l / 5]) begin
      logic [31:0] word;
      word = lane_data[l];
      case (fault[l])
        1:       word = '0;
        2:       word = $urandom;
        3:       word = word ^ 32'h0000_8000;
        default: ;
      endcase
      if (receiving) begin
        if (word != '0) begin
          nonzero_words++;
          zero_run[l] = 0;
        end else begin
          zero_run[l]++;
        end
        ring_push(l, word[15:0], 1'b0);
        ring_push(l, word[31:16], 1'b1);
      end
    end
  end

  // ==========================================================================
  // Receiver state
  // ==========================================================================
  rx_rule_t    rule;
  bit          hunting   = 0;
  longint      row_index = 0;
  logic [22:0] scrambler = 0;
  logic [19:0] gather    = 0;
  logic [2:0]  rx_map      [4];
  int          misses      [20];
  int          hunt_dropped[20];
  logic [19:0] notices        = 0;
  logic [19:0] control_failed = 0;
  logic [11:0] peer_map       = 0;
  bit          control_seen   = 0;
  realtime     request_time   = 0;
  int          relocks        = 0;
  bit          lock_verified  = 0;

  // lane sparing of the host's receive side
  int          waiting     [4];
  bit          no_spare    [4];
  bit          host_link_down = 0;

  // counts
  longint      frames_seen      = 0;
  longint      alignment_rows   = 0;
  longint      crc_errors       = 0;
  longint      dropped_injected = 0;
  longint      accepted         = 0;
  longint      behind           = 0;
  longint      ahead            = 0;
  longint      timeouts         = 0;
  longint      read_beats       = 0;
  longint      poisoned_frames  = 0;
  longint      lane_drops       = 0;
  longint      control_frames   = 0;
  longint      marker_errors    = 0;
  longint      requests_made    = 0;
  longint      peer_requests    = 0;

  // since the last restart: read data frames with a good CRC, the first of
  // them, and the credit counts of the first control frame
  longint      rdata_frames     = 0;
  logic [7:0]  first_rdata_seq  = 0;
  logic [5:0]  first_rdata_tag  = 0;
  logic [1:0]  first_rdata_beats = 0;
  bit          first_rdata_last = 0;
  logic [47:0] first_credits    = 0;

  // time of the last alignment row taken with every marker in place
  realtime     alignment_time   = 0;

  // measurement window
  longint      window_first      = -1;
  longint      window_last       = -1;
  realtime     window_first_time = 0;
  realtime     window_last_time  = 0;
  longint      window_read_beats = 0;
  longint      window_errors     = 0;

  // replay timing: time the first replayed frame of each request arrived
  bit          replay_watch     = 0;
  logic [7:0]  replay_watch_seq = 0;
  realtime     replay_arrival    [$];

  assign host_ack       = rule.expected;
  assign host_retry     = rule.count;
  assign peer_failed    = control_failed | notices;

  function automatic void restart();
    receiving      = 0;
    rule           = '{default: '0};
    hunting        = 1;
    row_index      = 0;
    scrambler      = SCRAMBLER_SEED;
    gather         = '1;
    notices        = '0;
    control_failed = '0;
    host_failed    = '0;
    peer_map       = '0;
    peer_ack       = '0;
    peer_retry     = '0;
    peer_credits   = '0;
    peer_link_down = 0;
    peer_up        = 0;
    control_seen   = 0;
    host_link_down = 0;
    drop_next      = 0;
    drop_seq_left  = 0;
    lock_verified  = 0;
    replay_watch   = 0;
    requests_made  = 0;
    peer_requests  = 0;
    rdata_frames   = 0;
    first_credits  = '0;
    window_first   = -1;
    window_last    = -1;
    replay_arrival.delete();
    for (int q = 0; q < QUADS; q++) begin
      rx_map[q]   = 3'b000;
      waiting[q]  = -1;
      no_spare[q] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      misses[l]       = 0;
      hunt_dropped[l] = 0;
      ring_head[l]    = 0;
      ring_count[l] = 0;
      zero_run[l]     = 0;
    end
  endfunction

  initial begin
    for (int l = 0; l < LANES; l++) begin
      fault[l] = 0;
    end
    peer_controls = 0;
    restart();
  end

  function automatic void report(input string text);
    if (!allow_errors) begin
      kudu_llr_tb.fail(text);
    end
  endfunction

  // ==========================================================================
  // Deskew hunt
  // ==========================================================================
  // A lane holds a marker candidate only while it is within 48 slices of the
  // newest one, so a data slice that looks like a marker is given up again.
  function automatic void hunt();
    bit all_held;
    all_held = 1;
    for (int l = 0; l < LANES; l++) begin
      if (gather[l]) begin
        while (ring_count[l] > 0 && !marker_fits(l / 5, l % 5, ring_first(l))) begin
          ring_drop(l);
          hunt_dropped[l]++;
        end
        if (ring_count[l] > 0) begin
          hunt_dropped[l] = 0;
        end
        if (ring_count[l] > 48) begin
          ring_drop(l);
          all_held = 0;
        end else if (ring_count[l] == 0) begin
          all_held = 0;
        end
        // no marker for two alignment intervals: the lane has failed
        if (hunt_dropped[l] > 2 * ALIGN_INTERVAL + 64) begin
          lane_failed(l);
        end
      end
    end
    for (int q = 0; q < QUADS; q++) begin
      if (all_held && !quad_agrees(q)) begin
        all_held = 0;
      end
    end
    if (all_held && gather != '0) begin
      hunting       = 0;
      row_index     = 0;
      lock_verified = 0;
      for (int l = 0; l < LANES; l++) begin
        hunt_dropped[l] = 0;
      end
    end
  endfunction

  // The five lanes of a quad leave the transmitter in the same tx_clk cycle.
  // A lane whose candidate arrived apart from most lanes of its quad holds a
  // marker-like data slice, which an idle stream repeats in every interval,
  // so the lane gives it up and takes its next candidate.
  function automatic bit quad_agrees(input int q);
    realtime held_time [5];
    int      votes     [5];
    int      lanes;
    int      best;
    bit      agrees;
    lanes = 0;
    for (int k = 0; k <= SPARE; k++) begin
      if (gather[5*q+k]) begin
        held_time[k] = ring_time[5*q+k][ring_head[5*q+k]];
        lanes++;
      end
    end

    best = -1;
    for (int k = 0; k <= SPARE; k++) begin
      votes[k] = 0;
      if (gather[5*q+k]) begin
        for (int other = 0; other <= SPARE; other++) begin
          if (gather[5*q+other] && held_time[other] == held_time[k]) begin
            votes[k]++;
          end
        end
        if (best < 0 || votes[k] > votes[best]) begin
          best = k;
        end
      end
    end
    if (best < 0 || 2 * votes[best] <= lanes) begin
      return 1;
    end

    agrees = 1;
    for (int k = 0; k <= SPARE; k++) begin
      if (gather[5*q+k] && held_time[k] != held_time[best]) begin
        kudu_llr_tb.note($sformatf("host receiver gives up a marker-like slice on NB lane %0d", 5*q+k));
        ring_drop(5*q+k);
        agrees = 0;
      end
    end
    return agrees;
  endfunction

  // ==========================================================================
  // Lane failure on the host's receive side
  // ==========================================================================
  function automatic void lane_failed(input int l);
    int q;
    int k;
    q = l / 5;
    k = l % 5;
    if (host_failed[l]) begin
      return;
    end
    host_failed[l] = 1;
    gather[l]      = 0;
    kudu_llr_tb.note($sformatf("host receiver failed NB lane %0d", l));
    if (k == SPARE) begin
      if (rx_map[q][2]) begin
        host_link_down = 1;
      end else begin
        no_spare[q] = 1;
      end
      return;
    end
    if (rx_map[q][2] && rx_map[q][1:0] == 2'(k)) begin
      return;
    end
    if (no_spare[q] || rx_map[q][2] || waiting[q] >= 0) begin
      host_link_down = 1;
      return;
    end
    waiting[q]     = k;
    rule.lane_hold = 1;
  endfunction

  // ==========================================================================
  // Rows
  // ==========================================================================
  function automatic bit all_markers(input logic [19:0][15:0] slices);
    for (int l = 0; l < LANES; l++) begin
      if (gather[l] && !marker_fits(l / 5, l % 5, slices[l])) begin
        return 0;
      end
    end
    return gather != '0;
  endfunction

  // capture time and word half of each lane's slice in the row being released
  realtime     slice_time [20];
  bit          slice_high [20];

  function automatic void alignment_row(input logic [19:0][15:0] slices);
    logic [15:0] value;
    realtime     quad_time;
    bit          quad_timed;
    int          q;
    int          k;
    int          missing;
    int          quad_missing;
    missing    = 0;
    notices    = '0;
    for (int q = 0; q < QUADS; q++) begin
      quad_missing = 0;
      for (int k = 0; k <= SPARE; k++) begin
        if (gather[5*q+k] && !marker_fits(q, k, slices[5*q+k])) begin
          quad_missing++;
        end
      end
      if (quad_missing > missing) begin
        missing = quad_missing;
      end
    end

    // Markers missing on several lanes of one quad mean that its transmit
    // side restarted and its lanes moved against the others, so the host
    // hunts again rather than failing them.
    if (missing >= 2) begin
      report($sformatf("host receiver lost NB alignment (%0d lanes of a quad)", missing));
      kudu_llr_tb.note($sformatf("host receiver hunts again, %0d markers of a quad missing", missing));
      hunting = 1;
      relocks++;
      return;
    end

    // An alignment frame always sits in the low half of a lane word, also
    // right after a reset, so this is checked even while errors are allowed.
    for (int l = 0; l < LANES; l++) begin
      if (gather[l] && marker_fits(l / 5, l % 5, slices[l]) && slice_high[l]) begin
        kudu_llr_tb.fail($sformatf("NB marker of lane %0d in the high half of its word", l));
      end
    end

    // the five lanes of a quad leave the transmitter in the same tx_clk
    // cycle, so their markers arrive in one word
    for (int qq = 0; qq < QUADS; qq++) begin
      quad_timed = 0;
      for (int kk = 0; kk <= SPARE; kk++) begin
        if (gather[5*qq+kk] && marker_fits(qq, kk, slices[5*qq+kk])) begin
          if (!quad_timed) begin
            quad_time  = slice_time[5*qq+kk];
            quad_timed = 1;
          end else if (slice_time[5*qq+kk] != quad_time) begin
            report($sformatf("NB lane %0d of quad %0d arrived %0.3f ns apart from the others of its quad",
                             kk, qq, slice_time[5*qq+kk] - quad_time));
          end
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      if (!gather[l]) begin
        continue;
      end
      q     = l / 5;
      k     = l % 5;
      value = slices[l];
      if (!marker_fits(q, k, value)) begin
        misses[l]++;
        marker_errors++;
        if (misses[l] >= 2) begin
          lane_failed(l);
        end
        continue;
      end
      misses[l] = 0;
      notices[l] = value[5];
      if (k == SPARE) begin
        rx_map[q] = value[4] ? {1'b1, value[1:0]} : 3'b000;
        if (value[4] && !host_failed[5*q + value[1:0]]) begin
          report($sformatf("NB spare of quad %0d carries lane %0d, which the host never failed", q, value[1:0]));
        end
      end
    end

    // a waiting quad resumes at the alignment frame whose spare names its lane
    for (int qq = 0; qq < QUADS; qq++) begin
      if (waiting[qq] >= 0 && rx_map[qq] == {1'b1, 2'(waiting[qq])}) begin
        waiting[qq] = -1;
      end
    end
    rule.lane_hold = 0;
    for (int qq = 0; qq < QUADS; qq++) begin
      if (waiting[qq] >= 0) begin
        rule.lane_hold = 1;
      end
    end
    scrambler = SCRAMBLER_SEED;
    alignment_rows++;
    alignment_time = $realtime;
  endfunction

  function automatic void data_row(input logic [19:0][15:0] slices, output logic [255:0] frame);
    frame     = unstripe_frame(slices, {rx_map[3], rx_map[2], rx_map[1], rx_map[0]}, scrambler);
    scrambler = scrambler_next(scrambler);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic void control_frame(input logic [201:0] payload);
    if (!control_seen) begin
      first_credits = payload[79:32];
    end
    peer_map       = payload[11:0];
    control_failed = payload[31:12];
    peer_credits   = payload[79:32];
    peer_link_down = payload[80];
    control_seen   = 1;
    peer_controls++;
    control_frames++;
    if (payload[201:81] != '0) begin
      report("NB control frame with nonzero reserved bits");
    end
  endfunction

  function automatic void take_frame(input logic [255:0] frame, input realtime arrival);
    logic [2:0]   kind;
    logic [7:0]   seq;
    bit           good;
    bit           was_requesting;
    logic [2:0]   count_before;
    int           action;
    logic [201:0] payload;

    kind    = frame_type(frame);
    seq     = frame_seq(frame);
    payload = frame_payload(frame);
    good    = crc_good(frame);
    if (!good && !lock_verified) begin
      // a false lock shows as bad frames right after the hunt
      kudu_llr_tb.note($sformatf("host receiver hunts again after a bad first frame (row %0d)", row_index));
      hunting = 1;
      relocks++;
      return;
    end
    lock_verified = 1;
    if (!good && !rule.lane_hold) begin
      crc_errors++;
      if (window_first >= 0 && frames_seen >= window_first && frames_seen <= window_last) begin
        window_errors++;
      end
      report($sformatf("NB frame with bad CRC (row %0d)", row_index));
    end

    // injected nacks: the frame is treated as bad
    if (good && is_sequenced(kind) && !rule.lane_hold) begin
      if (drop_next > 0 && seq == rule.expected) begin
        drop_next--;
        good = 0;
        dropped_injected++;
      end else if (drop_seq_left > 0 && seq == drop_seq_value) begin
        drop_seq_left--;
        good = 0;
        dropped_injected++;
      end
    end

    if (good) begin
      peer_requests += 3'(frame_retry(frame) - peer_retry);
      peer_ack   = frame_ack(frame);
      peer_retry = frame_retry(frame);
      if (kind == TYPE_CONTROL) begin
        control_frame(payload);
      end else if (kind != TYPE_IDLE && kind != TYPE_RDATA) begin
        report($sformatf("NB frame of type %0d", kind));
      end
      if (kind == TYPE_IDLE && payload != '0) begin
        report("NB idle frame with nonzero payload");
      end
      if (kind == TYPE_RDATA) begin
        if (rdata_frames == 0) begin
          first_rdata_seq   = seq;
          first_rdata_tag   = payload[197:192];
          first_rdata_beats = payload[199:198];
          first_rdata_last  = payload[201];
        end
        rdata_frames++;
      end
    end

    was_requesting = rule.requesting;
    count_before   = rule.count;
    action = rx_rule_receive(rule, kind, seq, good);
    requests_made += 3'(rule.count - count_before);
    if (!was_requesting && rule.requesting) begin
      request_time = $realtime;
    end
    case (action)
      RX_ACCEPT: begin
        accepted++;
        read_beats += payload[199:198];
        if (payload[200]) begin
          poisoned_frames++;
        end
        if (window_first >= 0 && frames_seen >= window_first && frames_seen <= window_last) begin
          window_read_beats += payload[199:198];
        end
        kudu_llr_tb.u_scoreboard.read_frame(payload[197:192], payload[199:198],
                                            payload[191:0], payload[200], payload[201]);
        if (replay_watch && seq == replay_watch_seq) begin
          replay_arrival.push_back(arrival);
          replay_watch = 0;
        end
      end
      RX_DROP_AHEAD:  ahead++;
      RX_DROP_BEHIND: behind++;
      RX_DROP_LANE:   lane_drops++;
      default:        ;
    endcase
    if (action == RX_DROP_CRC || action == RX_DROP_AHEAD) begin
      if (!replay_watch) begin
        replay_watch     = 1;
        replay_watch_seq = rule.expected;
      end
    end
  endfunction

  // ==========================================================================
  // Row release
  // ==========================================================================
  function automatic void release_rows();
    logic [19:0][15:0] slices;
    logic [255:0] frame;
    realtime     arrival;
    bit          ready;
    int          reference;

    forever begin
      if (hunting) begin
        hunt();
        if (hunting) begin
          return;
        end
      end
      ready = gather != '0;
      for (int l = 0; l < LANES; l++) begin
        if (gather[l] && ring_count[l] == 0) begin
          ready = 0;
        end
      end
      if (!ready) begin
        return;
      end
      reference = -1;
      for (int l = 0; l < LANES; l++) begin
        slices[l] = '0;
        if (gather[l]) begin
          slices[l]     = ring_first(l);
          slice_time[l] = ring_time[l][ring_head[l]];
          slice_high[l] = ring_high[l][ring_head[l]];
          arrival       = ring_time[l][ring_head[l]];
          ring_drop(l);
          if (reference < 0) begin
            reference = l;
          end
        end
      end
      // A marker row where none is due means the block restarted its
      // stream (link enable or reset), and the row count starts again there.
      if (row_index % ALIGN_INTERVAL != 0 && all_markers(slices)) begin
        kudu_llr_tb.note($sformatf("host receiver found an alignment row at row %0d", row_index % ALIGN_INTERVAL));
        row_index = 0;
      end
      if (row_index % ALIGN_INTERVAL == 0) begin
        alignment_row(slices);
        frames_seen++;
      end else begin
        data_row(slices, frame);
        frames_seen++;
        take_frame(frame, arrival);
      end
      if (frames_seen == window_first) begin
        window_first_time = arrival;
      end
      if (frames_seen == window_last) begin
        window_last_time = arrival;
      end
      row_index++;
    end
  endfunction

  // lanes out of the gather are drained so they never hold anything up
  function automatic void drain_failed();
    for (int l = 0; l < LANES; l++) begin
      if (!gather[l]) begin
        ring_head[l]  = 0;
        ring_count[l] = 0;
      end
    end
  endfunction

  // A quad whose every gathered lane sends zero words has stopped, and its
  // stream starts again at an alignment frame, so the host hunts afresh.
  function automatic void watch_stop();
    bit stopped;
    for (int q = 0; q < QUADS; q++) begin
      stopped = gather[5*q +: 5] != '0;
      for (int k = 0; k <= SPARE; k++) begin
        if (gather[5*q+k] && zero_run[5*q+k] < 2) begin
          stopped = 0;
        end
      end
      if (stopped && !hunting) begin
        kudu_llr_tb.note($sformatf("host receiver sees NB quad %0d stopped and hunts again", q));
        hunting = 1;
        relocks++;
      end
    end
  endfunction

  always @(negedge lane_clk[0] or negedge lane_clk[1] or negedge lane_clk[2] or negedge lane_clk[3]) begin
    if (receiving) begin
      if (hunt_on_stop) begin
        watch_stop();
      end
      release_rows();
      drain_failed();
      peer_up = !hunting && control_seen && !peer_link_down;

      // replay timeout of the host's receiver
      if (rule.requesting && $realtime - request_time > timeout_ns) begin
        if (rx_rule_timeout(rule)) begin
          timeouts++;
          requests_made++;
        end
        request_time = $realtime;
      end
    end
  end

  function automatic void open_window(input longint frames);
    window_first      = frames_seen + 8;
    window_last       = window_first + frames;
    window_read_beats = 0;
    window_errors     = 0;
  endfunction

endmodule
