// ==================================================================
// tile_protocol.sv
// Tile pin protocol as formal assumptions
// ==================================================================

// The specification holds a reset for 23 cycles or more. The proofs
// assume 8, fewer than that, so that they cover every legal reset.
module tile_protocol #(
    parameter int MINIMUM_RESET = 8
) (
    input  logic       clock,
    input  logic       seq_reset,
    input  logic       seq_frame,
    input  logic       seq_start,

    output logic       judged,
    output logic       framed,
    output logic       aligned,
    output logic [5:0] since_frame
);

    logic [1:0] edges       = 2'd0;
    logic [5:0] reset_run   = 6'd0;
    logic       framed_q    = 1'b0;
    logic       aligned_q   = 1'b0;
    logic [5:0] since_q     = 6'd0;

    // Outputs stand from the second edge of the first reset
    assign judged      = edges >= 2'd2;
    assign framed      = framed_q;
    assign aligned     = aligned_q;
    assign since_frame = since_q;

    // Reset first and long enough, frames every 64 cycles from the first
    // one after a reset, and seq_start only in frame cycle 48
    always @(posedge clock) begin
        if (edges == 2'd0) assume (seq_reset);
        if (!seq_reset && reset_run != 6'd0) assume (reset_run >= MINIMUM_RESET);
        if (seq_reset) assume (!seq_frame);
        if (!seq_reset && framed_q) assume (seq_frame == (since_q == 6'd63));
        if (seq_start) assume (!seq_reset && framed_q && since_q == 6'd47);
    end

    // Pin history
    always @(posedge clock) begin
        if (edges != 2'd3) edges <= edges + 2'd1;
        reset_run <= !seq_reset ? 6'd0 : (reset_run == 6'd63 ? 6'd63 : reset_run + 6'd1);
        framed_q  <= !seq_reset && (framed_q || seq_frame);
        aligned_q <= !seq_reset && framed_q;
        since_q   <= seq_frame ? 6'd0 : since_q + 6'd1;
    end

endmodule
