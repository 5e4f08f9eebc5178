// ==================================================================
// rbf_tile_output.sv
// Per-beam sample bank and output slots
// ==================================================================

module rbf_tile_output #(
    parameter int BEAMS      = 8,
    parameter int OUT_OFFSET = 0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        gate_test,

    input  logic [15:0] sample,
    input  logic [2:0]  sample_beam,
    input  logic        sample_valid,
    input  logic        sample_active,

    input  logic [5:0]  frame_cycle,
    input  logic [2:0]  slot,

    output logic        next_valid,
    output logic [2:0]  next_beam,
    output logic [15:0] next_data
);

    // ------------------------------------------------------------------
    // Bank, one sample per beam
    // ------------------------------------------------------------------

    logic [15:0] bank [8];
    logic [7:0]  bank_valid;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        logic        bank_clock;
        logic [15:0] bank_value;
        logic        bank_filled;

        rbf_clock_gate u_bank_gate (
            .ENA  ((sample_valid && sample_beam == 3'(beam)) | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            if (reset) begin
                bank_filled <= 1'b0;
            end else begin
                bank_filled <= sample_active;
            end
            bank_value <= sample;
        end

        assign bank[beam]       = bank_value;
        assign bank_valid[beam] = bank_filled;
    end

    for (genvar beam = BEAMS; beam < 8; beam++) begin : g_absent
        assign bank[beam]       = 16'd0;
        assign bank_valid[beam] = 1'b0;
    end

    // ------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------

    // The port register takes beam b one cycle before its frame cycle
    // 8b + slot + OUT_OFFSET.
    logic [5:0] position;
    logic [2:0] beam;
    logic       emit;

    assign position = frame_cycle - {3'd0, slot} - 6'(OUT_OFFSET - 1);
    assign beam     = position[5:3];
    assign emit     = !reset && position[2:0] == 3'd0 && bank_valid[beam];

    assign next_valid = emit;
    assign next_beam  = emit ? beam : 3'd0;
    assign next_data  = emit ? bank[beam] : 16'd0;

endmodule
