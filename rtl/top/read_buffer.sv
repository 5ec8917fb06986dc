// ============================================================================
// read_buffer.sv   read return queue with SRAM overflow for one channel
// ============================================================================

module read_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // controller read return
  input  logic         rdata_valid,
  input  logic [63:0]  rdata_data,
  input  logic [4:0]   rdata_tag,
  input  logic         rdata_last,
  input  logic         rdata_uerr,

  // registered return, to the tracker
  output logic         return_valid,
  output logic [4:0]   return_tag,
  output logic         return_last,
  output logic         return_uerr,

  // link state
  input  logic         replay_active,
  input  logic         store_full,
  input  logic         link_up,

  // head frame of the queue
  output logic [191:0] window_data,
  output logic         window_valid,
  input  logic         window_pop,

  output logic         read_hold
);

  // The queue holds three frame slots of three beats. An eight-beat read
  // fills slots as beats 0-2, 3-5 and 6-7, so a frame never straddles two
  // slots and the head frame is read without rotation.
  localparam int SLOTS      = 3;
  localparam int READ_BEATS = 8;

  function automatic logic [1:0] slot_position(input logic [2:0] index);
    case (index)
      3'd1, 3'd4, 3'd7: slot_position = 2'd1;
      3'd2, 3'd5:       slot_position = 2'd2;
      default:          slot_position = 2'd0;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------
  logic [63:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= rdata_data;
    return_tag  <= rdata_tag;
    return_last <= rdata_last;
    return_uerr <= rdata_uerr;
  end

  // ------------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------------
  logic replay_seen;
  logic store_full_seen;
  logic link_up_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seen     <= 1'b0;
      store_full_seen <= 1'b0;
      link_up_seen    <= 1'b0;
    end else begin
      replay_seen     <= replay_active;
      store_full_seen <= store_full;
      link_up_seen    <= link_up;
    end
  end

  // ------------------------------------------------------------------------
  // Route decision
  // ------------------------------------------------------------------------
  // held counts beats written to the SRAM and not yet back in the queue,
  // reads in flight included. While it is not zero every return goes to the
  // SRAM behind them, which keeps the channel in issue order.
  logic [8:0] held;
  logic [8:0] unread;
  logic [1:0] reserved;
  logic [2:0] schedule_index;
  logic       divert;
  logic       to_sram;
  logic       to_queue;
  logic       sram_read;
  logic       queue_room;
  logic       schedule;

  // A beat that opens a frame needs a free slot; the others join theirs.
  assign queue_room = (slot_position(schedule_index) != 2'd0) | (reserved != 2'(SLOTS));
  assign divert     = replay_seen | store_full_seen | !link_up_seen | read_hold | !queue_room;
  assign to_sram    = return_valid & divert;
  assign to_queue   = return_valid & !divert;

  // writes take the single port first, reads drain the SRAM in the gaps
  assign sram_read = (unread != 9'd0) & !to_sram & queue_room;
  assign schedule  = to_queue | sram_read;

  // ------------------------------------------------------------------------
  // SRAM
  // ------------------------------------------------------------------------
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic [7:0]  sram_write_pointer;
  logic [7:0]  sram_read_pointer;
  logic [63:0] stage_data;
  logic        stage_to_queue;
  logic        sram_read_issued;
  logic        sram_read_data;

  always_ff @(posedge clk) begin
    stage_data <= return_data;
  end

  // SRAM pins driven from flops only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce            <= 1'b0;
      sram_we            <= 1'b0;
      sram_addr          <= '0;
      sram_write_pointer <= '0;
      sram_read_pointer  <= '0;
      stage_to_queue     <= 1'b0;
      sram_read_issued   <= 1'b0;
      sram_read_data     <= 1'b0;
    end else begin
      sram_ce            <= to_sram | sram_read;
      sram_we            <= to_sram;
      sram_addr          <= to_sram ? sram_write_pointer : sram_read_pointer;
      sram_write_pointer <= sram_write_pointer + {7'd0, to_sram};
      sram_read_pointer  <= sram_read_pointer + {7'd0, sram_read};
      stage_to_queue     <= to_queue;
      sram_read_issued   <= sram_read;
      sram_read_data     <= sram_read_issued;
    end
  end

  kudu_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (stage_data),
    .rdata (sram_rdata)
  );

  // ------------------------------------------------------------------------
  // Bypass queue
  // ------------------------------------------------------------------------
  logic [63:0] queue_entry [SLOTS][3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  enter_index;
  logic [1:0]  enter_position;
  logic        queue_write;
  logic        slot_close;
  logic [63:0] queue_word;
  logic [SLOTS-1:0] slot_full;

  // the two sources never land in the same cycle
  assign queue_write    = stage_to_queue | sram_read_data;
  assign queue_word     = sram_read_data ? sram_rdata : stage_data;
  assign enter_position = slot_position(enter_index);
  assign slot_close     = queue_write & ((enter_position == 2'd2) | (enter_index == 3'(READ_BEATS - 1)));

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < 3; k++) begin : g_beat
      logic        entry_clk;
      logic [63:0] beat;

      kudu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_write & (write_slot == 2'(s)) & (enter_position == 2'(k))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        beat <= queue_word;
      end

      assign queue_entry[s][k] = beat;
    end
  end

  assign window_data  = {queue_entry[read_slot][2], queue_entry[read_slot][1], queue_entry[read_slot][0]};
  assign window_valid = slot_full[read_slot];

  // ------------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------------
  logic [8:0] held_next;

  assign held_next = held + {8'd0, to_sram} - {8'd0, sram_read_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot     <= '0;
      read_slot      <= '0;
      enter_index    <= '0;
      schedule_index <= '0;
      slot_full      <= '0;
      reserved       <= '0;
      held           <= '0;
      unread         <= '0;
      read_hold      <= 1'b0;
    end else begin
      if (queue_write) begin
        enter_index <= enter_index + 3'd1;
      end
      if (slot_close) begin
        write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (window_pop) begin
        read_slot <= (read_slot == 2'(SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_close & (write_slot == 2'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (window_pop & (read_slot == 2'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (schedule) begin
        schedule_index <= schedule_index + 3'd1;
      end
      reserved  <= reserved + {1'b0, schedule & (slot_position(schedule_index) == 2'd0)} - {1'b0, window_pop};
      held      <= held_next;
      unread    <= unread + {8'd0, to_sram} - {8'd0, sram_read};
      read_hold <= held_next != 9'd0;
    end
  end

endmodule
