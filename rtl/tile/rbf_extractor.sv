// ==================================================================
// rbf_extractor.sv
// Window copies feeding one funnel per beam
// ==================================================================

module rbf_extractor #(
    parameter int BEAMS = 8
) (
    input  logic                  clock,
    input  logic [127:0]          window_lower_beams,
    input  logic [127:0]          window_upper_beams,
    input  logic [BEAMS-1:0][6:0] offset,
    output logic [BEAMS-1:0][7:0] ticks
);

    // The window register is kept twice, each copy feeding half of the
    // funnels, to halve the load on every window bit.
    localparam int LOWER_BEAMS = (BEAMS + 1) / 2;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        rbf_funnel u_funnel (
            .clock  (clock),
            .window (beam < LOWER_BEAMS ? window_lower_beams : window_upper_beams),
            .offset (offset[beam]),
            .ticks  (ticks[beam])
        );
    end

endmodule
