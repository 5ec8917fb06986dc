// ============================================================================
// rx_lane.sv   receive lane, block lock and elastic buffer
// ============================================================================

module rx_lane
  import kudu_quad_pkg::*;
#(
  parameter int         ELASTIC_DEPTH = 10,
  parameter logic [1:0] LANE          = 2'd0,
  parameter logic       SPARE         = 1'b0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic [1:0]  quad_id,

  input  logic        gathered,
  input  logic        deskew_hold,
  input  logic        release_row,
  input  logic        marker_row,
  input  logic        rows_started,
  input  logic        lane_disable,
  input  logic [15:0] key,
  input  logic        relock_request,

  output logic [15:0] head_slice,
  output logic        head_marker,
  output logic        member,
  output logic        gave_up,
  output logic        marker_held,
  output logic        ready,
  output logic        marker,
  output logic        failed,
  output logic        locked,
  output logic        in_reset,
  output logic        marker_failed,
  output logic        stall_failed,
  output logic        marker_error,
  output logic        lock_loss,
  output logic        overflow
);

  localparam int         ADDRESS_BITS = $clog2(ELASTIC_DEPTH);
  localparam int         READY_WORDS  = (READY_LEVEL + 1) / 2;
  localparam logic [4:0] FIRST        = pointer_first(ELASTIC_DEPTH);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCK    = 2'd2;
  localparam logic [1:0] SKIP    = 2'd3;

  // crossing registers
  logic [READY_WORDS-1:0][4:0] read_gray;
  logic [4:0]                  write_gray;

  // ==========================================================================
  // Receive clock domain
  // ==========================================================================

  // reset and core status
  logic rx_reset_n;
  logic core_running;
  logic rx_active;

  kudu_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_reset_n)
  );

  // Status synchronizers are not reset by their own domain, so each side sees
  // the other side's true state in the first cycle after its own reset.
  kudu_sync u_core_running_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign rx_active = rx_reset_n & core_running;

  // input register and window
  logic [31:0] word_new;
  logic [31:0] word_mid;
  logic [31:0] word_old;
  logic [63:0] window_new;
  logic [63:0] window_old;
  logic [31:0] hit;
  logic [31:0] hit_q;
  logic [31:0] idle_hit;
  logic [31:0] idle_hit_q;

  always_ff @(posedge rx_clk) begin
    word_new <= rx_data;
    word_mid <= word_new;
    word_old <= word_mid;
    hit_q      <= hit;
    idle_hit_q <= idle_hit;
  end

  assign window_new = {word_new, word_mid};
  assign window_old = {word_mid, word_old};

  // marker hunt at all 32 offsets
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      hit[s] = marker_match(window_new[s + 6 +: 10], window_new[s +: 5], window_new[s + 16 +: 16], SPARE, quad_id, LANE);
    end
  end

  // idle spare marker
  // Only the spare can match with carry 0, and then the zero slice after the
  // marker is checked too, so this match is never taken from the keystream.
  assign idle_hit = hit & ~window_new[35:4];

  logic        idle_found;
  logic        hunt_idle;
  logic [31:0] candidates;

  assign idle_found = SPARE && |idle_hit_q;
  assign candidates = idle_found ? idle_hit_q : hit_q;

  logic [4:0] first_hit;

  always_comb begin
    first_hit = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (candidates[s]) begin
        first_hit = 5'(s);
      end
    end
  end

  // relock request from the core side
  logic relock_rx;
  logic relock_seen;
  logic relock;

  always_ff @(posedge rx_clk) begin
    relock_seen <= relock_rx;
  end

  // The core side clears its toggle in its own reset, one cycle after this
  // side sees the core go down, so edges are taken only while the core runs.
  assign relock = (relock_seen ^ relock_rx) & core_running;

  // block lock
  // The offset is taken from the first hit in time and confirmed at the same
  // offset 512 words later. Constant traffic repeats every alignment
  // interval, so a marker-like pattern in it passes that test. When the core
  // side finds the lane out of step with the others of its quad, it asks for
  // a relock. The aligner then lets the interval run up to the word it was
  // locked on and takes the next hit after it, so that it steps through the
  // candidates in order and reaches the true marker.
  logic [1:0] align_state;
  logic [4:0] hunt_offset;
  logic [4:0] lock_offset;
  logic [8:0] word_count;
  logic       marker_missed;
  logic       lock_held;
  logic       aligned;

  // After a lock loss the lane keeps writing at the old offset while it hunts,
  // so the core side sees marker errors rather than a silent lane.
  // A core reset leaves the lock alone, because a hunt in mid-stream can
  // take a marker-like pattern of constant traffic. The host may restart its
  // lanes in a new word phase instead, so after one missed marker the next
  // match at the locked offset moves the check to that word.
  //
  // An idle spare sends the bare keystream in every interval, with or
  // without traffic, so a hunt after its receive reset in running traffic
  // often meets a false candidate with carry 1 first. While such a candidate
  // is confirmed, an idle marker anywhere in the window replaces it and the
  // confirmation starts again there.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      align_state   <= HUNT;
      hunt_offset   <= 5'd0;
      hunt_idle     <= 1'b0;
      lock_offset   <= 5'd0;
      word_count    <= 9'd0;
      marker_missed <= 1'b0;
      lock_held     <= 1'b0;
      aligned       <= 1'b0;
    end else if (relock && align_state == LOCK) begin
      align_state <= SKIP;
      lock_held   <= 1'b0;
      word_count  <= word_count + 9'd1;
    end else begin
      word_count <= word_count + 9'd1;
      case (align_state)
        HUNT: begin
          if (|hit_q) begin
            align_state <= CONFIRM;
            hunt_offset <= first_hit;
            hunt_idle   <= idle_found;
            word_count  <= 9'd1;
          end
        end
        SKIP: begin
          if (word_count == 9'd0) begin
            align_state <= HUNT;
          end
        end
        CONFIRM: begin
          if (idle_found && !hunt_idle) begin
            hunt_offset <= first_hit;
            hunt_idle   <= 1'b1;
            word_count  <= 9'd1;
          end else if (word_count == 9'd0) begin
            if (hit_q[hunt_offset]) begin
              align_state   <= LOCK;
              lock_offset   <= hunt_offset;
              marker_missed <= 1'b0;
              lock_held     <= 1'b1;
              aligned       <= 1'b1;
            end else begin
              align_state <= HUNT;
            end
          end
        end
        default: begin
          if (word_count == 9'd0) begin
            if (hit_q[lock_offset]) begin
              marker_missed <= 1'b0;
            end else if (marker_missed) begin
              align_state <= HUNT;
              lock_held   <= 1'b0;
            end else begin
              marker_missed <= 1'b1;
            end
          end else if (marker_missed && hit_q[lock_offset]) begin
            marker_missed <= 1'b0;
            word_count    <= 9'd1;
          end
        end
      endcase
    end
  end

  // aligned word select
  // While a new offset is confirmed the words are already taken at it, and
  // the marker that confirms it is the first word written after a reset.
  logic [4:0]  select_offset;
  logic        confirmed;
  logic [31:0] aligned_word;
  logic        aligned_marker;

  assign select_offset  = align_state == CONFIRM ? hunt_offset : lock_offset;
  assign confirmed      = align_state == CONFIRM && word_count == 9'd0 && hit_q[hunt_offset];
  assign aligned_word   = window_old[{1'b0, select_offset} +: 32];
  assign aligned_marker = hit_q[select_offset];

  // elastic buffer write side
  // The writer does not wait for the read pointer to come back. A word is
  // lost only when the words truly held exceed the depth, so the depth
  // covers no read pointer latency. Writes stop only one step short of a
  // full lap of the pointers, which keeps both pointers meaningful. Each
  // word keeps the lap of its pointer (bit 4, the half of the pointer
  // range), so the reader can tell its own word from one a lap later.
  logic [4:0]              lap_pointer;
  logic [4:0]              lap_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [4:0]              read_gray_rx;
  logic                    lapped;
  logic                    write_word;

  assign lapped     = read_gray_rx == lap_gray;
  assign write_word = rx_active & (aligned | confirmed) & ~lapped;

  always_ff @(posedge rx_clk) begin
    if (!rx_active) begin
      write_gray    <= gray_of(FIRST);
      lap_pointer   <= pointer_offset(1, ELASTIC_DEPTH);
      lap_gray      <= gray_of(pointer_offset(1, ELASTIC_DEPTH));
      write_address <= '0;
    end else if (write_word) begin
      write_gray    <= lap_gray;
      lap_pointer   <= pointer_next(lap_pointer, ELASTIC_DEPTH);
      lap_gray      <= gray_of(pointer_next(lap_pointer, ELASTIC_DEPTH));
      if (write_address == ADDRESS_BITS'(ELASTIC_DEPTH - 1)) begin
        write_address <= '0;
      end else begin
        write_address <= write_address + 1'b1;
      end
    end
  end

  // elastic buffer words
  logic [32:0] storage [ELASTIC_DEPTH];
  logic        storage_lap [ELASTIC_DEPTH];

  for (genvar i = 0; i < ELASTIC_DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [33:0] word_q;

    kudu_clock_gate u_word_gate (
      .clk         (rx_clk),
      .enable      (write_word && write_address == ADDRESS_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {write_gray[4], aligned_marker, aligned_word};
    end

    assign storage[i]     = word_q[32:0];
    assign storage_lap[i] = word_q[33];
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // synchronizers from the receive side
  logic       rx_running;
  logic       aligned_core;
  logic       locked_core;
  logic [4:0] write_gray_core;

  kudu_sync u_rx_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rx_reset_n),
    .q     (rx_running)
  );

  kudu_sync u_aligned_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (aligned),
    .q     (aligned_core)
  );

  kudu_sync u_locked_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (lock_held),
    .q     (locked_core)
  );

  for (genvar b = 0; b < 5; b++) begin : g_write_gray_sync
    kudu_sync u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  logic lane_active;

  assign lane_active = core_rst_n & rx_running;

  // read pointers
  // read_gray[j] holds the Gray code of the head pointer plus j, so the words
  // held are found by comparing the synchronized write code directly. Ready
  // needs READY_WORDS words, which with a half taken is READY_LEVEL slices.
  logic [4:0]              read_pointer;
  logic [4:0]              read_ahead;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_half;
  logic [READY_WORDS:1]    words_held;

  assign words_held[1] = write_gray_core != read_gray[0];

  for (genvar j = 2; j <= READY_WORDS; j++) begin : g_words_held
    assign words_held[j] = words_held[j-1] & (write_gray_core != read_gray[j-1]);
  end

  // head of the buffer
  logic [32:0] head_word;
  logic [15:0] head_raw;
  logic        head_is_marker;

  assign head_word      = storage[read_address];
  assign head_raw       = read_half ? head_word[31:16] : head_word[15:0];
  assign head_is_marker = head_word[32] & ~read_half & words_held[1];
  assign head_slice     = marker_row ? head_raw : head_raw ^ key;

  // fill seen by the core side
  // The synchronized write pointer runs up to 2 cycles behind the words
  // written, and write_binary adds one more.
  logic [4:0] write_binary;
  logic [4:0] fill_words;
  logic       crowded;

  always_ff @(posedge core_clk) begin
    write_binary <= binary_of(write_gray_core);
  end

  assign fill_words = pointer_distance(write_binary, read_pointer, ELASTIC_DEPTH);
  assign crowded    = fill_words > 5'(ELASTIC_DEPTH - HOLD_MARGIN);

  // discard, hold and release
  // A held marker is offered to the top only while the fill leaves room for
  // the words that arrive before a release could take it. A crowded lane
  // withdraws the offer, but keeps the marker for WITHDRAW_CYCLES, because a
  // release decided on its last offer reaches the lane that much later. It
  // then gives the marker up. A marker that reaches the head while the lane
  // is crowded is never offered and is dropped at once.
  localparam logic [1:0] WITHDRAW_CYCLES = 2'd3;

  logic       hunting;
  logic       running;
  logic       offered;
  logic       give_up;
  logic [1:0] withdraw_count;
  logic       discard_word;
  logic       take_half;
  logic       advance;

  assign member       = gathered & ~lane_disable;
  assign head_marker  = head_is_marker & member;
  assign hunting      = member & deskew_hold;
  assign running      = member & ~deskew_hold;
  assign offered      = head_marker & ~crowded;
  assign give_up      = crowded & (~marker_held | (withdraw_count == WITHDRAW_CYCLES));
  assign discard_word = words_held[1] & (~member | (hunting & (read_half | ~head_word[32] | give_up)));
  assign take_half    = running & release_row & words_held[1];
  assign gave_up      = hunting & marker_held & (discard_word | ~head_is_marker);
  assign advance      = discard_word | (take_half & read_half);

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      for (int j = 0; j < READY_WORDS; j++) begin
        read_gray[j] <= gray_of(pointer_offset(j, ELASTIC_DEPTH));
      end
      read_pointer <= FIRST;
      read_ahead   <= pointer_offset(READY_WORDS, ELASTIC_DEPTH);
      read_address <= '0;
      read_half    <= 1'b0;
    end else begin
      if (advance) begin
        for (int j = 0; j < READY_WORDS - 1; j++) begin
          read_gray[j] <= read_gray[j+1];
        end
        read_gray[READY_WORDS-1] <= gray_of(read_ahead);
        read_pointer <= pointer_next(read_pointer, ELASTIC_DEPTH);
        read_ahead   <= pointer_next(read_ahead, ELASTIC_DEPTH);
        if (read_address == ADDRESS_BITS'(ELASTIC_DEPTH - 1)) begin
          read_address <= '0;
        end else begin
          read_address <= read_address + 1'b1;
        end
      end
      if (advance) begin
        read_half <= 1'b0;
      end else if (take_half) begin
        read_half <= 1'b1;
      end
    end
  end

  // read pointer to the receive side
  for (genvar b = 0; b < 5; b++) begin : g_read_gray_sync
    kudu_sync u_sync (
      .clk   (rx_clk),
      .rst_n (1'b1),
      .d     (read_gray[0][b]),
      .q     (read_gray_rx[b])
    );
  end

  // withdrawn marker
  always_ff @(posedge core_clk) begin
    if (!lane_active || !hunting || !head_is_marker || !crowded) begin
      withdraw_count <= 2'd0;
    end else if (withdraw_count != WITHDRAW_CYCLES) begin
      withdraw_count <= withdraw_count + 2'd1;
    end
  end

  // overwrite check while rows run
  // A slot that holds the other lap was overwritten before it was read. The
  // write side changes the slot at any time, so the head of the last cycle
  // is sampled once more, through a synchronizer, one edge after its take.
  // A change that could have reached the taken word is then always seen,
  // and one in the cycle after the take counts as well.
  logic [ADDRESS_BITS-1:0] check_address;
  logic                    check_lap;
  logic                    check_enable;
  logic                    lap_wrong;
  logic                    lost;
  logic                    overrun;

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      check_address <= '0;
      check_lap     <= 1'b0;
      check_enable  <= 1'b0;
    end else begin
      check_address <= read_address;
      check_lap     <= read_pointer[4];
      check_enable  <= running & words_held[1];
    end
  end

  assign lap_wrong = check_enable & (storage_lap[check_address] != check_lap);

  kudu_sync u_lap_sync (
    .clk   (core_clk),
    .rst_n (lane_active),
    .d     (lap_wrong),
    .q     (lost)
  );

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      overrun <= 1'b0;
    end else begin
      overrun <= lost;
    end
  end

  // loss of a held marker
  // During the hold the head only leaves a marker when the lane gives it up.
  // A marker that reaches the head of a crowded lane (while a backlog from a
  // stall of the rows is drained) was never held, and counts as no give-up,
  // because the relock would take it for a lane out of step.
  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      marker_held <= 1'b0;
    end else begin
      marker_held <= hunting & head_is_marker & ~discard_word;
    end
  end

  // relock request to the receive side
  logic relock_toggle;

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      relock_toggle <= 1'b0;
    end else if (relock_request) begin
      relock_toggle <= ~relock_toggle;
    end
  end

  kudu_sync u_relock_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (relock_toggle),
    .q     (relock_rx)
  );

  // marker check at the alignment row
  logic marker_check;
  logic marker_bad;
  logic marker_missed_core;

  assign marker_check = running & release_row & marker_row;
  assign marker_bad   = marker_check & ~head_is_marker;

  // write pointer stall
  logic [4:0] write_gray_seen;
  logic [5:0] stall_count;
  logic       write_moved;
  logic       starving;

  assign write_moved = write_gray_core != write_gray_seen;
  assign starving    = member & aligned_core & ~words_held[READY_WORDS] & ~write_moved;

  always_ff @(posedge core_clk) begin
    write_gray_seen <= write_gray_core;
  end

  // relock asked by the core side, until the aligner locks again
  logic locked_seen;
  logic relock_pending;
  logic locked_back;

  assign locked_back = locked_core & ~locked_seen;

  always_ff @(posedge core_clk) begin
    locked_seen <= locked_core;
  end

  always_ff @(posedge core_clk) begin
    if (!lane_active || locked_back) begin
      relock_pending <= 1'b0;
    end else if (relock_request) begin
      relock_pending <= 1'b1;
    end
  end

  // lane health
  // A lock lost to two missed markers (not to a relock) is the marker rule
  // seen by the aligner, and sticks like it, so that a lane that keeps
  // locking on a false pattern does not rejoin the gather again and again.
  // A lane out of the gather is exempt. After a receive reset in running
  // traffic it can lock on the keystream of idle frames, and losing that
  // lock later is no fault of the lane.
  always_ff @(posedge core_clk) begin
    if (!lane_active || lane_disable) begin
      marker_missed_core <= 1'b0;
      marker_failed      <= 1'b0;
      stall_count        <= 6'd0;
      stall_failed       <= 1'b0;
    end else begin
      if (marker_check) begin
        marker_missed_core <= marker_bad;
      end
      if (marker_bad && marker_missed_core) begin
        marker_failed <= 1'b1;
      end
      if (member && rows_started && locked_seen && !locked_core && !relock_pending) begin
        marker_failed <= 1'b1;
      end
      if (!starving) begin
        stall_count <= 6'd0;
      end else if (stall_count == 6'(STALL_LIMIT - 1)) begin
        stall_failed <= 1'b1;
      end else begin
        stall_count <= stall_count + 6'd1;
      end
    end
  end

  // status and events
  // Once rows run, a lane whose aligner is not locked counts as failed. A
  // deskew hunt only ends when every gathered lane shows its marker, so a
  // lane without markers would hold every hunt up, and no row would ever
  // check it. After a receive reset or a relock the lane rejoins the gather,
  // and the top starts a new hunt, once it has locked.

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready        <= 1'b0;
      marker       <= 1'b0;
      failed       <= 1'b0;
      locked       <= 1'b0;
      in_reset     <= 1'b0;
      marker_error <= 1'b0;
      lock_loss    <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      ready        <= lane_active & words_held[READY_WORDS];
      marker       <= lane_active & offered;
      failed       <= lane_disable | ~rx_running | marker_failed | stall_failed | (rows_started & ~locked_core);
      locked       <= lane_active & locked_core;
      in_reset     <= ~rx_running;
      marker_error <= lane_active & marker_bad;
      lock_loss    <= lane_active & locked_seen & ~locked_core;
      overflow     <= lane_active & lost & ~overrun;
    end
  end

endmodule
