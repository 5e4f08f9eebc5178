// ==================================================================
// clock_gate_model.v
// Clock gate cell model for simulation
// ==================================================================
`timescale 1ns/1ps

// The latch is open while CLK is low, so GCLK carries the enable
// sampled before the rising edge.
//
// With CLOCK_GATE_WATCH defined (to a condition of the bench), an
// unknown enable keeps the gate closed, and is reported while the
// condition holds. An unknown clock edge would let a gated flop take
// its reset by accident of the simulation, so a flop counts as reset
// only where its gate was known to open.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open_enable;

  always @(CLK or ENA or SE) if (!CLK) open_enable = ENA | SE;

`ifdef CLOCK_GATE_WATCH
  assign GCLK = CLK & (open_enable === 1'b1);

  always @(posedge CLK)
    if ((`CLOCK_GATE_WATCH) && $isunknown(open_enable)) $display("GATE UNKNOWN %m at %0t", $time);
`else
  assign GCLK = CLK & open_enable;
`endif
endmodule
