// ============================================================================
// kudu_reset_tb.sv   four-state reset check of the kudu_llr netlist
// ============================================================================

`timescale 1ns/1ps

module kudu_reset_tb;

  `include "kudu_gate_ports.svh"

  kudu_llr dut (.*);

  localparam real CORE_PERIOD  = 0.941176;
  localparam real LANE_PERIOD  = 1.9994;
  localparam int  RESET_CYCLES = 64;
  localparam int  CHECK_FROM   = 64;
  localparam int  RUN_CYCLES   = 600;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 11;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {reg_irq, reg_phase,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                    mc0_cmd_valid, mc0_wdata_valid, mc1_cmd_valid, mc1_wdata_valid};

  initial begin
    control_name = '{"mc1_wdata_valid", "mc1_cmd_valid", "mc0_wdata_valid", "mc0_cmd_valid",
                     "axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
                     "reg_phase", "reg_irq"};
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Lane and transmit clocks start at staggered phases, as asynchronous
  // clocks would.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 20; lane++) begin : g_rx_clock
    initial begin
      rx_clock[lane] = 1'b0;
      #(0.091 * lane);
      forever #(LANE_PERIOD / 2) rx_clock[lane] = ~rx_clock[lane];
    end
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_tx_clock
    initial begin
      tx_clock[quad] = 1'b0;
      #(0.37 + 0.23 * quad);
      forever #(LANE_PERIOD / 2) tx_clock[quad] = ~tx_clock[quad];
    end
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // The resets start unknown and then fall, as at power up. The register
  // reset synchronizer sees no clock during the core reset, so only the
  // falling edge of reg_rst_n clears it.
  initial begin
    core_rst_n  = 1'bx;
    reg_rst_n   = 1'bx;
    rx_reset_n  = 'x;
    tx_reset_n  = 'x;
    #2;
    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    rx_reset_n  = '0;
    tx_reset_n  = '0;
  end

  initial begin

    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;

    mc0_cmd_ready   = 1'b1;
    mc0_wdata_ready = 1'b1;
    mc0_rdata_valid = 1'b0;
    mc0_rdata_data  = '0;
    mc0_rdata_tag   = '0;
    mc0_rdata_last  = 1'b0;
    mc0_rdata_uerr  = 1'b0;
    mc1_cmd_ready   = 1'b1;
    mc1_wdata_ready = 1'b1;
    mc1_rdata_valid = 1'b0;
    mc1_rdata_data  = '0;
    mc1_rdata_tag   = '0;
    mc1_rdata_last  = 1'b0;
    mc1_rdata_uerr  = 1'b0;

    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    for (int lane = 0; lane < 20; lane++) begin
      rx_word[lane] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset and checks
  // --------------------------------------------------------------------------

  int unknown_cycles [CONTROLS];
  int lane_unknown_cycles;
  int cycle = 0;
  int failed;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
    end
    lane_unknown_cycles = 0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_reset_n = '1;
    tx_reset_n = '1;
  end

  // Sampled at the falling core edge, away from every register update.
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) begin
            $display("kudu_reset_tb: %s unknown at core cycle %0d", control_name[index], cycle);
          end
          unknown_cycles[index]++;
        end
      end
      for (int lane = 0; lane < 20; lane++) begin
        if ($isunknown(tx_word[lane])) begin
          if (lane_unknown_cycles == 0) begin
            $display("kudu_reset_tb: tx_data_%0d unknown at core cycle %0d", lane, cycle);
          end
          lane_unknown_cycles++;
        end
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD);
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("kudu_reset_tb: %s unknown in %0d of %0d samples", control_name[index],
                 unknown_cycles[index], cycle - CHECK_FROM);
        failed++;
      end
    end
    if (failed == 0 && lane_unknown_cycles == 0) begin
      $display("kudu_reset_tb: PASS %0d control outputs and 20 transmit lanes known from core cycle %0d to %0d, reset released at %0d",
               CONTROLS, CHECK_FROM, cycle, RESET_CYCLES);
    end else begin
      $display("kudu_reset_tb: FAIL %0d control outputs unknown, transmit lanes unknown in %0d samples",
               failed, lane_unknown_cycles);
    end
    $finish;
  end

endmodule
