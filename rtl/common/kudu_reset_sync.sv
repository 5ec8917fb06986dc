// ============================================================================
// kudu_reset_sync.sv   reset synchronizer and assertion retimer
// ============================================================================

module kudu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] sync_stage;
  logic [1:0] retime_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain flops retime the assertion too, so that every synchronous reset
  // behind this one changes on a clean edge of its own clock.
  always_ff @(posedge clk) begin
    retime_stage <= {retime_stage[0], sync_stage[1]};
  end

  assign rst_n_out = retime_stage[1];

endmodule
