// ============================================================================
// clock_reset.sv   register clock divider, reset synchronizers and pipes
// ============================================================================

module clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,

  output logic       reg_clk,
  output logic       reg_phase,

  output logic       core_sync_rst_n,
  output logic       top_rst_n,
  output logic [3:0] quad_rst_n,
  output logic       reg_sync_rst_n
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------
  kudu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_sync_rst_n)
  );

  // The five pipes are equal, and synthesis would merge them into one whose
  // end flop drives every quad and the top. Keep marks them to stay apart.

  // top pipe, same depth as the quad pipes
  logic [1:0] top_pipe;

  (* keep *)
  always_ff @(posedge core_clk) begin
    top_pipe <= {top_pipe[0], core_sync_rst_n};
  end

  assign top_rst_n = top_pipe[1];

  // One pipe per quad, so that each end flop can sit beside its quad.
  for (genvar q = 0; q < 4; q++) begin : g_quad_pipe
    logic [1:0] quad_pipe;

    (* keep *)
    always_ff @(posedge core_clk) begin
      quad_pipe <= {quad_pipe[0], core_sync_rst_n};
    end

    assign quad_rst_n[q] = quad_pipe[1];
  end

  // ------------------------------------------------------------------------
  // Register clock
  // ------------------------------------------------------------------------
  // The divider is held by the top reset, two core cycles after the csr has
  // seen the synchronized core reset. Those two cycles hold one rising edge
  // of reg_clk, at which the AXI ready outputs drop before the clock stops.
  logic divider;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  kudu_clock_mux u_reg_clock_mux (
    .clk_func    (divider),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (reg_clk)
  );

  // phase flop, high while the divider is about to rise
  always_ff @(posedge core_clk) begin
    reg_phase <= top_pipe[0] & (top_rst_n ? divider : 1'b1);
  end

  // ------------------------------------------------------------------------
  // Register reset
  // ------------------------------------------------------------------------
  logic       reg_clock_rst_n;
  logic       reg_core_rst_n;
  logic [1:0] reg_edge_count;
  logic       reg_hold_n;

  kudu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_clock_rst_n)
  );

  // reg_clk is stopped during a core reset, so the register reset is also
  // synchronized on core_clk. Without this, a register reset asserted during
  // the stop would reach the csr only at the second restarted edge, and at
  // power-up the csr outputs would be unknown until then.
  kudu_reset_sync u_reg_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_core_rst_n)
  );

  // Hold until two register edges have passed, then release at a core edge
  // between register edges. By then the reg_clk synchronizer is low, and the
  // csr outputs are held at zero, so the rise never reaches a port.
  always_ff @(posedge core_clk) begin
    if (!reg_core_rst_n) begin
      reg_edge_count <= '0;
      reg_hold_n     <= 1'b0;
    end else begin
      if (reg_phase & (reg_edge_count != 2'd2)) begin
        reg_edge_count <= reg_edge_count + 2'd1;
      end
      if (!reg_phase & (reg_edge_count == 2'd2)) begin
        reg_hold_n <= 1'b1;
      end
    end
  end

  assign reg_sync_rst_n = reg_clock_rst_n & reg_hold_n;

endmodule
