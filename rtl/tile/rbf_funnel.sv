// ==================================================================
// rbf_funnel.sv
// Eight window ticks at a beam's offset
// ==================================================================

module rbf_funnel (
    input  logic         clock,
    input  logic [127:0] window,
    input  logic [6:0]   offset,
    output logic [7:0]   ticks
);

    // ------------------------------------------------------------------
    // Coarse shift by 64, 32, 16 and 8, around the window
    // ------------------------------------------------------------------

    logic [70:0] shift_64;
    logic [38:0] shift_32;
    logic [22:0] shift_16;
    logic [14:0] shift_8;

    always_comb begin
        for (int index = 0; index < 71; index++) begin
            shift_64[index] = offset[6] ? window[(index + 64) % 128] : window[index];
        end
        for (int index = 0; index < 39; index++) begin
            shift_32[index] = offset[5] ? shift_64[index + 32] : shift_64[index];
        end
        for (int index = 0; index < 23; index++) begin
            shift_16[index] = offset[4] ? shift_32[index + 16] : shift_32[index];
        end
        for (int index = 0; index < 15; index++) begin
            shift_8[index] = offset[3] ? shift_16[index + 8] : shift_16[index];
        end
    end

    logic [14:0] coarse;
    logic [2:0]  fine_offset;

    always_ff @(posedge clock) begin
        coarse      <= shift_8;
        fine_offset <= offset[2:0];
    end

    // ------------------------------------------------------------------
    // Fine shift by 0 to 7
    // ------------------------------------------------------------------

    always_ff @(posedge clock) begin
        ticks <= 8'(coarse >> fine_offset);
    end

endmodule
