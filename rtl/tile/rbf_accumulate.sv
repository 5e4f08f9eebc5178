// ==================================================================
// rbf_accumulate.sv
// Beam sums per tick and their block buffer
// ==================================================================

module rbf_accumulate #(
    parameter int BEAMS = 8
) (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  gate_test,

    input  logic [BEAMS-1:0][7:0] value_zero,
    input  logic [BEAMS-1:0][7:0] value_sign,
    input  logic                  first_element,
    input  logic                  last_element,
    input  logic                  block_first,
    input  logic                  block_active,

    input  logic [5:0]            sample_index,
    output logic [7:0]            sample,
    output logic [2:0]            sample_beam,
    output logic [7:0]            sample_select,
    output logic [7:0]            sample_read,
    output logic [2:0]            sample_tick,
    output logic                  sample_valid,
    output logic                  sample_first,
    output logic                  sample_active
);

    logic [7:0] buffer [8][8];

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam

        // ------------------------------------------------------------------
        // Accumulators, element 0 loads
        // ------------------------------------------------------------------

        logic [7:0] total [8];
        logic [7:0] next_total [8];

        always_comb begin
            for (int tick = 0; tick < 8; tick++) begin
                next_total[tick] = (first_element ? 8'd0 : total[tick])
                                 + (value_zero[beam][tick] ? 8'd0 : (value_sign[beam][tick] ? 8'd1 : 8'hFF));
            end
        end

        always_ff @(posedge clock) begin
            total <= next_total;
        end

        // ------------------------------------------------------------------
        // Block buffer, loaded with the sums after element 63
        // ------------------------------------------------------------------

        logic       buffer_clock;
        logic [7:0] block_total [8];

        rbf_clock_gate u_buffer_gate (
            .ENA  (last_element | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (buffer_clock)
        );

        always_ff @(posedge buffer_clock) begin
            block_total <= next_total;
        end

        assign buffer[beam] = block_total;

    end

    for (genvar beam = BEAMS; beam < 8; beam++) begin : g_absent
        assign buffer[beam] = '{default: 8'd0};
    end

    // ------------------------------------------------------------------
    // Block flags
    // ------------------------------------------------------------------

    logic buffer_first;
    logic buffer_active;

    always_ff @(posedge clock) begin
        if (reset) begin
            buffer_first  <= 1'b0;
            buffer_active <= 1'b0;
        end else if (last_element) begin
            buffer_first  <= block_first;
            buffer_active <= block_active;
        end
    end

    // ------------------------------------------------------------------
    // Read, tick-major, one beam per cycle
    // ------------------------------------------------------------------

    // The beam also leaves one-hot, and a second copy is zero on a line's
    // first tick, so that the CIC reads its state without a decode. The
    // integrators of a line's first tick read as cleared.
    logic [7:0] beam_bit;

    assign beam_bit = 8'd1 << sample_index[2:0];

    always_ff @(posedge clock) begin
        sample        <= buffer[sample_index[2:0]][sample_index[5:3]];
        sample_beam   <= sample_index[2:0];
        sample_select <= beam_bit;
        sample_read   <= (buffer_first && sample_index[5:3] == 3'd0) ? 8'd0 : beam_bit;
        sample_tick   <= sample_index[5:3];
        sample_valid  <= 32'(sample_index[2:0]) < BEAMS;
        sample_first  <= buffer_first;
        sample_active <= buffer_active;
    end

endmodule
