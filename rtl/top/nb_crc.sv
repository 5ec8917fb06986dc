// ============================================================================
// nb_crc.sv   NB acknowledgment insertion and CRC completion
// ============================================================================

module nb_crc
  import kudu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         sel_valid,
  input  logic         sel_align,
  input  logic [255:0] sel_frame,

  input  logic [7:0]   ack_expected,
  input  logic [2:0]   retry_count,

  output logic         out_valid,
  output logic         out_align,
  output logic [255:0] out_frame
);

  logic [31:0]  ack_crc;
  logic [255:0] frame;

  // The stored CRC covers the frame with ack and retry count zero. The CRC is
  // linear, so only the share of these 11 bits is added here.
  link_crc #(
    .WIDTH  (11),
    .OFFSET (ACK_LSB)
  ) u_ack_crc (
    .data ({retry_count, ack_expected}),
    .crc  (ack_crc)
  );

  always_comb begin
    frame = sel_frame;
    frame[ACK_LSB +: 8] = ack_expected;
    frame[RETRY_LSB +: 3] = retry_count;
    frame[CRC_LSB +: 32] = sel_frame[CRC_LSB +: 32] ^ ack_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      out_align <= 1'b0;
    end else begin
      out_valid <= sel_valid;
      out_align <= sel_align;
    end
  end

  always_ff @(posedge clk) begin
    out_frame <= frame;
  end

endmodule
