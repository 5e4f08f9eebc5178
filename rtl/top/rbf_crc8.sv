// ==================================================================
// rbf_crc8.sv
// CRC-8 step over one command word
// ==================================================================
module rbf_crc8 (
  input  logic [7:0]  crc_in,
  input  logic [15:0] word,
  output logic [7:0]  crc_out
);

  // Polynomial 0x07, word fed most significant bit first
  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (crc_out[7] ^ word[bit_index]) begin
        crc_out = {crc_out[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc_out = {crc_out[6:0], 1'b0};
      end
    end
  end

endmodule
