// ============================================================================
// quad_ctrl.sv   quad reset, configuration, status and counters
// ============================================================================

module quad_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_reset_n,
  input  logic [1:0]  quad_id,

  input  logic [4:0]  cfg_lane_disable,
  output logic [4:0]  lane_disable,
  input  logic [2:0]  stat_select,
  output logic [15:0] stat_data,

  input  logic [4:0]  rx_failed,
  input  logic [4:0]  rx_locked,
  input  logic [4:0]  rx_in_reset,
  input  logic [4:0]  rx_marker_failed,
  input  logic [4:0]  rx_stall_failed,
  input  logic [4:0]  rx_gathered,
  input  logic [2:0]  rx_spare_map,
  input  logic [2:0]  tx_spare_map,
  input  logic [4:0]  tx_running,

  input  logic [4:0]  marker_error,
  input  logic [4:0]  lock_loss,
  input  logic [4:0]  overflow,
  input  logic [4:0]  underflow
);

  // port registers
  // The core reset arrives synchronous from the top's pipeline and takes one
  // more flop here, like every other port.
  logic [2:0] select_q;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_disable <= 5'd0;
      select_q     <= 3'd0;
    end else begin
      lane_disable <= cfg_lane_disable;
      select_q     <= stat_select;
    end
  end

  // sticky underflow status
  logic [4:0] underflow_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      underflow_seen <= 5'd0;
    end else begin
      underflow_seen <= underflow_seen | underflow;
    end
  end

  // event counters
  // Four-bit counters wrap, so a reader takes the difference of two reads.
  logic [4:0][3:0] marker_error_count;
  logic [4:0][3:0] lock_loss_count;
  logic [4:0][3:0] overflow_count;
  logic [4:0][3:0] underflow_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      marker_error_count <= '0;
      lock_loss_count    <= '0;
      overflow_count     <= '0;
      underflow_count    <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        marker_error_count[k] <= marker_error_count[k] + {3'd0, marker_error[k]};
        lock_loss_count[k]    <= lock_loss_count[k] + {3'd0, lock_loss[k]};
        overflow_count[k]     <= overflow_count[k] + {3'd0, overflow[k]};
        underflow_count[k]    <= underflow_count[k] + {3'd0, underflow[k]};
      end
    end
  end

  // status read mux
  logic [15:0] selected;

  always_comb begin
    case (select_q)
      3'd0: selected = {~&tx_running, rx_in_reset, rx_locked, rx_failed};
      3'd1: selected = {1'b0, underflow_seen, rx_stall_failed, rx_marker_failed};
      3'd2: selected = {3'd0, rx_gathered, quad_id, tx_spare_map, rx_spare_map};
      3'd3: selected = {underflow_count[0], overflow_count[0], lock_loss_count[0], marker_error_count[0]};
      3'd4: selected = {underflow_count[1], overflow_count[1], lock_loss_count[1], marker_error_count[1]};
      3'd5: selected = {underflow_count[2], overflow_count[2], lock_loss_count[2], marker_error_count[2]};
      3'd6: selected = {underflow_count[3], overflow_count[3], lock_loss_count[3], marker_error_count[3]};
      default: selected = {underflow_count[4], overflow_count[4], lock_loss_count[4], marker_error_count[4]};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_data <= 16'd0;
    end else begin
      stat_data <= selected;
    end
  end

endmodule
