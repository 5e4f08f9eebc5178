// ==================================================================
// fakeregfile_128x64.sv
// Two-port bit-masked register file model for simulation
// ==================================================================
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read, held while disabled
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // One address read and written in one cycle has no defined result.
  // Collisions are judged once the write port has been idle for sixteen
  // cycles, as every reset leaves it, so that a random or all-ones start
  // state before reset is not taken for one. The read port need not be
  // idle too, or a read enable that never falls would go unjudged.
  int idle_cycles;
  bit judging;

  initial begin
    idle_cycles = 0;
    judging = 1'b0;
  end

  always @(posedge rclk) begin
    if (wen_in === 1'b0) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end

    if (idle_cycles >= 16) begin
      judging <= 1'b1;
    end

    if (judging) begin
      assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
        else $error("fakeregfile_128x64: address %0d read and written in one cycle", raddr_in);
    end
  end

endmodule
