// ============================================================================
// kudu_tb_controller.sv   DDR5 controller channel model
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_controller #(
  parameter bit CHANNEL = 0
) (
  input  logic        clk,
  input  logic        in_reset,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [33:0] cmd_addr,
  input  logic [4:0]  cmd_tag,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata_data,
  input  logic        wdata_last,

  output logic        rdata_valid,
  output logic [63:0] rdata_data,
  output logic [4:0]  rdata_tag,
  output logic        rdata_last,
  output logic        rdata_uerr
);

  // ==========================================================================
  // Settings written by the test
  // ==========================================================================
  int          cmd_ready_percent   = 100;
  int          wdata_ready_percent = 100;
  int          latency_min         = 16;
  int          latency_spread      = 8;
  bit          return_in_reset     = 0;

  // A link restart may drop a transfer held at the port, so a case clears
  // this while the link is disabled.
  bit          check_hold          = 1;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    logic [4:0]  tag;
    logic [33:0] address;
    longint      due;
  } read_t;

  // a ring of reads in issue order (at most 32 may be in flight)
  read_t       reads [64];
  int          read_head  = 0;
  int          read_count = 0;
  bit          tag_busy [32];
  int          in_flight          = 0;
  int          max_in_flight      = 0;
  int          beat               = 0;
  longint      cycle              = 0;
  longint      beats_returned     = 0;
  longint      beats_written      = 0;
  longint      commands_taken     = 0;
  longint      wdata_stall_cycles = 0;

  // values registered at the edge and driven a little after it
  logic        cmd_ready_next   = 0;
  logic        wdata_ready_next = 0;
  logic        rdata_valid_next = 0;
  logic [63:0] rdata_data_next  = 0;
  logic [4:0]  rdata_tag_next   = 0;
  logic        rdata_last_next  = 0;
  logic        rdata_uerr_next  = 0;

  // hold checks of the valid/ready channels
  logic        cmd_held     = 0;
  logic [39:0] cmd_seen     = 0;
  logic        wdata_held   = 0;
  logic [64:0] wdata_seen   = 0;
  int          reset_cycles = 0;

  // inputs of the block change half a core clock after the edge
  always @(negedge clk) begin
    cmd_ready   <= cmd_ready_next;
    wdata_ready <= wdata_ready_next;
    rdata_valid <= rdata_valid_next;
    rdata_data  <= rdata_data_next;
    rdata_tag   <= rdata_tag_next;
    rdata_last  <= rdata_last_next;
    rdata_uerr  <= rdata_uerr_next;
  end

  function automatic void clear();
    read_head  = 0;
    read_count = 0;
    for (int t = 0; t < 32; t++) begin
      tag_busy[t] = 0;
    end
    in_flight        = 0;
    beat             = 0;
    cmd_held         = 0;
    wdata_held       = 0;
    rdata_valid_next = 0;
    rdata_data_next  = '0;
    rdata_tag_next   = '0;
    rdata_last_next  = 0;
    rdata_uerr_next  = 0;
  endfunction

  initial begin
    clear();
    cmd_ready_next   = 1;
    wdata_ready_next = 1;
  end

  always @(posedge clk) begin
    read_t read;
    cycle++;

    // ------------------------------------------------------------------------
    // Reset: no transfer may be offered while the block is in reset
    // ------------------------------------------------------------------------
    if (in_reset) begin
      reset_cycles++;
      if (reset_cycles > 6 && (cmd_valid || wdata_valid)) begin
        kudu_llr_tb.fail($sformatf("mc%0d valid output high during core reset", CHANNEL));
      end
      if (!return_in_reset) begin
        clear();
      end
    end else begin
      reset_cycles = 0;
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    if (cmd_held && check_hold && !in_reset && (!cmd_valid || {cmd_write, cmd_tag, cmd_addr} != cmd_seen)) begin
      kudu_llr_tb.fail($sformatf("mc%0d command changed before it was taken", CHANNEL));
    end
    cmd_held = cmd_valid && !cmd_ready && !in_reset;
    cmd_seen = {cmd_write, cmd_tag, cmd_addr};

    if (cmd_valid && cmd_ready && !in_reset) begin
      commands_taken++;
      kudu_llr_tb.u_scoreboard.mc_command(CHANNEL, cmd_write, cmd_addr);
      if (!cmd_write) begin
        if (tag_busy[cmd_tag]) begin
          kudu_llr_tb.fail($sformatf("mc%0d read tag %0d issued while still in flight", CHANNEL, cmd_tag));
        end
        tag_busy[cmd_tag] = 1;
        in_flight++;
        if (in_flight > max_in_flight) begin
          max_in_flight = in_flight;
        end
        if (in_flight > 32) begin
          kudu_llr_tb.fail($sformatf("mc%0d holds %0d reads, more than 32", CHANNEL, in_flight));
        end
        read.tag     = cmd_tag;
        read.address = cmd_addr;
        read.due     = cycle + latency_min + (latency_spread > 0 ? $urandom % latency_spread : 0);
        reads[(read_head + read_count) % 64] = read;
        read_count++;
      end
    end

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------
    if (wdata_held && check_hold && !in_reset && (!wdata_valid || {wdata_last, wdata_data} != wdata_seen)) begin
      kudu_llr_tb.fail($sformatf("mc%0d write beat changed before it was taken", CHANNEL));
    end
    wdata_held = wdata_valid && !wdata_ready && !in_reset;
    wdata_seen = {wdata_last, wdata_data};
    if (wdata_valid && !wdata_ready) begin
      wdata_stall_cycles++;
    end

    if (wdata_valid && wdata_ready && !in_reset) begin
      beats_written++;
      kudu_llr_tb.u_scoreboard.mc_write_beat(CHANNEL, wdata_data, wdata_last);
    end

    // ------------------------------------------------------------------------
    // Read returns, in issue order, beats back to back
    // ------------------------------------------------------------------------
    rdata_valid_next = 0;
    rdata_last_next  = 0;
    rdata_uerr_next  = 0;
    if (read_count > 0 && (reads[read_head].due <= cycle || beat > 0)) begin
      read             = reads[read_head];
      rdata_valid_next = 1;
      rdata_tag_next   = read.tag;
      rdata_data_next  = kudu_llr_tb.u_scoreboard.beat_data(CHANNEL, read.address, beat);
      rdata_uerr_next  = kudu_llr_tb.u_scoreboard.beat_uerr(CHANNEL, read.address, beat);
      rdata_last_next  = beat == 7;
      beats_returned++;
      beat++;
      if (beat == 8) begin
        beat = 0;
        read_head = (read_head + 1) % 64;
        read_count--;
        tag_busy[read.tag] = 0;
        in_flight--;
      end
    end

    cmd_ready_next   = ($urandom % 100) < cmd_ready_percent;
    wdata_ready_next = ($urandom % 100) < wdata_ready_percent;
  end

endmodule
