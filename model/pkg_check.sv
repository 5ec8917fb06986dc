// ============================================================================
// pkg_check.sv   kudu_pkg functions against the reference vectors
// ============================================================================

module pkg_check;

  import kudu_pkg::*;

  parameter string CASES = "tests/cases";

  logic [255:0] frames     [0:63];
  logic [31:0]  single_crc [0:223];
  logic [15:0]  keys       [0:1022];
  logic [22:0]  states     [0:63];

  int errors;
  int checked;

  initial begin
    errors  = 0;
    checked = 0;
    for (int i = 0; i < 64; i++) begin
      frames[i] = 'x;
    end
    $readmemh({CASES, "/frame_crc.hex"}, frames);
    $readmemh({CASES, "/crc_single_bit.hex"}, single_crc);
    $readmemh({CASES, "/scrambler_keys.hex"}, keys);
    $readmemh({CASES, "/scrambler_states.hex"}, states);

    // frame triples: stored, ack share, sent
    for (int i = 0; i < 64; i++) begin
      if (!$isunknown(frames[i])) begin
        checked++;
        if (crc32_frame(frames[i][223:0]) != frames[i][255:224]) begin
          $display("FAIL frame item %0d crc %h expected %h", i, crc32_frame(frames[i][223:0]), frames[i][255:224]);
          errors++;
        end
      end
    end
    for (int i = 0; i + 2 < 64; i += 3) begin
      if (!$isunknown(frames[i + 2]) && (frames[i] ^ frames[i + 1]) != frames[i + 2]) begin
        $display("FAIL frame triple %0d does not add up", i / 3);
        errors++;
      end
    end

    // single bits
    for (int i = 0; i < 224; i++) begin
      checked++;
      if (crc32_frame(224'(1) << i) != single_crc[i]) begin
        $display("FAIL crc of bit %0d", i);
        errors++;
      end
    end

    // keystream and states
    begin
      logic [22:0] state;
      state = SCRAMBLER_SEED;
      for (int n = 0; n < 1023; n++) begin
        checked++;
        if (n < 64 && state != states[n]) begin
          $display("FAIL scrambler state %0d %h expected %h", n, state, states[n]);
          errors++;
        end
        if (scrambler_key(state) != keys[n]) begin
          $display("FAIL scrambler key %0d %h expected %h", n, scrambler_key(state), keys[n]);
          errors++;
        end
        state = scrambler_next(state);
      end
    end

    // marker
    checked++;
    if (marker(1'b1, 1'b1, 4'd13) != 16'hB2FD) begin
      $display("FAIL marker %h", marker(1'b1, 1'b1, 4'd13));
      errors++;
    end

    $display("pkg_check: %0d checks, %0d errors", checked, errors);
    if (errors != 0 || checked < 1300) begin
      $display("PKG CHECK FAILED");
      $fatal(1);
    end
    $display("PKG CHECK PASSED");
    $finish;
  end

endmodule
