// ============================================================================
// kudu_tb_axi_master.sv   AXI4-Lite master on the register clock phase
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_axi_master (
  input  logic        core_clk,
  input  logic        reg_phase,
  input  logic        in_reset,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  int      bready_delay  = 0;
  int      rready_delay  = 0;
  int      w_lead        = 0;
  int      timeout_ticks = 2000;
  bit      core_rate     = 0;

  longint  ticks         = 0;
  longint  phase_errors  = 0;
  longint  output_errors = 0;
  bit      checking      = 0;

  initial begin
    awvalid = 0;
    awaddr  = '0;
    wvalid  = 0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 0;
    arvalid = 0;
    araddr  = '0;
    rready  = 0;
  end

  // ==========================================================================
  // Register clock edges
  // ==========================================================================
  // reg_phase is high in the core cycle that ends at a rising reg_clk edge, so
  // a core edge with reg_phase high is a register clock edge. Values read in
  // the task right after the edge are those sampled by the block.
  // A reset of either side ends a transfer in flight without a response,
  // so the engines give it up (response 2'b11) and count it.
  // With test_mode high reg_clk is core_clk, and core_rate makes every core
  // edge a register edge.
  task automatic edge_tick();
    do begin
      @(posedge core_clk);
    end while (!reg_phase && !in_reset && !core_rate);
    ticks++;
  endtask

  longint abandoned = 0;

  task automatic abandon(output logic [1:0] response);
    @(negedge core_clk);
    awvalid  = 0;
    wvalid   = 0;
    bready   = 0;
    arvalid  = 0;
    rready   = 0;
    response = 2'b11;
    abandoned++;
    wait (!in_reset);
  endtask

  task automatic drive_point();
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Phase and output timing checks
  // ==========================================================================
  logic        phase_before   = 0;
  logic [71:0] outputs_before = 0;
  logic [71:0] outputs_after  = 0;
  bit          phase_known    = 0;

  function automatic logic [71:0] outputs();
    return {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, irq, 29'd0};
  endfunction

  // The divider and the register side restart some cycles after a reset
  // ends, so the checks wait 24 core cycles.
  int holdoff = 0;

  always @(posedge core_clk) begin
    logic phase;
    phase          = reg_phase;
    outputs_before = outputs();
    if (in_reset) begin
      holdoff = 24;
    end else if (holdoff > 0) begin
      holdoff--;
    end
    if (checking && holdoff == 0) begin
      if (phase_known && phase == phase_before) begin
        phase_errors++;
        if (phase_errors <= 3) begin
          kudu_llr_tb.fail($sformatf("reg_phase did not alternate (%0d twice)", phase));
        end
      end
      phase_known = 1;
    end else begin
      phase_known = 0;
    end
    phase_before = phase;
    @(negedge core_clk);
    outputs_after = outputs();
    if (checking && holdoff == 0 && !phase && outputs_after != outputs_before) begin
      output_errors++;
      if (output_errors <= 3) begin
        kudu_llr_tb.fail("AXI outputs changed at a core edge that is not a reg_clk edge");
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  // One engine per direction runs the handshakes, and the tasks that the
  // test calls only hand over a request. A write and a read can run at once.
  bit          write_request  = 0;
  logic [11:0] write_address  = 0;
  logic [31:0] write_value    = 0;
  logic [3:0]  write_strobe   = 0;
  logic [1:0]  write_response = 0;
  bit          read_request   = 0;
  logic [11:0] read_address   = 0;
  logic [31:0] read_value     = 0;
  logic [1:0]  read_response  = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    wait (!write_request);
    write_address = address;
    write_value   = data;
    write_strobe  = strobe;
    write_request = 1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait (!read_request);
    read_address = address;
    read_request = 1;
    wait (!read_request);
    data     = read_value;
    response = read_response;
  endtask

  initial begin : write_engine
    write_request = 0;
    forever begin
      wait (write_request);
      run_write(write_address, write_value, write_strobe, write_response);
      write_request = 0;
    end
  end

  initial begin : read_engine
    read_request = 0;
    forever begin
      wait (read_request);
      run_read(read_address, read_value, read_response);
      read_request = 0;
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================
  task automatic run_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int waited;
    int lead;
    aw_done = 0;
    w_done  = 0;
    lead    = w_lead;
    waited  = 0;
    edge_tick();
    if (in_reset) begin
      abandon(response);
      return;
    end
    drive_point();
    wvalid = 1;
    wdata  = data;
    wstrb  = strobe;
    if (lead == 0) begin
      awvalid = 1;
      awaddr  = address;
    end
    while (!(aw_done && w_done)) begin
      edge_tick();
      if (in_reset) begin
        abandon(response);
        return;
      end
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      drive_point();
      if (aw_done) awvalid = 0;
      if (w_done) begin
        wvalid = 0;
        wstrb  = '0;
      end
      lead--;
      if (lead == 0 && !aw_done) begin
        awvalid = 1;
        awaddr  = address;
      end
      if (++waited > timeout_ticks) begin
        kudu_llr_tb.fail($sformatf("AXI write to %h not taken", address));
        awvalid = 0;
        wvalid  = 0;
        return;
      end
    end
    bready = bready_delay == 0;
    wait_response_b(response);
  endtask

  task automatic wait_response_b(output logic [1:0] response);
    int          waited;
    int          held;
    logic [1:0]  first;
    bit          seen;
    waited = 0;
    held   = 0;
    seen   = 0;
    forever begin
      edge_tick();
      if (in_reset) begin
        abandon(response);
        return;
      end
      if (bvalid && seen && bresp != first) begin
        kudu_llr_tb.fail("AXI bresp changed while bvalid waited");
      end
      if (seen && !bvalid) begin
        kudu_llr_tb.fail("AXI bvalid dropped before bready");
      end
      if (bvalid && !seen) begin
        seen  = 1;
        first = bresp;
      end
      if (bvalid && bready) begin
        response = bresp;
        drive_point();
        bready = 0;
        return;
      end
      drive_point();
      if (seen) begin
        held++;
        if (held >= bready_delay) bready = 1;
      end
      if (++waited > timeout_ticks) begin
        kudu_llr_tb.fail("AXI write response never came");
        bready = 0;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================
  task automatic run_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int          waited;
    int          held;
    bit          seen;
    logic [33:0] first;
    waited = 0;
    edge_tick();
    if (in_reset) begin
      abandon(response);
      return;
    end
    drive_point();
    arvalid = 1;
    araddr  = address;
    forever begin
      edge_tick();
      if (in_reset) begin
        abandon(response);
        return;
      end
      if (arvalid && arready) begin
        drive_point();
        arvalid = 0;
        break;
      end
      drive_point();
      if (++waited > timeout_ticks) begin
        kudu_llr_tb.fail($sformatf("AXI read of %h not taken", address));
        arvalid = 0;
        data     = 'x;
        response = 2'b11;
        return;
      end
    end
    rready = rready_delay == 0;
    held   = 0;
    seen   = 0;
    waited = 0;
    forever begin
      edge_tick();
      if (in_reset) begin
        abandon(response);
        return;
      end
      if (seen && !rvalid) begin
        kudu_llr_tb.fail("AXI rvalid dropped before rready");
      end
      if (seen && rvalid && {rresp, rdata} != first) begin
        kudu_llr_tb.fail("AXI read data changed while rvalid waited");
      end
      if (rvalid && !seen) begin
        seen  = 1;
        first = {rresp, rdata};
      end
      if (rvalid && rready) begin
        data     = rdata;
        response = rresp;
        drive_point();
        rready = 0;
        return;
      end
      drive_point();
      if (seen) begin
        held++;
        if (held >= rready_delay) rready = 1;
      end
      if (++waited > timeout_ticks) begin
        kudu_llr_tb.fail($sformatf("AXI read data of %h never came", address));
        rready   = 0;
        data     = 'x;
        response = 2'b11;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Short forms
  // ==========================================================================
  task automatic write32(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    write(address, data, 4'hF, response);
    if (response != 2'b00) begin
      kudu_llr_tb.fail($sformatf("AXI write to %h answered %0d", address, response));
    end
  endtask

  task automatic read32(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read(address, data, response);
    if (response != 2'b00) begin
      kudu_llr_tb.fail($sformatf("AXI read of %h answered %0d", address, response));
    end
  endtask

endmodule
