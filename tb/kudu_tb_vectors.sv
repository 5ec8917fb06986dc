// ============================================================================
// kudu_tb_vectors.sv   bench functions against the reference vectors
// ============================================================================

`timescale 1ns/1ps

module kudu_tb_vectors
  import kudu_pkg::*;
  import kudu_tb_pkg::*;
();

  int checked;
  int failed;

  function automatic void expect_equal(input string what, input logic [255:0] seen,
                                       input logic [255:0] expected);
    checked++;
    if (seen !== expected) begin
      failed++;
      if (failed <= 5) begin
        kudu_llr_tb.fail($sformatf("vectors: %s is %h, reference %h", what, seen, expected));
      end
    end
  endfunction

  // ==========================================================================
  // CRC and frame packing
  // ==========================================================================
  task automatic check_crc();
    logic [31:0]  single [224];
    logic [255:0] triples [48];
    logic [255:0] stored;
    logic [255:0] sent;
    $readmemh("tests/cases/crc_single_bit.hex", single);
    for (int i = 0; i < 224; i++) begin
      expect_equal($sformatf("CRC of bit %0d", i), 256'(crc32_frame(224'(1) << i)), 256'(single[i]));
    end
    $readmemh("tests/cases/frame_crc.hex", triples);
    for (int c = 0; c < 16; c++) begin
      stored = triples[3*c];
      sent   = triples[3*c+2];
      expect_equal($sformatf("stored frame %0d", c),
                   make_frame(frame_type(stored), frame_seq(stored), 8'd0, 3'd0, frame_payload(stored)), stored);
      expect_equal($sformatf("sent frame %0d", c),
                   make_frame(frame_type(sent), frame_seq(sent), frame_ack(sent), frame_retry(sent),
                              frame_payload(sent)), sent);
      expect_equal($sformatf("ack share %0d", c), stored ^ triples[3*c+1], sent);
    end
  endtask

  // ==========================================================================
  // Scrambler
  // ==========================================================================
  task automatic check_scrambler();
    logic [15:0] keys [1023];
    logic [22:0] state;
    $readmemh("tests/cases/scrambler_keys.hex", keys);
    state = SCRAMBLER_SEED;
    for (int n = 0; n < 1023; n++) begin
      expect_equal($sformatf("key %0d", n), 256'(scrambler_key(state)), 256'(keys[n]));
      state = scrambler_next(state);
    end
  endtask

  // ==========================================================================
  // Lane striping both ways
  // ==========================================================================
  // first is the stream index of the first frame; the spare map and notices
  // take effect at the alignment frame at index 1024
  task automatic check_lanes(input string name, input int first, input logic [3:0][2:0] late_map,
                             input logic [19:0] late_notices);
    logic [31:0]       words  [160];
    logic [255:0]      frames [16];
    logic [19:0][15:0] slices;
    logic [19:0][15:0] row;
    logic [3:0][2:0]   map;
    logic [19:0]       notices;
    logic [22:0]       state;
    logic [255:0]      decoded;
    int                index;

    $readmemh({"tests/cases/", name, ".hex"}, words);
    $readmemh({"tests/cases/", name, "_frames.hex"}, frames);
    map     = '0;
    notices = '0;
    state   = SCRAMBLER_SEED;
    for (int n = 1; n < first % ALIGN_INTERVAL; n++) begin
      state = scrambler_next(state);
    end

    for (int f = 0; f < 16; f++) begin
      index = first + f;
      if (index % ALIGN_INTERVAL == 0) begin
        if (index > 0) begin
          map     = late_map;
          notices = late_notices;
        end
        slices = stripe_alignment(map, notices);
        for (int j = 0; j < 16; j++) begin
          expect_equal($sformatf("%s marker of lane %0d", name, j),
                       256'(slices[5*(j/4) + j%4]), 256'(frames[f][16*j +: 16]));
        end
        state = SCRAMBLER_SEED;
      end else begin
        slices  = stripe_frame(frames[f], map, state);
        decoded = unstripe_frame(slices, map, state);
        expect_equal($sformatf("%s frame %0d through the lanes", name, index), decoded, frames[f]);
        state = scrambler_next(state);
      end
      for (int l = 0; l < LANES; l++) begin
        row[l] = words[20*(f/2) + l][16*(f%2) +: 16];
      end
      expect_equal($sformatf("%s slices of frame %0d", name, index), 256'(slices), 256'(row));
    end
  endtask

  // ==========================================================================
  // Go-back-N rules of the host against the reference scenarios
  // ==========================================================================
  // The files give events one per line. A lane rollback is not an event of
  // its own, so it is applied where the reference drops frames for a lane
  // (receiver) or starts a replay that no count change explains (sender).
  task automatic check_retry_rx(input string name);
    logic [31:0] items [1024];
    rx_rule_t    rule;
    int          action;
    logic [3:0]  kind;
    for (int i = 0; i < 1024; i++) items[i] = '1;
    $readmemh({"tests/cases/retry_rx_", name, ".hex"}, items);
    rule = '{default: '0};
    for (int i = 0; i < 1024 && items[i] != '1; i++) begin
      kind           = items[i][31:28];
      rule.lane_hold = items[i][19:16] == 4'(RX_DROP_LANE);
      case (kind)
        4'd0:    action = rx_rule_receive(rule, TYPE_RDATA, items[i][27:20], 1);
        4'd1:    action = rx_rule_receive(rule, TYPE_RDATA, items[i][27:20], 0);
        4'd2:    action = rx_rule_receive(rule, TYPE_IDLE, items[i][27:20], 1);
        default: action = rx_rule_timeout(rule) ? RX_TIMEOUT : RX_UNSEQUENCED;
      endcase
      expect_equal($sformatf("retry_rx_%s event %0d", name, i),
                   256'({4'(action), rule.expected, 1'b0, rule.count, 3'b0, rule.requesting}),
                   256'({items[i][19:16], items[i][15:8], items[i][7:4], items[i][3:0]}));
    end
  endtask

  task automatic check_retry_tx(input string name);
    logic [31:0] items [1024];
    tx_rule_t    rule;
    int          sent;
    logic [7:0]  seq;
    for (int i = 0; i < 1024; i++) items[i] = '1;
    $readmemh({"tests/cases/retry_tx_", name, ".hex"}, items);
    rule = '{default: '0};
    for (int i = 0; i < 1024 && items[i] != '1; i++) begin
      if (items[i][31:28] == 4'd4) begin
        tx_rule_peer(rule, items[i][27:20], items[i][18:16]);
        expect_equal($sformatf("retry_tx_%s event %0d", name, i), 256'({rule.oldest, rule.next}),
                     256'(items[i][15:0]));
      end else begin
        if (items[i][19:16] == 4'(TX_REPLAY) && !rule.replaying) begin
          tx_rule_rollback(rule);
        end
        sent = tx_rule_send(rule, items[i][19:16] == 4'(TX_NEW), seq);
        expect_equal($sformatf("retry_tx_%s event %0d", name, i), 256'({4'(sent), seq, rule.oldest, rule.next}),
                     256'({items[i][19:16], items[i][27:20], items[i][15:0]}));
      end
    end
  endtask

  // ==========================================================================
  // Host credit accounting
  // ==========================================================================
  // Three items a control frame: credits spent before it, its cumulative
  // counts, and the credits available after it. The replay starts from the
  // host's own full counts.
  localparam int CREDIT_FRAMES = 192;

  task automatic check_credits();
    logic [47:0] items [3 * CREDIT_FRAMES];
    int          available [6];
    logic [7:0]  last [6];
    logic [7:0]  count;
    $readmemh("tests/cases/credit_counts.hex", items);
    for (int i = 0; i < 6; i++) begin
      available[i] = kudu_llr_tb.u_host_tx.full_credit(i);
      last[i]      = '0;
    end
    for (int f = 0; f < CREDIT_FRAMES; f++) begin
      for (int i = 0; i < 6; i++) begin
        count        = items[3*f+1][8*i +: 8];
        available[i] += int'(8'(count - last[i])) - int'(items[3*f][8*i +: 8]);
        last[i]      = count;
        expect_equal($sformatf("credits of kind %0d after control frame %0d", i, f), 256'(available[i]),
                     256'(items[3*f+2][8*i +: 8]));
      end
    end
  endtask

  function automatic string scenario(input int index);
    case (index)
      0:       return "single";
      1:       return "burst";
      2:       return "timeout";
      3:       return "stale";
      4:       return "lost_return";
      5:       return "wrap";
      default: return "rollback";
    endcase
  endfunction

  task automatic check_all();
    logic [3:0][2:0] spare_map;
    checked = 0;
    failed  = 0;
    check_crc();
    check_scrambler();
    spare_map    = '0;
    spare_map[1] = 3'b110;
    for (int c = 0; c < 2; c++) begin
      check_lanes(c == 0 ? "lane_startup" : "lane_spare_boundary", c == 0 ? 0 : 1016,
                  c == 0 ? '0 : spare_map, c == 0 ? '0 : 20'h0_4008);
    end
    for (int c = 0; c < 7; c++) begin
      check_retry_rx(scenario(c));
      check_retry_tx(scenario(c));
    end
    check_credits();
    kudu_llr_tb.note($sformatf("vectors: %0d items checked, %0d wrong", checked, failed));
  endtask

endmodule
