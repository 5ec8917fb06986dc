// ============================================================================
// sb_decode.sv   southbound commands and write data to the controllers
// ============================================================================

module sb_decode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,

  // accepted southbound frames
  input  logic             sb_pl_valid,
  input  logic [2:0]       sb_pl_type,
  input  logic [201:0]     sb_pl_payload,

  // read issue
  input  logic [1:0]       read_hold,
  input  logic [1:0]       tracker_full,
  output logic [1:0]       tracker_alloc,
  output logic [1:0][4:0]  tracker_entry,
  output logic [1:0][5:0]  tracker_host_tag,

  // credits
  input  logic [1:0]       read_credit_return,
  output logic [47:0]      credit_count,

  // controller command channels
  output logic [1:0]       mc_cmd_valid,
  input  logic [1:0]       mc_cmd_ready,
  output logic [1:0]       mc_cmd_write,
  output logic [1:0][33:0] mc_cmd_addr,
  output logic [1:0][4:0]  mc_cmd_tag,

  // controller write data channels
  output logic [1:0]       mc_wdata_valid,
  input  logic [1:0]       mc_wdata_ready,
  output logic [1:0][63:0] mc_wdata_data,
  output logic [1:0]       mc_wdata_last,

  // host protocol errors
  output logic             evt_cmd_overflow,
  output logic             evt_wdata_overflow
);

  localparam int CMD_DEPTH   = 12;
  localparam int WDATA_BEATS = 32;
  localparam int WDATA_ROWS  = 8;

  // reserved payload bits, zero by the frame format
  logic unused_payload;

  assign unused_payload = ^sb_pl_payload[201:196];

  // ------------------------------------------------------------------------
  // Frame fields
  // ------------------------------------------------------------------------
  logic             is_command;
  logic             is_wdata;
  logic [2:0]       command_valid;
  logic [2:0]       command_channel;
  logic [2:0][40:0] command_word;
  logic [1:0]       wdata_number;
  logic             wdata_channel;
  logic             wdata_last;
  logic [2:0][64:0] beat_word;

  // sb_pl_* leave a register in the link, so they are decoded directly
  assign is_command = sb_pl_valid & (sb_pl_type == kudu_pkg::TYPE_COMMAND);
  assign is_wdata   = sb_pl_valid & (sb_pl_type == kudu_pkg::TYPE_WDATA);

  // command word {write, host tag, address}
  for (genvar c = 0; c < 3; c++) begin : g_command_field
    assign command_valid[c]   = is_command & sb_pl_payload[64*c];
    assign command_channel[c] = sb_pl_payload[64*c+1];
    assign command_word[c]    = {sb_pl_payload[64*c+2], sb_pl_payload[64*c+3 +: 6], sb_pl_payload[64*c+10 +: 34]};
  end

  assign wdata_number  = sb_pl_payload[193:192];
  assign wdata_channel = sb_pl_payload[194];
  assign wdata_last    = sb_pl_payload[195];

  // beat word {last, data}, last on the final beat of the frame only
  for (genvar j = 0; j < 3; j++) begin : g_beat_field
    assign beat_word[j] = {wdata_last & (wdata_number == 2'(j + 1)), sb_pl_payload[64*j +: 64]};
  end

  // ------------------------------------------------------------------------
  // Write data bank inputs
  // ------------------------------------------------------------------------
  // Shared by both channels, because a write data frame serves one channel.
  logic [1:0][1:0] write_bank;
  logic [1:0]      rotation;
  logic [64:0]     bank_word [4];

  assign rotation = write_bank[wdata_channel];

  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    logic [1:0] slot;

    assign slot         = 2'(b) - rotation;
    assign bank_word[b] = (slot == 2'd2) ? beat_word[2] : ((slot == 2'd1) ? beat_word[1] : beat_word[0]);
  end

  // ------------------------------------------------------------------------
  // Link restart
  // ------------------------------------------------------------------------
  logic clear_seen;
  logic restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b1;
    end else begin
      clear_seen <= clear;
    end
  end

  assign restart = clear_seen & ~clear;

  // ------------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------------
  logic [1:0] command_overflow;
  logic [1:0] wdata_overflow;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel

    // ----------------------------------------------------------------------
    // Command buffer
    // ----------------------------------------------------------------------
    // The tail is one-hot and the free space is kept as three registered
    // flags, so a command reaches its entry through a short path from the
    // link's payload register.
    logic [40:0]          command_entry [CMD_DEPTH];
    logic [CMD_DEPTH-1:0] tail_select;
    logic [CMD_DEPTH-1:0] tail_next_one;
    logic [CMD_DEPTH-1:0] tail_next_two;
    logic [CMD_DEPTH-1:0] tail_next_three;
    logic [3:0]           command_count;
    logic [2:0]           command_room;
    logic [2:0]           command_hit;
    logic [2:0]           command_keep;
    logic [CMD_DEPTH-1:0] command_target [3];
    logic [1:0]           command_accepted;

    assign command_hit[0] = command_valid[0] & (command_channel[0] == 1'(ch));
    assign command_hit[1] = command_valid[1] & (command_channel[1] == 1'(ch));
    assign command_hit[2] = command_valid[2] & (command_channel[2] == 1'(ch));

    assign tail_next_one   = {tail_select[CMD_DEPTH-2:0], tail_select[CMD_DEPTH-1]};
    assign tail_next_two   = {tail_select[CMD_DEPTH-3:0], tail_select[CMD_DEPTH-1:CMD_DEPTH-2]};
    assign tail_next_three = {tail_select[CMD_DEPTH-4:0], tail_select[CMD_DEPTH-1:CMD_DEPTH-3]};

    // command_room[k] = at least k+1 entries free; the excess is dropped and flagged
    assign command_keep[0] = command_hit[0] & command_room[0];
    assign command_keep[1] = command_hit[1] & (command_hit[0] ? command_room[1] : command_room[0]);
    assign command_keep[2] = command_hit[2] & ((command_hit[0] & command_hit[1]) ? command_room[2] : ((command_hit[0] | command_hit[1]) ? command_room[1] : command_room[0]));

    assign command_target[0] = tail_select;
    assign command_target[1] = command_hit[0] ? tail_next_one : tail_select;
    assign command_target[2] = (command_hit[0] & command_hit[1]) ? tail_next_two : ((command_hit[0] | command_hit[1]) ? tail_next_one : tail_select);

    assign command_accepted     = {1'b0, command_keep[0]} + {1'b0, command_keep[1]} + {1'b0, command_keep[2]};
    assign command_overflow[ch] = |(command_hit & ~command_keep);

    for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_command_entry
      logic [2:0]  select;
      logic [40:0] word;
      logic        entry_clk;
      logic [40:0] stored;

      assign select[0] = command_keep[0] & command_target[0][i];
      assign select[1] = command_keep[1] & command_target[1][i];
      assign select[2] = command_keep[2] & command_target[2][i];

      assign word = ({41{select[0]}} & command_word[0])
                  | ({41{select[1]}} & command_word[1])
                  | ({41{select[2]}} & command_word[2]);

      kudu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (|select),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= word;
      end

      assign command_entry[i] = stored;
    end

    // ----------------------------------------------------------------------
    // Command issue
    // ----------------------------------------------------------------------
    logic [CMD_DEPTH-1:0] head_select;
    logic [40:0]          head_command;
    logic                 head_write;
    logic                 command_push;
    logic                 cmd_out_valid;
    logic [39:0]          cmd_out;
    logic                 cmd_out_open;
    logic                 cmd_skid_valid;
    logic [39:0]          cmd_skid;
    logic [39:0]          issue_command;
    logic [4:0]           read_entry;
    logic                 filling;

    // one-hot head, AND-OR read
    always_comb begin
      head_command = '0;
      for (int i = 0; i < CMD_DEPTH; i++) begin
        head_command = head_command | ({41{head_select[i]}} & command_entry[i]);
      end
    end

    assign head_write = head_command[40];

    // A read waits while its read buffer holds beats or the tracker is full,
    // and a write while zero beats of the old link are still owed. The push
    // looks only at the skid register, never at mc_cmd_ready.
    assign command_push = !cmd_skid_valid & (command_count != 4'd0) & (head_write ? !filling : !(read_hold[ch] | tracker_full[ch]));

    // {write, address, controller tag}; a read's controller tag is its tracker entry
    assign issue_command = {head_write, head_command[33:0], head_write ? 5'd0 : read_entry};

    // Next fill and room flags for every number of accepted commands, with
    // and without a push, so that the late accept only selects.
    logic [3:0] fill_option [4][2];
    logic [2:0] room_option [4][2];

    for (genvar a = 0; a < 4; a++) begin : g_command_option
      for (genvar p = 0; p < 2; p++) begin : g_push
        assign fill_option[a][p] = command_count + 4'(a) - 4'(p);
        assign room_option[a][p] = {fill_option[a][p] <= 4'(CMD_DEPTH - 3), fill_option[a][p] <= 4'(CMD_DEPTH - 2), fill_option[a][p] <= 4'(CMD_DEPTH - 1)};
      end
    end

    // a cleared link drops the commands not yet pushed
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        head_select   <= CMD_DEPTH'(1);
        tail_select   <= CMD_DEPTH'(1);
        command_count <= '0;
        command_room  <= 3'b111;
      end else begin
        if (command_push) begin
          head_select <= {head_select[CMD_DEPTH-2:0], head_select[CMD_DEPTH-1]};
        end
        command_count <= fill_option[command_accepted][command_push];
        command_room  <= room_option[command_accepted][command_push];
        case (command_accepted)
          2'd1:    tail_select <= tail_next_one;
          2'd2:    tail_select <= tail_next_two;
          2'd3:    tail_select <= tail_next_three;
          default: tail_select <= tail_select;
        endcase
      end
    end

    // controller tags run on across a restart, behind the old reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_entry <= '0;
      end else begin
        read_entry <= read_entry + {4'd0, command_push & !head_write};
      end
    end

    // allocation reaches the tracker one cycle later, before any return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tracker_alloc[ch] <= 1'b0;
      end else begin
        tracker_alloc[ch] <= command_push & !head_write;
      end
    end

    always_ff @(posedge clk) begin
      tracker_entry[ch]    <= read_entry;
      tracker_host_tag[ch] <= head_command[39:34];
    end

    // ----------------------------------------------------------------------
    // Command port register and skid register
    // ----------------------------------------------------------------------
    // mc_cmd_ready reaches only the two valid flops and the port register's
    // data select, never a clock gate, because the gate's clock arrives ahead
    // of the register clock that the port budget counts from. A command
    // pushed while the port holds a refused one waits in the skid register,
    // and the push stops until it has moved on.
    logic cmd_out_clk;
    logic cmd_skid_clk;

    assign cmd_out_open = !cmd_out_valid | mc_cmd_ready[ch];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_out_valid  <= 1'b0;
        cmd_skid_valid <= 1'b0;
      end else begin
        if (cmd_out_open) begin
          cmd_out_valid <= cmd_skid_valid | command_push;
        end
        cmd_skid_valid <= (cmd_skid_valid | command_push) & !cmd_out_open;
      end
    end

    kudu_clock_gate u_cmd_skid_gate (
      .clk         (clk),
      .enable      (command_push),
      .test_enable (test_enable),
      .gated_clk   (cmd_skid_clk)
    );

    always_ff @(posedge cmd_skid_clk) begin
      cmd_skid <= issue_command;
    end

    // the fields change only with a new command
    kudu_clock_gate u_cmd_out_gate (
      .clk         (clk),
      .enable      (cmd_skid_valid | command_push | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (cmd_out_clk)
    );

    always_ff @(posedge cmd_out_clk) begin
      if (!rst_n) begin
        cmd_out <= '0;
      end else if (cmd_out_open) begin
        cmd_out <= cmd_skid_valid ? cmd_skid : issue_command;
      end
    end

    assign mc_cmd_valid[ch] = cmd_out_valid;
    assign mc_cmd_write[ch] = cmd_out[39];
    assign mc_cmd_addr[ch]  = cmd_out[38:5];
    assign mc_cmd_tag[ch]   = cmd_out[4:0];

    // ----------------------------------------------------------------------
    // Write data buffer
    // ----------------------------------------------------------------------
    // Four banks of eight rows. Beat positions advance bank first, so the
    // beats of one frame always land in different banks and each bank needs
    // one input multiplexer instead of one per entry. The row of each bank is
    // decoded from the write pointer register alone.
    logic [64:0]           wdata_entry [WDATA_ROWS][4];
    logic [4:0]            write_pointer;
    logic [WDATA_ROWS-1:0] row_select;
    logic [WDATA_ROWS-1:0] row_next_select;
    logic [5:0]            wdata_count;
    logic [2:0]            wdata_room;
    logic                  wdata_hit;
    logic [2:0]            wdata_fit;
    logic [1:0]            wdata_accepted;
    logic [3:0]            bank_write;

    assign wdata_hit = is_wdata & (wdata_channel == 1'(ch));

    // wdata_fit[k] = at least k+1 beats of this frame are taken
    assign wdata_fit[0] = wdata_hit & (wdata_number != 2'd0) & wdata_room[0];
    assign wdata_fit[1] = wdata_hit & wdata_number[1] & wdata_room[1];
    assign wdata_fit[2] = wdata_hit & (wdata_number == 2'd3) & wdata_room[2];

    assign wdata_accepted     = {1'b0, wdata_fit[0]} + {1'b0, wdata_fit[1]} + {1'b0, wdata_fit[2]};
    assign wdata_overflow[ch] = wdata_hit & (wdata_accepted != wdata_number);

    assign write_bank[ch]  = write_pointer[1:0];
    assign row_select      = WDATA_ROWS'(1) << write_pointer[4:2];
    assign row_next_select = {row_select[WDATA_ROWS-2:0], row_select[WDATA_ROWS-1]};

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [1:0]            slot;
      logic [WDATA_ROWS-1:0] bank_row;

      // bank b takes beat (b - write bank) mod 4, slot 3 is never a beat
      assign slot          = 2'(b) - write_pointer[1:0];
      assign bank_write[b] = (slot == 2'd0) ? wdata_fit[0] : ((slot == 2'd1) ? wdata_fit[1] : ((slot == 2'd2) ? wdata_fit[2] : 1'b0));

      // beats past the end of the current row wrap into the next row
      if (b == 3) begin : g_no_wrap
        assign bank_row = row_select;
      end else begin : g_wrap
        assign bank_row = (write_pointer[1:0] > 2'(b)) ? row_next_select : row_select;
      end

      for (genvar r = 0; r < WDATA_ROWS; r++) begin : g_row
        logic        entry_clk;
        logic [64:0] stored;

        kudu_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (bank_write[b] & bank_row[r]),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= bank_word[b];
        end

        assign wdata_entry[r][b] = stored;
      end
    end

    // ----------------------------------------------------------------------
    // Write data issue
    // ----------------------------------------------------------------------
    logic [WDATA_BEATS-1:0] read_select;
    logic [64:0]            head_beat;
    logic [64:0]            issue_beat;
    logic [6:0]             owed;
    logic [6:0]             owed_next;
    logic                   flush;
    logic                   buffer_pop;
    logic                   wdata_push;
    logic                   wd_out_valid;
    logic [64:0]            wd_out;
    logic                   wd_out_open;
    logic                   wd_skid_valid;
    logic [64:0]            wd_skid;
    logic [5:0]             beat_option [4][2];
    logic [2:0]             space_option [4][2];

    // One-hot head position, bank first. The AND-OR read is about half the
    // size of a binary multiplexer tree over 32 entries.
    always_comb begin
      head_beat = '0;
      for (int p = 0; p < WDATA_BEATS; p++) begin
        head_beat = head_beat | ({65{read_select[p]}} & wdata_entry[p / 4][p % 4]);
      end
    end

    // owed counts the beats still due to write commands already pushed, so
    // a beat never goes ahead of its command.
    assign wdata_push = !wd_skid_valid & (owed != 7'd0) & (filling | (wdata_count != 6'd0));
    assign buffer_pop = wdata_push & !filling;
    assign owed_next  = owed + {3'd0, command_push & head_write, 3'd0} - {6'd0, wdata_push};

    // Zero beats complete the writes of an old link that are owed beats the
    // buffer cannot give, so every write command that reached the port gets
    // its eight beats and last.
    assign issue_beat = filling ? {owed[2:0] == 3'd1, 64'd0} : head_beat;

    // Beats of dropped commands are flushed while the link is cleared, and
    // every old beat still held at the restart is flushed and owed as zeros.
    assign flush = (clear & (owed == 7'd0)) | restart;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed    <= '0;
        filling <= 1'b0;
      end else begin
        owed    <= owed_next;
        filling <= (owed_next != 7'd0) & (filling | restart | (clear & (wdata_count == 6'd0)));
      end
    end

    // next fill and room flags, selected by the late accept
    for (genvar a = 0; a < 4; a++) begin : g_beat_option
      for (genvar p = 0; p < 2; p++) begin : g_push
        assign beat_option[a][p]  = wdata_count + 6'(a) - 6'(p);
        assign space_option[a][p] = {beat_option[a][p] <= 6'(WDATA_BEATS - 3), beat_option[a][p] <= 6'(WDATA_BEATS - 2), beat_option[a][p] <= 6'(WDATA_BEATS - 1)};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_pointer <= '0;
        wdata_count   <= '0;
        wdata_room    <= 3'b111;
      end else begin
        write_pointer <= write_pointer + {3'd0, wdata_accepted};
        wdata_count <= beat_option[wdata_accepted][buffer_pop];
        wdata_room  <= space_option[wdata_accepted][buffer_pop];
      end
    end

    // the head position moves only with a pop or a flush
    logic read_select_clk;

    kudu_clock_gate u_read_select_gate (
      .clk         (clk),
      .enable      (buffer_pop | flush | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (read_select_clk)
    );

    always_ff @(posedge read_select_clk) begin
      if (!rst_n || flush) begin
        read_select <= WDATA_BEATS'(1);
      end else begin
        read_select <= {read_select[WDATA_BEATS-2:0], read_select[WDATA_BEATS-1]};
      end
    end

    // ----------------------------------------------------------------------
    // Write data port register and skid register
    // ----------------------------------------------------------------------
    // Built as the command port, so that mc_wdata_ready stays off the buffer
    // and off every clock gate.
    logic wd_out_clk;
    logic wd_skid_clk;

    assign wd_out_open = !wd_out_valid | mc_wdata_ready[ch];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wd_out_valid  <= 1'b0;
        wd_skid_valid <= 1'b0;
      end else begin
        if (wd_out_open) begin
          wd_out_valid <= wd_skid_valid | wdata_push;
        end
        wd_skid_valid <= (wd_skid_valid | wdata_push) & !wd_out_open;
      end
    end

    kudu_clock_gate u_wd_skid_gate (
      .clk         (clk),
      .enable      (wdata_push),
      .test_enable (test_enable),
      .gated_clk   (wd_skid_clk)
    );

    always_ff @(posedge wd_skid_clk) begin
      wd_skid <= issue_beat;
    end

    kudu_clock_gate u_wd_out_gate (
      .clk         (clk),
      .enable      (wd_skid_valid | wdata_push | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (wd_out_clk)
    );

    always_ff @(posedge wd_out_clk) begin
      if (!rst_n) begin
        wd_out <= '0;
      end else if (wd_out_open) begin
        wd_out <= wd_skid_valid ? wd_skid : issue_beat;
      end
    end

    assign mc_wdata_valid[ch] = wd_out_valid;
    assign mc_wdata_last[ch]  = wd_out[64];
    assign mc_wdata_data[ch]  = wd_out[63:0];

    // ----------------------------------------------------------------------
    // Credit counts
    // ----------------------------------------------------------------------
    // The write credit is counted one cycle after its pop, because the last
    // flag comes out of the 32-entry read multiplexer. The counts stay at
    // zero while the link is cleared, and an old beat popped in the restart
    // cycle returns no credit.
    logic [7:0] command_credit;
    logic [7:0] write_credit;
    logic [7:0] read_credit;
    logic       write_freed;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        write_freed    <= 1'b0;
        command_credit <= '0;
        write_credit   <= '0;
        read_credit    <= '0;
      end else begin
        write_freed    <= buffer_pop & head_beat[64] & !clear_seen;
        command_credit <= command_credit + {7'd0, command_push};
        write_credit   <= write_credit + {7'd0, write_freed};
        read_credit    <= read_credit + {7'd0, read_credit_return[ch]};
      end
    end

    assign credit_count[8*ch +: 8]      = command_credit;
    assign credit_count[16 + 8*ch +: 8] = write_credit;
    assign credit_count[32 + 8*ch +: 8] = read_credit;
  end

  // ------------------------------------------------------------------------
  // Error events
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_cmd_overflow   <= 1'b0;
      evt_wdata_overflow <= 1'b0;
    end else begin
      evt_cmd_overflow   <= |command_overflow;
      evt_wdata_overflow <= |wdata_overflow;
    end
  end

endmodule
