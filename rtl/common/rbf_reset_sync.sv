// ==================================================================
// rbf_reset_sync.sv
// Reset synchronizer with test bypass
// ==================================================================
module rbf_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic [1:0] stages;

  // Asserted at once, released on the second edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan takes the pin directly
  assign reset_n_sync = test_mode ? reset_n : stages[1];

endmodule
