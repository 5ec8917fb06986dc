// ============================================================================
// kudu_scan_tb.sv   scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module kudu_scan_tb;

  `include "kudu_gate_ports.svh"

  kudu_llr dut (.*);

  localparam real SCAN_PERIOD = 10.0;
  localparam int  CHAINS      = 20;
  localparam int  CHECK_BITS  = 512;
  localparam int  MAX_SHIFT   = 16384;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  // One line per chain, in index order: flops in the chain, then 1 when the
  // chain inverts the bit from scan_in to scan_out.
  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int longest;

  initial begin
    string table_file;
    int    file;
    int    items;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("kudu_scan_tb: FAIL no +chains= table");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("kudu_scan_tb: FAIL cannot open %s", table_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      items = $fscanf(file, "%d %d\n", chain_length[chain], chain_invert[chain]);
      if (items != 2 || chain_length[chain] < 1 || chain_length[chain] > MAX_SHIFT - CHECK_BITS) begin
        $display("kudu_scan_tb: FAIL chain table line %0d unreadable", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  // The tester drives one clock into every clock port.
  logic scan_clk = 1'b0;

  assign core_clk   = scan_clk;
  assign rx_clock   = {20{scan_clk}};
  assign tx_clock   = {4{scan_clk}};

  initial begin
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_reset_n = '1;
    tx_reset_n = '1;

    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;

    mc0_cmd_ready   = 1'b0;
    mc0_wdata_ready = 1'b0;
    mc0_rdata_valid = 1'b0;
    mc0_rdata_data  = '0;
    mc0_rdata_tag   = '0;
    mc0_rdata_last  = 1'b0;
    mc0_rdata_uerr  = 1'b0;
    mc1_cmd_ready   = 1'b0;
    mc1_wdata_ready = 1'b0;
    mc1_rdata_valid = 1'b0;
    mc1_rdata_data  = '0;
    mc1_rdata_tag   = '0;
    mc1_rdata_last  = 1'b0;
    mc1_rdata_uerr  = 1'b0;

    for (int lane = 0; lane < 20; lane++) begin
      rx_word[lane] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Runs of 16 to 47 equal bits, their lengths from a 31-bit LFSR with a
  // seed of each chain's own. A chain longer or shorter than its table entry
  // misplaces every edge between runs. Long runs keep the simulation fast,
  // because a flop toggles only when an edge passes it.
  bit        pattern [CHAINS][MAX_SHIFT];
  bit [30:0] lfsr;
  int        run;
  bit        level;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr  = 31'h1234567 + 31'(chain) * 31'h9E3779B;
      level = chain[0];
      run   = 0;
      for (int shift = 0; shift < MAX_SHIFT; shift++) begin
        if (run == 0) begin
          for (int step = 0; step < 5; step++) begin
            lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          end
          run   = 16 + int'(lfsr[4:0]);
          level = ~level;
        end
        pattern[chain][shift] = level;
        run--;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // After rising edge n the last flop of a chain of L flops holds the bit
  // that entered before edge n - L + 1. scan_out is read at the falling edge.
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int failed;
  logic expected;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_known[chain] = -1;
      scan_in[chain]     = pattern[chain][0];
    end

    for (int shift = 0; shift < longest + CHECK_BITS; shift++) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= chain_length[chain] - 1 && shift < chain_length[chain] - 1 + CHECK_BITS) begin
          expected = pattern[chain][shift - chain_length[chain] + 1] ^ chain_invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("kudu_scan_tb: chain %0d shows %b after edge %0d, expected %b",
                       chain, scan_out[chain], shift, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][shift + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("kudu_scan_tb: chain %2d  %5d flops  invert %0d  first known after edge %5d  %0d of %0d bits wrong",
               chain, chain_length[chain], chain_invert[chain], first_known[chain],
               mismatches[chain], CHECK_BITS);
      if (mismatches[chain] > 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("kudu_scan_tb: PASS %0d chains shifted %0d bits each, longest %0d flops",
               CHAINS, CHECK_BITS, longest);
    end else begin
      $display("kudu_scan_tb: FAIL %0d of %0d chains wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
