// ==================================================================
// rbf_elem_input.sv
// Element bus registers at the south pins
// ==================================================================
module rbf_elem_input (
  input  logic        clock,
  input  logic [63:0] elem_data,
  input  logic [2:0]  elem_patch,
  input  logic        elem_line,
  output logic [63:0] data_q,
  output logic [2:0]  patch_q,
  output logic        line_q
);

  always_ff @(posedge clock) begin
    data_q <= elem_data;
    patch_q <= elem_patch;
    line_q <= elem_line;
  end

endmodule
