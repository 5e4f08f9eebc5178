// ==================================================================
// rbf_cic.sv
// Third-order CIC decimator shared by all beams
// ==================================================================

module rbf_cic #(
    parameter int BEAMS = 8
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        gate_test,

    input  logic [7:0]  sample,
    input  logic [2:0]  sample_beam,
    input  logic [7:0]  sample_select,
    input  logic [7:0]  sample_read,
    input  logic [2:0]  sample_tick,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic        sample_active,

    output logic [13:0] result,
    output logic [2:0]  result_beam,
    output logic [7:0]  result_select,
    output logic [7:0]  result_read,
    output logic        result_odd,
    output logic        result_valid,
    output logic        result_active
);

    // ------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------

    // The three integrators of a beam advance together: I2 and I3 take the
    // new I1 and I2 through a wider sum instead of a chain of adders.
    logic [13:0] integrator_1 [8];
    logic [13:0] integrator_2 [8];
    logic [13:0] integrator_3 [8];
    logic [13:0] input_value;
    logic [13:0] old_1;
    logic [13:0] old_2;
    logic [13:0] old_3;
    logic [13:0] new_1;
    logic [13:0] new_2;
    logic [13:0] new_3;

    // sample_read is zero on a line's first tick, which reads cleared
    // integrators
    assign input_value = {{6{sample[7]}}, sample};

    always_comb begin
        old_1 = '0;
        old_2 = '0;
        old_3 = '0;
        for (int beam = 0; beam < 8; beam++) begin
            old_1 |= sample_read[beam] ? integrator_1[beam] : 14'd0;
            old_2 |= sample_read[beam] ? integrator_2[beam] : 14'd0;
            old_3 |= sample_read[beam] ? integrator_3[beam] : 14'd0;
        end
    end

    assign new_1 = old_1 + input_value;
    assign new_2 = old_2 + old_1 + input_value;
    assign new_3 = old_3 + old_2 + old_1 + input_value;

    logic [13:0] integrated;
    logic [2:0]  integrated_beam;
    logic [7:0]  integrated_select;
    logic [7:0]  integrated_read;
    logic        integrated_odd;
    logic        integrated_valid;
    logic        integrated_first;
    logic        integrated_active;

    always_ff @(posedge clock) begin
        integrated        <= new_3;
        integrated_beam   <= sample_beam;
        integrated_select <= sample_select;
        integrated_read   <= (sample_first && sample_tick != 3'd7) ? 8'd0 : sample_select;
        integrated_odd    <= sample_tick == 3'd7;
        integrated_valid  <= sample_valid && sample_tick[1:0] == 2'd3;
        integrated_first  <= sample_first;
        integrated_active <= sample_active;
    end

    // ------------------------------------------------------------------
    // Combs, on ticks 3 and 7
    // ------------------------------------------------------------------

    logic [13:0] comb_1 [8];
    logic [13:0] comb_2 [8];
    logic [13:0] comb_3 [8];
    logic [13:0] previous_1;
    logic [13:0] previous_2;
    logic [13:0] previous_3;
    logic [13:0] difference_1;
    logic [13:0] difference_2;
    logic [13:0] difference_3;

    // integrated_read is zero on a line's first tick 3, which reads
    // cleared combs
    always_comb begin
        previous_1 = '0;
        previous_2 = '0;
        previous_3 = '0;
        for (int beam = 0; beam < 8; beam++) begin
            previous_1 |= integrated_read[beam] ? comb_1[beam] : 14'd0;
            previous_2 |= integrated_read[beam] ? comb_2[beam] : 14'd0;
            previous_3 |= integrated_read[beam] ? comb_3[beam] : 14'd0;
        end
    end

    assign difference_1 = integrated - previous_1;
    assign difference_2 = integrated - previous_1 - previous_2;
    assign difference_3 = integrated - previous_1 - previous_2 - previous_3;

    always_ff @(posedge clock) begin
        result        <= difference_3;
        result_beam   <= integrated_beam;
        result_select <= integrated_select;
        result_read   <= integrated_first ? 8'd0 : integrated_select;
        result_odd    <= integrated_odd;
        result_valid  <= integrated_valid;
        result_active <= integrated_active;
    end

    // ------------------------------------------------------------------
    // Beam state, one gate per beam and group
    // ------------------------------------------------------------------

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        logic        integrator_clock;
        logic        comb_clock;
        logic [13:0] state_1;
        logic [13:0] state_2;
        logic [13:0] state_3;
        logic [13:0] delayed_1;
        logic [13:0] delayed_2;
        logic [13:0] delayed_3;

        rbf_clock_gate u_integrator_gate (
            .ENA  ((sample_valid && sample_select[beam]) | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (integrator_clock)
        );

        always_ff @(posedge integrator_clock) begin
            state_1 <= new_1;
            state_2 <= new_2;
            state_3 <= new_3;
        end

        rbf_clock_gate u_comb_gate (
            .ENA  ((integrated_valid && integrated_select[beam]) | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (comb_clock)
        );

        always_ff @(posedge comb_clock) begin
            delayed_1 <= integrated;
            delayed_2 <= difference_1;
            delayed_3 <= difference_2;
        end

        assign integrator_1[beam] = state_1;
        assign integrator_2[beam] = state_2;
        assign integrator_3[beam] = state_3;
        assign comb_1[beam]       = delayed_1;
        assign comb_2[beam]       = delayed_2;
        assign comb_3[beam]       = delayed_3;
    end

    for (genvar beam = BEAMS; beam < 8; beam++) begin : g_absent
        assign integrator_1[beam] = 14'd0;
        assign integrator_2[beam] = 14'd0;
        assign integrator_3[beam] = 14'd0;
        assign comb_1[beam]       = 14'd0;
        assign comb_2[beam]       = 14'd0;
        assign comb_3[beam]       = 14'd0;
    end

endmodule
