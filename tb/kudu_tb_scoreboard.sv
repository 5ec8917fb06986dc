// ============================================================================
// kudu_tb_scoreboard.sv   expected commands, write data and reads
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_scoreboard
  import kudu_tb_pkg::*;
();

  int seed      = 1;
  int uerr_rate = 0;

  // Set while the host restarts its link: transfers that the block had in
  // flight before a reset are not checked.
  bit ignore    = 0;

  typedef struct packed {
    logic        write;
    logic [33:0] address;
  } command_t;

  typedef struct {
    bit          valid;
    bit          channel;
    logic [33:0] address;
    int          beats;
  } read_t;

  // ==========================================================================
  // State
  // ==========================================================================
  // Expectations sit in fixed rings per channel. Verilator 5.046 pops the
  // wrong queue when queues are chosen by channel, so no queue is used here.
  localparam int RING = 1024;

  command_t    command_ring [2][RING];
  int          command_head [2];
  int          command_count[2];
  logic [64:0] beat_ring    [2][RING];
  int          beat_head    [2];
  int          beat_count   [2];
  logic [5:0]  order_ring   [2][64];
  int          order_head   [2];
  int          order_count  [2];
  read_t       reads        [HOST_TAGS];
  bit          tag_free     [HOST_TAGS];
  int          tag_next;

  // Write credit loop: from a write command of the host to the next write
  // command that reuses its credit, after the last beat left for the
  // controller. sent_ring holds the command times of writes in flight.
  realtime     sent_ring    [2][64];
  int          sent_head    [2];
  int          sent_count   [2];
  realtime     credit_ring  [2][64];
  int          credit_head  [2];
  int          credit_count [2];
  realtime     credit_loop_sum = 0;
  longint      credit_loops    = 0;

  longint      commands_checked = 0;
  longint      writes_done      = 0;
  longint      write_beats_done = 0;
  longint      reads_done       = 0;
  longint      read_beats_done  = 0;
  longint      poison_expected  = 0;
  longint      poison_seen      = 0;

  function automatic void clear();
    for (int c = 0; c < 2; c++) begin
      command_head[c]  = 0;
      command_count[c] = 0;
      beat_head[c]     = 0;
      beat_count[c]    = 0;
      order_head[c]    = 0;
      order_count[c]   = 0;
      credit_head[c]   = 0;
      credit_count[c]  = 0;
      sent_head[c]     = 0;
      sent_count[c]    = 0;
    end
    for (int t = 0; t < HOST_TAGS; t++) begin
      reads[t].valid = 0;
      tag_free[t]    = 1;
    end
    tag_next = 0;
  endfunction

  initial begin
    clear();
  end

  // ==========================================================================
  // Host side: what was sent
  // ==========================================================================
  function automatic void push_command(input bit channel, input command_t command);
    if (command_count[channel] == RING) begin
      kudu_llr_tb.fail("scoreboard: command ring full");
      return;
    end
    command_ring[channel][(command_head[channel] + command_count[channel]) % RING] = command;
    command_count[channel]++;
  endfunction

  function automatic int expect_read(input bit channel, input logic [33:0] address);
    int tag;
    tag = -1;
    for (int i = 0; i < HOST_TAGS; i++) begin
      if (tag < 0 && tag_free[(tag_next + i) % HOST_TAGS]) begin
        tag = (tag_next + i) % HOST_TAGS;
      end
    end
    if (tag < 0) begin
      return -1;
    end
    tag_next      = (tag + 1) % HOST_TAGS;
    tag_free[tag] = 0;
    reads[tag]    = '{valid: 1, channel: channel, address: address, beats: 0};
    order_ring[channel][(order_head[channel] + order_count[channel]) % 64] = 6'(tag);
    order_count[channel]++;
    push_command(channel, '{write: 1'b0, address: address});
    return tag;
  endfunction

  // A write cut short by an overflow expects only its first beats, none of
  // them last, and takes no part in the credit loop.
  function automatic void expect_write(input bit channel, input logic [33:0] address,
                                       input int serial, input int beats = READ_BEATS);
    push_command(channel, '{write: 1'b1, address: address});
    if (beats < READ_BEATS) begin
      for (int b = 0; b < beats; b++) begin
        push_beat(channel, {1'b0, write_beat(serial, b, seed)});
      end
      return;
    end
    if (credit_count[channel] > 0) begin
      credit_loop_sum += $realtime - credit_ring[channel][credit_head[channel]];
      credit_loops++;
      credit_head[channel] = (credit_head[channel] + 1) % 64;
      credit_count[channel]--;
    end
    if (sent_count[channel] < 64) begin
      sent_ring[channel][(sent_head[channel] + sent_count[channel]) % 64] = $realtime;
      sent_count[channel]++;
    end
    for (int b = 0; b < READ_BEATS; b++) begin
      push_beat(channel, {b == READ_BEATS - 1, write_beat(serial, b, seed)});
    end
  endfunction

  function automatic void push_beat(input bit channel, input logic [64:0] beat);
    if (beat_count[channel] == RING) begin
      kudu_llr_tb.fail("scoreboard: write beat ring full");
      return;
    end
    beat_ring[channel][(beat_head[channel] + beat_count[channel]) % RING] = beat;
    beat_count[channel]++;
  endfunction

  // ==========================================================================
  // Controller side
  // ==========================================================================
  function automatic logic [63:0] beat_data(input bit channel, input logic [33:0] address,
                                            input int beat);
    return read_beat(channel, address, beat, seed);
  endfunction

  function automatic bit beat_uerr(input bit channel, input logic [33:0] address, input int beat);
    return read_uerr(channel, address, beat, seed, uerr_rate);
  endfunction

  function automatic void mc_command(input bit channel, input bit write, input logic [33:0] address);
    command_t expected;
    if (ignore) begin
      return;
    end
    if (command_count[channel] == 0) begin
      kudu_llr_tb.fail($sformatf("mc%0d command (write %0d, address %h) that the host never sent",
                                 channel, write, address));
      return;
    end
    expected = command_ring[channel][command_head[channel]];
    command_head[channel] = (command_head[channel] + 1) % RING;
    command_count[channel]--;
    if (expected.write != write || expected.address != address) begin
      kudu_llr_tb.fail($sformatf("mc%0d command write %0d address %h, expected write %0d address %h",
                                 channel, write, address, expected.write, expected.address));
    end
    commands_checked++;
  endfunction

  function automatic void mc_write_beat(input bit channel, input logic [63:0] data, input bit last);
    logic [64:0] expected;
    if (ignore) begin
      return;
    end
    if (beat_count[channel] == 0) begin
      kudu_llr_tb.fail($sformatf("mc%0d write beat %h that the host never sent", channel, data));
      return;
    end
    expected = beat_ring[channel][beat_head[channel]];
    beat_head[channel] = (beat_head[channel] + 1) % RING;
    beat_count[channel]--;
    if (expected[63:0] != data || expected[64] != last) begin
      kudu_llr_tb.fail($sformatf("mc%0d write beat %h last %0d, expected %h last %0d",
                                 channel, data, last, expected[63:0], expected[64]));
    end
    write_beats_done++;
    if (last) begin
      writes_done++;
      if (sent_count[channel] > 0 && credit_count[channel] < 64) begin
        credit_ring[channel][(credit_head[channel] + credit_count[channel]) % 64] =
          sent_ring[channel][sent_head[channel]];
        credit_count[channel]++;
        sent_head[channel] = (sent_head[channel] + 1) % 64;
        sent_count[channel]--;
      end
    end
  endfunction

  // ==========================================================================
  // Host side: read data frames accepted in order
  // ==========================================================================
  function automatic int read_head(input bit channel);
    if (order_count[channel] == 0) begin
      return -1;
    end
    return int'(order_ring[channel][order_head[channel]]);
  endfunction

  function automatic void read_frame(input logic [5:0] tag, input logic [1:0] count,
                                     input logic [191:0] beats, input bit poison, input bit last);
    read_t read;
    int    expected_count;
    bit    expected_poison;
    if (ignore) begin
      return;
    end
    read = reads[tag];
    if (!read.valid) begin
      kudu_llr_tb.fail($sformatf("NB read data for host tag %0d, which has no read", tag));
      return;
    end
    if (read_head(read.channel) != int'(tag)) begin
      kudu_llr_tb.fail($sformatf("NB read data for tag %0d out of mc%0d issue order", tag, read.channel));
    end
    expected_count  = (READ_BEATS - read.beats) > 3 ? 3 : READ_BEATS - read.beats;
    expected_poison = 0;
    if (count != 2'(expected_count)) begin
      kudu_llr_tb.fail($sformatf("NB read tag %0d: frame of %0d beats after %0d, expected %0d",
                                 tag, count, read.beats, expected_count));
    end
    for (int b = 0; b < int'(count) && read.beats + b < READ_BEATS; b++) begin
      if (beats[64*b +: 64] != beat_data(read.channel, read.address, read.beats + b)) begin
        kudu_llr_tb.fail($sformatf("NB read tag %0d beat %0d is %h, expected %h", tag, read.beats + b,
                                   beats[64*b +: 64], beat_data(read.channel, read.address, read.beats + b)));
      end
      expected_poison |= beat_uerr(read.channel, read.address, read.beats + b);
    end
    if (poison != expected_poison) begin
      kudu_llr_tb.fail($sformatf("NB read tag %0d beats %0d..: poison %0d, expected %0d", tag,
                                 read.beats, poison, expected_poison));
    end
    poison_expected += expected_poison;
    poison_seen     += poison;
    read.beats      += int'(count);
    read_beats_done += count;
    if (last != (read.beats >= READ_BEATS)) begin
      kudu_llr_tb.fail($sformatf("NB read tag %0d: last %0d after %0d beats", tag, last, read.beats));
    end
    if (read.beats >= READ_BEATS || last) begin
      read.valid    = 0;
      tag_free[tag] = 1;
      if (read_head(read.channel) == int'(tag)) begin
        order_head[read.channel] = (order_head[read.channel] + 1) % 64;
        order_count[read.channel]--;
      end
      reads_done++;
    end
    reads[tag] = read;
  endfunction

  // ==========================================================================
  // End of a case
  // ==========================================================================
  function automatic int outstanding();
    return command_count[0] + command_count[1] + beat_count[0] + beat_count[1]
         + order_count[0] + order_count[1];
  endfunction

  function automatic void final_check(input string label);
    for (int c = 0; c < 2; c++) begin
      if (command_count[c] != 0) begin
        kudu_llr_tb.fail($sformatf("%s: %0d mc%0d commands never reached the controller", label,
                                   command_count[c], c));
      end
      if (beat_count[c] != 0) begin
        kudu_llr_tb.fail($sformatf("%s: %0d mc%0d write beats never reached the controller", label,
                                   beat_count[c], c));
      end
      if (order_count[c] != 0) begin
        kudu_llr_tb.fail($sformatf("%s: %0d mc%0d reads never returned to the host", label,
                                   order_count[c], c));
      end
    end
  endfunction

endmodule
