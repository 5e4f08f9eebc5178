// ==================================================================
// rbf_entry_stage.sv
// Packet entry register halfway down the spine
// ==================================================================
module rbf_entry_stage (
  input  logic        clock,
  input  logic        reset,
  input  logic        gate_test,

  // Packet FIFO read side
  input  logic        fifo_valid,
  input  logic [80:0] fifo_data,

  // Sequencer
  input  logic        entry_take,
  output logic        entry_valid,
  output logic [80:0] entry_data
);

  logic load;
  logic data_clock;

  // The registered take reaches the FIFO and this stage in the same
  // cycle, in which the FIFO still shows the taken entry. The stage
  // skips that cycle, so the entry cannot show again after its take.
  assign load = fifo_valid && !entry_take;

  // Entry valid
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= load;
    end
  end

  // Entry data, loaded only while the FIFO shows a whole entry
  rbf_clock_gate u_data_gate (
    .ENA  (load),
    .SE   (gate_test),
    .CLK  (clock),
    .GCLK (data_clock)
  );

  always_ff @(posedge data_clock) begin
    entry_data <= fifo_data;
  end

endmodule
