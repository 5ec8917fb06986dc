// ============================================================================
// kudu_cells.v   clock gate and clock mux mapped to ASAP7 cells
// ============================================================================

module kudu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// The kit has no clock mux, so an AO22 selects the clock. The select is
// static in every mode, so its inverter never sits on the clock path.
module kudu_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
