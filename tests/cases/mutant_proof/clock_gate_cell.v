// ==================================================================
// clock_gate_cell.v
// Clock gate cell as a black box
// ==================================================================

// prove.py turns each instance into an enable of the flops it clocks.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);
endmodule
