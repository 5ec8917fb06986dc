// ============================================================================
// retry_store.sv   NB retry banks, pointers and replay reads
// ============================================================================

module retry_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // peer acknowledgment and replay start, cycle 3
  input  logic [7:0]   early_ack,
  input  logic         ack_valid,
  input  logic [7:0]   ack,
  input  logic         replay_request,
  input  logic         rollback,

  // new frames from the select stage
  input  logic         allocate,
  input  logic         write_valid,
  input  logic [255:0] write_frame,

  // replay frames to the select stage
  input  logic         replay_take,
  output logic         replay_valid,
  output logic         replay_first,
  output logic [255:0] replay_frame,

  output logic [7:0]   next_seq,
  output logic         replay_busy,
  output logic         replay_start,
  output logic         store_full,
  output logic         replay_begin,
  output logic         request_begin
);

  logic [7:0]   oldest;
  logic [7:0]   read_pointer;
  logic         data_valid;
  logic [1:0]   data_bank;
  logic         data_first;
  logic         first_pending;

  logic [7:0]   ack_distance;
  logic [7:0]   held_count;
  logic         ack_in_window;
  logic         oldest_moves;
  logic [7:0]   next_after;
  logic [1:0][1:0] early_in_window;
  logic [1:0][1:0] early_in_window_q;
  logic         oldest_moved;
  logic         next_moved;
  logic         request_in_window;
  logic         request;

  logic         start;
  logic [7:0]   start_point;
  logic         start_empty;
  logic         pending;
  logic         want_read;
  logic [7:0]   read_target;
  logic [1:0]   write_bank;
  logic         conflict;
  logic         issue;

  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [3:0][5:0]    bank_address;
  logic [3:0][255:0]  bank_data;

  // ------------------------------------------------------------------------
  // Acknowledgment window
  // ------------------------------------------------------------------------
  assign ack_distance  = ack - oldest;
  assign held_count    = next_seq - oldest;
  assign ack_in_window = ack_distance <= held_count;
  assign oldest_moves  = ack_valid & ack_in_window;

  // A retry request must start from an ack inside the window, and that check
  // does not fit in cycle 3 beside the bank read. The ack of the next frame
  // is therefore checked one cycle early against both values that oldest and
  // next can take, and cycle 3 only picks the flag that came true.
  assign next_after = next_seq + 8'd1;

  always_comb begin
    early_in_window[0][0] = 8'(early_ack - oldest) <= 8'(next_seq - oldest);
    early_in_window[0][1] = 8'(early_ack - oldest) <= 8'(next_after - oldest);
    early_in_window[1][0] = 8'(early_ack - ack) <= 8'(next_seq - ack);
    early_in_window[1][1] = 8'(early_ack - ack) <= 8'(next_after - ack);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      early_in_window_q <= '0;
      oldest_moved      <= 1'b0;
      next_moved        <= 1'b0;
    end else begin
      early_in_window_q <= early_in_window;
      oldest_moved      <= oldest_moves;
      next_moved        <= allocate;
    end
  end

  assign request_in_window = early_in_window_q[oldest_moved][next_moved];

  // ------------------------------------------------------------------------
  // Replay read choice
  // ------------------------------------------------------------------------
  // A request with its ack outside the window is a peer error and is ignored.
  assign request      = replay_request & request_in_window;
  assign start        = request | rollback;
  assign replay_start = start;
  assign start_point  = request ? ack : oldest;
  assign start_empty  = start_point == next_seq;

  assign pending     = read_pointer != next_seq;
  assign replay_busy = pending | data_valid;

  assign want_read   = start | (pending & (~data_valid | replay_take));
  assign read_target = start ? start_point : read_pointer;

  // write pipeline has priority over a replay read
  assign write_bank = write_frame[4:3];
  assign conflict   = write_valid & (write_bank == read_target[1:0]);
  assign issue      = want_read & ~conflict;

  assign replay_begin  = start & ~start_empty;
  assign request_begin = request & ~start_empty;

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]   = write_valid & (write_bank == 2'(b));
      bank_enable[b]  = bank_write[b] | (issue & (read_target[1:0] == 2'(b)));
      bank_address[b] = bank_write[b] ? write_frame[10:5] : read_target[7:2];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    kudu_sram_64x256 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_frame),
      .read_data  (bank_data[b])
    );
  end

  // banks hold their output while not enabled
  assign replay_valid = data_valid;
  assign replay_first = data_first;
  assign replay_frame = bank_data[data_bank];

  // ------------------------------------------------------------------------
  // Oldest and next
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      oldest   <= '0;
      next_seq <= '0;
    end else begin
      if (oldest_moves) begin
        oldest <= ack;
      end
      if (allocate) begin
        next_seq <= next_seq + 8'd1;
      end
    end
  end

  // conservative by one cycle after an ack
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      store_full <= 1'b0;
    end else if (allocate) begin
      store_full <= (next_seq + 8'd2) == oldest;
    end else begin
      store_full <= (next_seq + 8'd1) == oldest;
    end
  end

  // ------------------------------------------------------------------------
  // Replay pointer and read data
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer  <= '0;
      data_valid    <= 1'b0;
      data_bank     <= '0;
      data_first    <= 1'b0;
      first_pending <= 1'b0;
    end else if (start && start_empty) begin
      read_pointer  <= next_seq;
      data_valid    <= 1'b0;
      first_pending <= 1'b0;
    end else if (start && issue) begin
      read_pointer  <= start_point + 8'd1;
      data_valid    <= 1'b1;
      data_bank     <= start_point[1:0];
      data_first    <= 1'b1;
      first_pending <= 1'b0;
    end else if (start) begin
      read_pointer  <= start_point;
      data_valid    <= 1'b0;
      first_pending <= 1'b1;
    end else if (issue) begin
      read_pointer  <= read_pointer + 8'd1;
      data_valid    <= 1'b1;
      data_bank     <= read_pointer[1:0];
      data_first    <= first_pending;
      first_pending <= 1'b0;
    end else begin
      if (replay_take) begin
        data_valid <= 1'b0;
      end
      if (!replay_busy && allocate) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

endmodule
