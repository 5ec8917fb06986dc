// ============================================================================
// link_state.sv   lane sparing, notices and link up or down
// ============================================================================

module link_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // SB lane status from the quads
  input  logic [19:0]      sb_failed,
  input  logic [3:0][2:0]  rx_spare_map,
  input  logic [3:0][4:0]  rx_notice,

  // from sb_frame and deskew_ctrl (deskewed while rows run)
  input  logic             deskewed,
  input  logic             good_frame,
  input  logic             align_row,
  input  logic             control_valid,
  input  logic [19:0]      control_failed,
  input  logic             control_link_down,

  // from nb_frame
  input  logic             align_selected,

  output logic             sb_drop,
  output logic [3:0][2:0]  nb_map_next,
  output logic             rollback,

  output logic             link_up,
  output logic             link_down,
  output logic             evt_link_down,
  output logic             evt_lane_fail,
  output logic [19:0]      sb_lane_failed,
  output logic [19:0]      nb_lane_failed,
  output logic [11:0]      sb_spare_map,
  output logic [11:0]      nb_spare_map,
  output logic [15:0]      cnt_lane_fail
);

  logic [19:0]      sb_seen;
  logic [19:0]      sb_held;
  logic [19:0]      notice_now;
  logic [19:0]      notice_last;
  logic [19:0]      nb_failed_new;

  logic [3:0]       sb_uncovered_any;
  logic [3:0]       sb_down;
  logic [3:0]       nb_down;
  logic [3:0]       nb_move;
  logic [3:0][1:0]  nb_move_lane;
  logic [3:0]       nb_pending;
  logic [3:0][2:0]  nb_map_active;

  logic             deskew_done;
  logic             first_deskew;
  logic             rows_last;
  logic             rows_back;
  logic             seen_good;
  logic             down_next;
  logic [39:0]      failed_all;
  logic [39:0]      failed_last;

  // failed data lanes that the spare does not carry
  function automatic logic [3:0] uncovered(input logic [4:0] failed, input logic [2:0] map);
    for (int k = 0; k < 4; k++) begin
      uncovered[k] = failed[k] & ~(map[2] & (map[1:0] == 2'(k)));
    end
  endfunction

  // two or more cannot be repaired
  function automatic logic several(input logic [3:0] lanes);
    several = (lanes & (lanes - 4'd1)) != 4'd0;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] lanes);
    lowest = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (lanes[k]) begin
        lowest = 2'(k);
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Deskew state
  // ------------------------------------------------------------------------
  assign first_deskew = deskewed | deskew_done;
  assign rows_back    = deskewed & ~rows_last & deskew_done;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      deskew_done <= 1'b0;
      rows_last   <= 1'b0;
    end else begin
      deskew_done <= first_deskew;
      rows_last   <= deskewed;
    end
  end

  // ------------------------------------------------------------------------
  // SB sparing
  // ------------------------------------------------------------------------
  // Lanes that report failed before the first deskew (PHY still in reset)
  // only stay out of the gather until then. From the first deskew on, a
  // failure is held until the link is disabled, as in deskew_ctrl, so a lane
  // that locks again after its receive reset stays failed while the spare
  // carries it.
  assign sb_seen = (sb_failed | sb_held) & {20{first_deskew}};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sb_held <= '0;
    end else begin
      sb_held <= sb_seen;
    end
  end

  // SB frames stay dropped from the failure until the spare marker shows the
  // lane steered. The host then rolls back to the last ack.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] open_lanes;
      logic [4:0] failed;
      failed              = sb_seen[5*q +: 5];
      open_lanes          = uncovered(failed, rx_spare_map[q]);
      sb_uncovered_any[q] = |open_lanes;
      sb_down[q]          = several(open_lanes) | ((|open_lanes) & (failed[4] | rx_spare_map[q][2])) | (rx_spare_map[q][2] & failed[4]);
    end
  end

  // ------------------------------------------------------------------------
  // Host notices
  // ------------------------------------------------------------------------
  // A marker notice counts after two alignment rows in a row, and only on
  // lanes that have not failed, because a bad lane can flip the bit.
  assign notice_now = rx_notice & ~sb_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      notice_last <= '0;
    end else if (align_row) begin
      notice_last <= notice_now;
    end
  end

  always_comb begin
    nb_failed_new = nb_lane_failed;
    if (control_valid) begin
      nb_failed_new = nb_failed_new | control_failed;
    end
    if (align_row) begin
      nb_failed_new = nb_failed_new | (notice_now & notice_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      nb_lane_failed <= '0;
    end else begin
      nb_lane_failed <= nb_failed_new;
    end
  end

  // ------------------------------------------------------------------------
  // NB sparing
  // ------------------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] open_lanes;
      logic [4:0] failed;
      failed          = nb_lane_failed[5*q +: 5];
      open_lanes      = uncovered(failed, nb_map_next[q]);
      nb_move[q]      = (|open_lanes) & ~several(open_lanes) & ~nb_map_next[q][2] & ~failed[4];
      nb_move_lane[q] = lowest(open_lanes);
      nb_down[q]      = several(open_lanes) | ((|open_lanes) & (failed[4] | nb_map_next[q][2])) | (nb_map_next[q][2] & failed[4]);
    end
  end

  // The new map goes to the quad at once and takes effect at its next
  // alignment frame. The map in force follows when that frame is selected.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      nb_map_next   <= '0;
      nb_map_active <= '0;
      nb_pending    <= '0;
      rollback      <= 1'b0;
    end else begin
      rollback <= align_selected & (|nb_pending);
      for (int q = 0; q < 4; q++) begin
        if (nb_move[q]) begin
          nb_map_next[q] <= {1'b1, nb_move_lane[q]};
          nb_pending[q]  <= 1'b1;
        end else if (align_selected && nb_pending[q]) begin
          nb_map_active[q] <= nb_map_next[q];
          nb_pending[q]    <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Link up and down
  // ------------------------------------------------------------------------
  // The end of a hunt in running traffic drops one empty row slot. sb_frame
  // raises a retry request at the end of every drop, so the SB frames lost in
  // the hunt are replayed even when only idle frames follow them.
  assign down_next = link_down | (|sb_down) | (|nb_down) | (control_valid & control_link_down);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_good     <= 1'b0;
      link_down     <= 1'b0;
      evt_link_down <= 1'b0;
      link_up       <= 1'b0;
      sb_drop       <= 1'b0;
    end else begin
      if (good_frame) begin
        seen_good <= 1'b1;
      end
      link_down     <= down_next;
      evt_link_down <= down_next & ~link_down;
      link_up       <= first_deskew & seen_good & ~down_next;
      sb_drop       <= (|sb_uncovered_any) | down_next | rows_back;
    end
  end

  // ------------------------------------------------------------------------
  // Lane failure events
  // ------------------------------------------------------------------------
  assign failed_all = {nb_lane_failed, sb_seen};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      failed_last   <= '0;
      evt_lane_fail <= 1'b0;
    end else begin
      failed_last   <= failed_all;
      evt_lane_fail <= |(failed_all & ~failed_last);
    end
  end

  link_counter u_cnt_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (evt_lane_fail),
    .count       (cnt_lane_fail)
  );

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------
  assign sb_lane_failed = sb_seen;
  assign sb_spare_map   = rx_spare_map;
  assign nb_spare_map   = nb_map_active;

endmodule
