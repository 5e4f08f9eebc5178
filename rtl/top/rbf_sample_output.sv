// ==================================================================
// rbf_sample_output.sv
// Sample bus registers at the north pins
// ==================================================================
module rbf_sample_output (
  input  logic        clock,
  input  logic        valid_in,
  input  logic [5:0]  tag_in,
  input  logic [15:0] data_in,
  output logic        smp_valid,
  output logic [5:0]  smp_tag,
  output logic [15:0] smp_data
);

  always_ff @(posedge clock) begin
    smp_valid <= valid_in;
    smp_tag <= tag_in;
    smp_data <= data_in;
  end

endmodule
