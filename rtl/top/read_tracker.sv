// ============================================================================
// read_tracker.sv   read tags, return order and read-data frames
// ============================================================================

module read_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_enable,

  // allocation at read issue
  input  logic [1:0]        alloc_valid,
  input  logic [1:0][4:0]   alloc_entry,
  input  logic [1:0][5:0]   alloc_host_tag,
  output logic [1:0]        tracker_full,

  // registered controller returns
  input  logic [1:0]        return_valid,
  input  logic [1:0][4:0]   return_tag,
  input  logic [1:0]        return_last,
  input  logic [1:0]        return_uerr,

  // read buffer heads
  input  logic [1:0][191:0] window_data,
  input  logic [1:0]        window_valid,
  output logic [1:0]        window_pop,

  // read-data frames to the link
  output logic              rd_valid,
  output logic [191:0]      rd_data,
  output logic [1:0]        rd_count,
  output logic [5:0]        rd_tag,
  output logic              rd_last,
  output logic              rd_poison,
  input  logic              rd_take,

  output logic [1:0]        read_credit_return,
  output logic              evt_rdata_error
);

  localparam int ENTRIES = 32;

  // frame record {channel, poison, last, host tag, count, data}
  localparam int FRAME_BITS = 203;

  logic [1:0]                 ready;
  logic [1:0][FRAME_BITS-1:0] frame;
  logic [1:0]                 grant;
  logic [1:0]                 return_error;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel

    // ----------------------------------------------------------------------
    // Entries
    // ----------------------------------------------------------------------
    logic [5:0] host_tag [ENTRIES];
    logic [2:0] poison [ENTRIES];
    logic [5:0] in_use;
    logic [5:0] in_use_next;
    logic       free;
    logic [5:0] stale;
    logic       stale_any;
    logic       discard;

    // the allocation arriving now is counted too
    assign tracker_full[ch] = (in_use + {5'd0, alloc_valid[ch]}) >= 6'(ENTRIES);

    // ----------------------------------------------------------------------
    // Returns
    // ----------------------------------------------------------------------
    // Controllers return a channel's reads in issue order, eight beats each.
    // The tag and last flag are checked against that order, and a mismatch
    // is reported, not repaired.
    logic [4:0] return_pointer;
    logic [2:0] return_index;
    logic [1:0] return_group;

    assign return_group     = (return_index < 3'd3) ? 2'd0 : ((return_index < 3'd6) ? 2'd1 : 2'd2);
    assign return_error[ch] = return_valid[ch] & ((return_tag[ch] != return_pointer) | (return_last[ch] != (return_index == 3'd7)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_pointer <= '0;
        return_index   <= '0;
      end else if (return_valid[ch]) begin
        return_pointer <= return_pointer + {4'd0, return_last[ch]};
        return_index   <= return_last[ch] ? 3'd0 : return_index + 3'd1;
      end
    end

    // Poison is kept per frame of the read (beats 0-2, 3-5, 6-7) and cleared
    // when the entry is allocated again.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic       alloc_here;
      logic       return_here;
      logic       tag_clk;
      logic [5:0] tag;
      logic [2:0] entry_poison;

      assign alloc_here  = alloc_valid[ch] & (alloc_entry[ch] == 5'(e));
      assign return_here = return_valid[ch] & return_uerr[ch] & (return_tag[ch] == 5'(e));

      kudu_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (alloc_here),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= alloc_host_tag[ch];
      end

      assign host_tag[e] = tag;

      // no reset, an entry is cleared when allocated and read only after
      always_ff @(posedge clk) begin
        if (alloc_here) begin
          entry_poison <= '0;
        end else if (return_here) begin
          entry_poison[return_group] <= 1'b1;
        end
      end

      // Each entry holds its own poison register, as it does its tag. Written
      // as words of the array, the bits were reshaped by synthesis into two
      // 48-bit words, whose flops then carry the names of other entries.
      assign poison[e] = entry_poison;
    end

    assign in_use_next = in_use + {5'd0, alloc_valid[ch]} - {5'd0, free};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use <= '0;
      end else begin
        in_use <= in_use_next;
      end
    end

    // ----------------------------------------------------------------------
    // Frame offer
    // ----------------------------------------------------------------------
    // An eight-beat read leaves as frames of 3, 3 and 2 beats. The read
    // buffer presents one whole frame at its head.
    logic [ENTRIES-1:0] head_select;
    logic [5:0]         head_tag;
    logic [2:0]         head_poison;
    logic [1:0]         group;
    logic [1:0]         need;
    logic               final_group;
    logic [191:0]       frame_data;

    assign final_group = group == 2'd2;
    assign need        = final_group ? 2'd2 : 2'd3;
    assign ready[ch]   = window_valid[ch] & !stale_any;
    assign free        = window_pop[ch] & final_group;

    assign window_pop[ch] = grant[ch] | discard;

    // third beat zero in a two-beat frame
    assign frame_data = {final_group ? 64'd0 : window_data[ch][191:128], window_data[ch][127:0]};
    assign frame[ch]  = {1'(ch), head_poison[group], final_group, head_tag, need, frame_data};

    // one-hot head entry, AND-OR read
    always_comb begin
      head_tag    = '0;
      head_poison = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_tag    = head_tag | ({6{head_select[e]}} & host_tag[e]);
        head_poison = head_poison | ({3{head_select[e]}} & poison[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_select <= ENTRIES'(1);
        group       <= '0;
      end else if (window_pop[ch]) begin
        if (final_group) begin
          head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
        end
        group <= final_group ? 2'd0 : group + 2'd1;
      end
    end

    // ----------------------------------------------------------------------
    // Reads of an old link
    // ----------------------------------------------------------------------
    // Every read in use while the link is cleared belongs to the old link.
    // Its frames are popped and dropped as they reach the head, in issue
    // order, and its entry is freed without a read credit.
    logic [5:0] stale_next;

    assign stale_next = clear ? in_use_next : stale - {5'd0, discard & final_group};
    assign discard    = window_valid[ch] & stale_any;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale     <= '0;
        stale_any <= 1'b0;
      end else begin
        stale     <= stale_next;
        stale_any <= stale_next != 6'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Channel arbiter
  // ------------------------------------------------------------------------
  logic                  prefer_one;
  logic                  skid_valid;
  logic                  push;
  logic [FRAME_BITS-1:0] push_frame;

  assign push       = !skid_valid & (|ready);
  assign grant[0]   = push & ready[0] & (!ready[1] | !prefer_one);
  assign grant[1]   = push & ready[1] & (!ready[0] | prefer_one);
  assign push_frame = grant[1] ? frame[1] : frame[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_one <= 1'b0;
    end else if (push) begin
      prefer_one <= grant[0];
    end
  end

  // ------------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------------
  // rd_take only loads the head register. The arbiter fills from
  // registered state, and the skid register catches the frame pushed in a
  // cycle without a take. A cleared link empties both.
  logic                  head_valid;
  logic [FRAME_BITS-1:0] head_frame;
  logic [FRAME_BITS-1:0] skid_frame;
  logic                  head_load;
  logic                  take;

  assign take      = rd_take & head_valid;
  assign head_load = !head_valid | rd_take;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= !head_load;
      end else begin
        skid_valid <= push & !head_load;
      end
    end
  end

  logic head_clk;
  logic skid_clk;

  kudu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  kudu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_frame <= skid_valid ? skid_frame : push_frame;
  end

  always_ff @(posedge skid_clk) begin
    skid_frame <= push_frame;
  end

  assign rd_valid  = head_valid;
  assign rd_data   = head_frame[191:0];
  assign rd_count  = head_frame[193:192];
  assign rd_tag    = head_frame[199:194];
  assign rd_last   = head_frame[200];
  assign rd_poison = head_frame[201];

  // ------------------------------------------------------------------------
  // Read credits and errors
  // ------------------------------------------------------------------------
  // The credit returns when the read's last frame is taken into an NB frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit_return <= '0;
      evt_rdata_error    <= 1'b0;
    end else begin
      read_credit_return[0] <= take & head_frame[200] & !head_frame[202];
      read_credit_return[1] <= take & head_frame[200] & head_frame[202];
      evt_rdata_error       <= |return_error;
    end
  end

endmodule
