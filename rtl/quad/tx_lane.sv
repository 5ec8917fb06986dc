// ============================================================================
// tx_lane.sv   transmit lane, scrambler and gearbox FIFO
// ============================================================================

module tx_lane
  import kudu_quad_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic [15:0] slice,
  input  logic        marker,
  input  logic [15:0] key,
  input  logic        write_low,
  input  logic        write_high,
  input  logic        write_allowed,
  output logic        full,
  output logic [5:0]  used_frames,
  output logic        tx_running,
  output logic        underflow,

  input  logic        tx_clk,
  input  logic        tx_reset_n,
  input  logic        transmitting,
  input  logic        read_word,
  output logic        empty,
  output logic        active,
  output logic [31:0] tx_data
);

  localparam int         DEPTH        = GEARBOX_DEPTH;
  localparam int         ADDRESS_BITS = $clog2(DEPTH);
  localparam logic [4:0] FIRST        = pointer_first(DEPTH);

  // crossing registers
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic       underflow_toggle;

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // synchronizers from the transmit side
  logic       underflow_core;
  logic [4:0] read_gray_core;

  // Status synchronizers are not reset by their own domain, so each side sees
  // the other side's true state in the first cycle after its own reset.
  kudu_sync u_tx_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (tx_reset_n),
    .q     (tx_running)
  );

  kudu_sync u_underflow_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (underflow_toggle),
    .q     (underflow_core)
  );

  for (genvar b = 0; b < 5; b++) begin : g_read_gray_sync
    kudu_sync u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (read_gray[b]),
      .q     (read_gray_core[b])
    );
  end

  logic lane_active;

  assign lane_active = core_rst_n & tx_running;

  // scrambler
  logic [15:0] scrambled;
  logic [15:0] low_half;

  always_ff @(posedge core_clk) begin
    if (marker) begin
      scrambled <= slice;
    end else begin
      scrambled <= slice ^ key;
    end
  end

  // gearbox
  logic low_held;

  always_ff @(posedge core_clk) begin
    if (write_low) begin
      low_half <= scrambled;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      low_held <= 1'b0;
    end else if (write_low) begin
      low_held <= 1'b1;
    end else if (write_high) begin
      low_held <= 1'b0;
    end
  end

  // FIFO write side
  logic [4:0]              write_pointer;
  logic [4:0]              full_pointer;
  logic [4:0]              full_gray;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_word;

  assign full       = read_gray_core == full_gray;
  assign write_word = lane_active & write_high & write_allowed;

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      write_pointer <= FIRST;
      write_gray    <= gray_of(FIRST);
      full_pointer  <= pointer_offset(DEPTH, DEPTH);
      full_gray     <= gray_of(pointer_offset(DEPTH, DEPTH));
      write_address <= '0;
    end else if (write_word) begin
      write_pointer <= pointer_next(write_pointer, DEPTH);
      write_gray    <= gray_of(pointer_next(write_pointer, DEPTH));
      full_pointer  <= pointer_next(full_pointer, DEPTH);
      full_gray     <= gray_of(pointer_next(full_pointer, DEPTH));
      if (write_address == ADDRESS_BITS'(DEPTH - 1)) begin
        write_address <= '0;
      end else begin
        write_address <= write_address + 1'b1;
      end
    end
  end

  // FIFO words
  logic [31:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word_q;

    kudu_clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (write_word && write_address == ADDRESS_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {scrambled, low_half};
    end

    assign storage[i] = word_q;
  end

  // frames held
  // Two frames per word, and one more for a low half that waits in the
  // gearbox for its high half.
  logic [4:0] read_binary;

  always_ff @(posedge core_clk) begin
    read_binary <= binary_of(read_gray_core);
  end

  always_ff @(posedge core_clk) begin
    if (!lane_active) begin
      used_frames <= 6'(2 * DEPTH);
    end else begin
      used_frames <= {pointer_distance(write_pointer, read_binary, DEPTH), low_held};
    end
  end

  // underflow events
  logic underflow_seen;

  always_ff @(posedge core_clk) begin
    underflow_seen <= underflow_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      underflow <= 1'b0;
    end else begin
      underflow <= lane_active & (underflow_seen ^ underflow_core);
    end
  end

  // ==========================================================================
  // Transmit clock domain
  // ==========================================================================

  // synchronizers from the core side
  logic       core_running;
  logic [4:0] write_gray_tx;
  logic       tx_active;

  kudu_sync u_core_running_sync (
    .clk   (tx_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  for (genvar b = 0; b < 5; b++) begin : g_write_gray_sync
    kudu_sync u_sync (
      .clk   (tx_clk),
      .rst_n (1'b1),
      .d     (write_gray[b]),
      .q     (write_gray_tx[b])
    );
  end

  assign tx_active = tx_reset_n & core_running;
  assign active    = tx_active;

  // FIFO read side
  logic [4:0]              read_pointer;
  logic [ADDRESS_BITS-1:0] read_address;

  assign empty = ~tx_active | (write_gray_tx == read_gray);

  always_ff @(posedge tx_clk) begin
    if (!tx_active) begin
      read_pointer <= FIRST;
      read_gray    <= gray_of(FIRST);
      read_address <= '0;
      tx_data      <= 32'd0;
    end else if (read_word) begin
      read_pointer <= pointer_next(read_pointer, DEPTH);
      read_gray    <= gray_of(pointer_next(read_pointer, DEPTH));
      if (read_address == ADDRESS_BITS'(DEPTH - 1)) begin
        read_address <= '0;
      end else begin
        read_address <= read_address + 1'b1;
      end
      tx_data <= storage[read_address];
    end else begin
      tx_data <= 32'd0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      underflow_toggle <= 1'b0;
    end else if (tx_active && transmitting && empty) begin
      underflow_toggle <= ~underflow_toggle;
    end
  end

endmodule
