// ============================================================================
// kudu_quad_tb.sv   kudu_quad receive rows against the lane streams
// ============================================================================

`timescale 1ns/1ps

module kudu_quad_tb #(
  parameter int ELASTIC_DEPTH = 6
);

  import kudu_pkg::*;

  localparam int HOLD_LIMIT    = 4;
  localparam int SETTLE        = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  int      seed;
  int      bring_ups;
  realtime core_period;
  realtime rx_period;
  int      errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0.1f ns  BENCH ERROR %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       core_clk = 0;
  logic [4:0] rx_clk   = '0;
  bit         clocks_go = 0;
  realtime    rx_phase [5];

  // Edges are placed at absolute times so that the ps rounding never drifts.
  initial begin : core_clock
    realtime next;
    wait (clocks_go);
    next = $realtime;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  end

  // A new phase takes effect at the next bring-up, while the lanes are in
  // reset. The low phase is stretched to it, so no short pulse occurs.
  bit rx_restart [5];

  for (genvar k = 0; k < 5; k++) begin : g_rx_clock
    initial begin
      realtime next;
      wait (clocks_go);
      next = $realtime + rx_phase[k];
      forever begin
        #(next - $realtime);
        rx_clk[k] = ~rx_clk[k];
        next += rx_period / 2.0;
        if (!rx_clk[k] && rx_restart[k]) begin
          next          = $realtime + rx_period / 2.0 + rx_phase[k];
          rx_restart[k] = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Lane senders
  // ==========================================================================
  // Each lane sends two frames a word, the alignment frame in the low half.
  // A data slice is {0, lane, frame[11:0]} under the interval's keystream,
  // so a released slice tells which lane and frame it came from. Bit 15 is
  // inverted where the scrambled slice would show the sync pattern, so that
  // no data word carries a marker flag. The spare's marker names lane i mod 4
  // in interval i, and its slices take that logical lane's place, so every
  // receive lane is seen in the rows.
  logic [1:0]  quad_id;
  logic [4:0]  rx_rst_n;
  logic [31:0] rx_data [5];
  bit          stream_on = 0;
  int          slip;
  logic [15:0] row_key [ALIGN_INTERVAL];

  initial begin
    logic [22:0] state;
    state = SCRAMBLER_SEED;
    row_key[0] = '0;
    for (int r = 1; r < ALIGN_INTERVAL; r++) begin
      row_key[r] = scrambler_key(state);
      state      = scrambler_next(state);
    end
  end

  function automatic logic [1:0] carried_lane(input longint frame);
    return 2'((frame / ALIGN_INTERVAL) % 4);
  endfunction

  function automatic logic [15:0] lane_slice(input int k, input longint frame);
    logic [15:0] payload;
    logic [15:0] raw;
    int          row;
    row = int'(frame % ALIGN_INTERVAL);
    if (row == 0) begin
      return marker(1'b0, 1'b1, {quad_id, k == 4 ? carried_lane(frame) : 2'(k)});
    end
    payload = {1'b0, 3'(k), 12'(frame)};
    raw     = payload ^ row_key[row];
    if (raw[15:6] == MARKER_SYNC) begin
      raw[15] = ~raw[15];
    end
    return raw;
  endfunction

  for (genvar k = 0; k < 5; k++) begin : g_lane
    longint      word_index;
    logic [31:0] word;
    logic [31:0] word_prev;
    logic [31:0] word_out;

    always @(posedge rx_clk[k]) begin
      logic [63:0] window;
      if (!stream_on) begin
        word_index = 0;
        word       = '0;
      end else begin
        word = {lane_slice(k, 2 * word_index + 1), lane_slice(k, 2 * word_index)};
        word_index++;
      end
      window    = {word, word_prev};
      word_out  = window[slip +: 32];
      word_prev = word;
    end

    // the PHY word changes half a lane clock after the edge
    always @(negedge rx_clk[k]) begin
      rx_data[k] <= word_out;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        core_rst_n;
  logic        rx_release;
  logic [4:0]  rx_lane_ready;
  logic [4:0]  rx_lane_marker;
  logic [4:0]  rx_lane_failed;
  logic [4:0]  rx_gather;
  logic        rx_deskew_hold;
  logic        sb_valid;
  logic        sb_align;
  logic [63:0] sb_slice;
  logic [2:0]  rx_spare_map;
  logic [4:0]  rx_notice;
  logic [2:0]  stat_select;
  logic [15:0] stat_data;
  logic [31:0] tx_data [5];
  logic        tx_space;
  logic [3:0]  scan_out;

  kudu_quad #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .quad_id          (quad_id),
    .rx_clk_0         (rx_clk[0]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_data_0        (rx_data[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_data_1        (rx_data[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_data_2        (rx_data[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .rx_data_3        (rx_data[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .rx_data_4        (rx_data[4]),
    .tx_clk           (1'b0),
    .tx_rst_n         (1'b0),
    .tx_data_0        (tx_data[0]),
    .tx_data_1        (tx_data[1]),
    .tx_data_2        (tx_data[2]),
    .tx_data_3        (tx_data[3]),
    .tx_data_4        (tx_data[4]),
    .rx_release       (rx_release),
    .rx_lane_ready    (rx_lane_ready),
    .rx_lane_marker   (rx_lane_marker),
    .rx_lane_failed   (rx_lane_failed),
    .rx_gather        (rx_gather),
    .rx_deskew_hold   (rx_deskew_hold),
    .sb_valid         (sb_valid),
    .sb_align         (sb_align),
    .sb_slice         (sb_slice),
    .rx_spare_map     (rx_spare_map),
    .rx_notice        (rx_notice),
    .nb_valid         (1'b0),
    .nb_align         (1'b0),
    .nb_slice         (64'd0),
    .nb_spare_map     (3'd0),
    .nb_notice        (5'd0),
    .tx_space         (tx_space),
    .cfg_lane_disable (5'd0),
    .stat_select      (stat_select),
    .stat_data        (stat_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Release loop of the top
  // ==========================================================================
  // The quad's status flops reach a receive register, the decision is
  // registered as rx_release, and the quad registers it once more. The hunt
  // waits SETTLE cycles for the status, then releases the alignment row when
  // every gathered lane shows marker and ready. Afterwards a row goes only in
  // a cycle when every gathered lane is ready. A lane that fails before the
  // first hunt is done changes the gather and starts a new hunt; later it
  // stays out, and only rows held HOLD_LIMIT cycles before it left start one.
  logic [4:0] ready_q;
  logic [4:0] marker_q;
  logic [4:0] failed_q;
  logic [4:0] failed_held;
  logic [4:0] lanes_out;
  logic [4:0] active;
  logic       all_ready;
  logic       all_marker;
  logic       locked;
  logic       first_done;
  logic       hunt;
  int         settle;
  int         hold_count;

  assign lanes_out  = failed_q | failed_held;
  assign active     = rx_gather & ~lanes_out;
  assign all_ready  = &(ready_q | ~active);
  assign all_marker = &(marker_q | ~active);
  assign hunt       = (rx_gather != ~lanes_out) && (!locked || hold_count == HOLD_LIMIT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q        <= '0;
      marker_q       <= '0;
      failed_q       <= '0;
      failed_held    <= '0;
      locked         <= 1'b0;
      first_done     <= 1'b0;
      settle         <= SETTLE;
      hold_count     <= 0;
      rx_deskew_hold <= 1'b1;
      rx_release     <= 1'b0;
      rx_gather      <= '0;
    end else begin
      ready_q  <= rx_lane_ready;
      marker_q <= rx_lane_marker;
      failed_q <= rx_lane_failed;
      if (first_done) begin
        failed_held <= lanes_out;
      end
      if (!locked || all_ready) begin
        hold_count <= 0;
      end else if (hold_count != HOLD_LIMIT) begin
        hold_count <= hold_count + 1;
      end
      rx_gather <= ~lanes_out;
      if (hunt) begin
        locked         <= 1'b0;
        settle         <= SETTLE;
        rx_deskew_hold <= 1'b1;
        rx_release     <= 1'b0;
      end else if (settle != 0) begin
        settle <= settle - 1;
      end else if (!locked && |active && all_ready && all_marker) begin
        locked         <= 1'b1;
        first_done     <= 1'b1;
        rx_deskew_hold <= 1'b0;
        rx_release     <= 1'b1;
      end else if (locked) begin
        rx_release <= all_ready;
      end
    end
  end

  // ==========================================================================
  // Overflow counters
  // ==========================================================================
  // Status words 3 to 7 are read in turn, and stat_data answers 2 cycles
  // after the select. Each lane keeps a history of its count, so that a lost
  // word can be matched with an overflow counted shortly before or after it.
  localparam int HISTORY = 128;

  longint     cycle = 0;
  logic [3:0] overflow_count   [5];
  logic [3:0] overflow_history [5][HISTORY];
  int         select_q1;
  int         select_q2;

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      stat_select <= 3'd3;
      select_q1   <= 3;
      select_q2   <= 3;
      for (int k = 0; k < 5; k++) begin
        overflow_count[k] <= '0;
      end
    end else begin
      stat_select <= stat_select == 3'd7 ? 3'd3 : stat_select + 3'd1;
      select_q1   <= int'(stat_select);
      select_q2   <= select_q1;
      overflow_count[select_q2 - 3] <= stat_data[11:8];
    end
    for (int k = 0; k < 5; k++) begin
      overflow_history[k][cycle % HISTORY] <= overflow_count[k];
    end
  end

  // ==========================================================================
  // Row check
  // ==========================================================================
  // Every released row is checked on the lanes gathered at the port. The
  // alignment row must show markers. A data row must show on every logical
  // lane exactly the slice that its source lane sent in the row's frame,
  // which the spare map of the interval and the row number give. Any other
  // slice means lost words, which pass only where an overflow of that lane
  // is counted within 64 cycles of the row.
  localparam int OVERFLOW_WINDOW = 64;

  longint     rows_whole = 0;
  longint     rows_lost  = 0;
  int         row;
  int         interval;
  bit         row_known  = 0;
  longint     lost_cycle  [5];
  logic [3:0] lost_before [5];

  function automatic int source_lane(input int j);
    return (rx_spare_map[2] && rx_spare_map[1:0] == 2'(j)) ? 4 : j;
  endfunction

  function automatic logic [15:0] row_slice(input int k, input longint frame);
    return lane_slice(k, frame) ^ row_key[frame % ALIGN_INTERVAL];
  endfunction

  // frames by which a lost slice is ahead of its row, 0 if none fits
  function automatic int frames_ahead(input int k, input longint frame, input logic [15:0] slice);
    for (int d = 1; d < 4 * ELASTIC_DEPTH; d++) begin
      if ((frame + d) % ALIGN_INTERVAL != 0
          && (slice ^ row_key[frame % ALIGN_INTERVAL]) == lane_slice(k, frame + d)) begin
        return d;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    logic [15:0] slice;
    longint      frame;
    int          source;
    bit          lost;
    if (!core_rst_n) begin
      row_known = 0;
      for (int k = 0; k < 5; k++) begin
        lost_cycle[k] = -1;
      end
    end else if (sb_valid) begin
      if (sb_align) begin
        row_known = 1;
        row       = 0;
        for (int j = 0; j < 4; j++) begin
          slice = sb_slice[16*j +: 16];
          if (rx_gather[source_lane(j)] && slice[15:6] != MARKER_SYNC) begin
            fail($sformatf("alignment row: logical lane %0d shows %h, no marker", j, slice));
          end
        end
      end else if (row_known) begin
        row++;
        if (row == 1) begin
          interval = rx_gather[4] ? int'(rx_spare_map[1:0]) : interval + 1;
        end
        frame = longint'(interval % 4) * ALIGN_INTERVAL + row;
        lost  = 0;
        for (int j = 0; j < 4; j++) begin
          source = source_lane(j);
          slice  = sb_slice[16*j +: 16];
          if (rx_gather[source] && slice != row_slice(source, frame)) begin
            lost = 1;
            if (lost_cycle[source] < 0) begin
              lost_cycle[source]  = cycle;
              lost_before[source] = overflow_history[source][(cycle - OVERFLOW_WINDOW) % HISTORY];
              $display("%0.1f ns  row %0d: lane %0d shows %h for %h, the slice of %0d frames later",
                       $realtime, row, source, slice, row_slice(source, frame),
                       frames_ahead(source, frame, slice));
            end
          end
        end
        if (lost) begin
          rows_lost++;
        end else begin
          rows_whole++;
        end
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (lost_cycle[k] >= 0 && cycle == lost_cycle[k] + OVERFLOW_WINDOW) begin
        if (overflow_count[k] == lost_before[k]) begin
          fail($sformatf("lane %0d: rows released with lost words and no elastic buffer overflow counted", k));
        end
        lost_cycle[k] = -1;
      end
    end
  end

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // Resets, new lane clock phases and one bit offset for every lane, then
  // the streams start with the alignment frame.
  task automatic bring_up(input int number);
    longint rows_before;
    longint lost_before_run;
    core_rst_n = 0;
    rx_rst_n   = '0;
    stream_on  = 0;
    slip       = $urandom % 32;
    for (int k = 0; k < 5; k++) begin
      rx_phase[k]   = ($urandom % 1000) * rx_period / 1000.0;
      rx_restart[k] = 1;
    end
    repeat (20) @(posedge core_clk);
    rx_rst_n = '1;
    @(posedge core_clk);
    core_rst_n <= 1;
    repeat (40) @(posedge core_clk);
    // the spare map resets to 0 and changes only at an alignment row
    if (rx_spare_map != 3'd0) begin
      fail($sformatf("bring-up %0d: rx_spare_map %b after the core reset, before any alignment row", number, rx_spare_map));
    end

    rows_before     = rows_whole;
    lost_before_run = rows_lost;
    stream_on = 1;
    #(4.0 * ALIGN_INTERVAL);
    $display("%0.1f ns  bring-up %0d: phases %0.3f %0.3f %0.3f %0.3f %0.3f ns, bit offset %0d: %0d rows whole, %0d with lost words, hold %0d",
             $realtime, number, rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3], rx_phase[4], slip,
             rows_whole - rows_before, rows_lost - lost_before_run, rx_deskew_hold);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bring_ups=%d", bring_ups)) bring_ups = 8;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941176;
    if (!$value$plusargs("rx_period_ns=%f", rx_period)) rx_period = 1.9994;
    void'($urandom(seed));
    quad_id    = 2'($urandom % 4);
    core_rst_n = 0;
    rx_rst_n   = '0;
    for (int k = 0; k < 5; k++) begin
      rx_phase[k] = 0.0;
    end
    clocks_go = 1;
    $display("quad bench seed %0d ELASTIC_DEPTH %0d quad %0d", seed, ELASTIC_DEPTH, quad_id);
    for (int n = 0; n < bring_ups; n++) begin
      bring_up(n);
    end
    repeat (OVERFLOW_WINDOW + 2) @(posedge core_clk);
    $display("FIGURE rows_whole %0d", rows_whole);
    $display("FIGURE rows_lost %0d", rows_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #1;
    wait (clocks_go);
    #(5000.0 * (bring_ups + 1));
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
