// ============================================================================
// link_crc.sv   CRC-32 share of a frame field as XOR tree
// ============================================================================

module link_crc
  import kudu_pkg::*;
#(
  parameter int WIDTH  = 224,
  parameter int OFFSET = 0
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  // Each CRC bit is the XOR of the field bits whose own CRC has that bit set.
  // Spelled out this way, synthesis builds a balanced tree per bit instead of
  // the 224-step shift chain of the package function.
  function automatic logic [31:0][WIDTH-1:0] crc_rows();
    logic [31:0] column;
    crc_rows = '0;
    for (int j = 0; j < WIDTH; j++) begin
      column = crc32_frame(224'(1) << (OFFSET + j));
      for (int i = 0; i < 32; i++) begin
        crc_rows[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [31:0][WIDTH-1:0] ROWS = crc_rows();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc[i] = ^(data & ROWS[i]);
    end
  end

endmodule
