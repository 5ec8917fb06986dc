// ============================================================================
// replay_meter.sv   nack-to-replay loop measurement and replay count
// ============================================================================

module replay_meter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_begin,
  input  logic        replay_begin,
  input  logic        sel_first,

  output logic [7:0]  replay_loop_max,
  output logic [15:0] cnt_nb_replay
);

  logic       armed;
  logic [7:0] elapsed;
  logic [8:0] loop;

  // The trigger frame left the quad deskew register in cycle 0 and is seen
  // here in cycle 3. The select register shows the first replayed frame four
  // cycles before it is written into the gearbox FIFO (cycle 8).
  assign loop = {1'b0, elapsed} + 9'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      elapsed         <= '0;
      replay_loop_max <= '0;
    end else begin
      if (request_begin) begin
        armed   <= 1'b1;
        elapsed <= 8'd4;
      end else if (elapsed != 8'hFF) begin
        elapsed <= elapsed + 8'd1;
      end
      if (armed && sel_first && !request_begin) begin
        armed <= 1'b0;
        if (loop[8]) begin
          replay_loop_max <= 8'hFF;
        end else if (loop[7:0] > replay_loop_max) begin
          replay_loop_max <= loop[7:0];
        end
      end
    end
  end

  link_counter u_cnt_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (replay_begin),
    .count       (cnt_nb_replay)
  );

endmodule
