// ==================================================================
// rbf_halfband.sv
// Seven-tap halfband decimator shared by all beams
// ==================================================================

module rbf_halfband #(
    parameter int BEAMS = 8
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        gate_test,

    input  logic [13:0] cic,
    input  logic [2:0]  cic_beam,
    input  logic [7:0]  cic_select,
    input  logic [7:0]  cic_read,
    input  logic        cic_odd,
    input  logic        cic_valid,
    input  logic        cic_active,

    output logic [15:0] result,
    output logic [2:0]  result_beam,
    output logic        result_valid,
    output logic        result_active
);

    // ------------------------------------------------------------------
    // History per beam
    // ------------------------------------------------------------------

    // For block m the odd CIC output c[2m+1] meets c[2m-1], c[2m-2],
    // c[2m-3] and c[2m-5]. The even output c[2m] waits in the held
    // register until the history shifts by two after the odd one.
    logic [13:0] history_1 [8];
    logic [13:0] history_2 [8];
    logic [13:0] history_3 [8];
    logic [13:0] history_5 [8];
    logic [13:0] tap_1;
    logic [13:0] tap_2;
    logic [13:0] tap_3;
    logic [13:0] tap_5;

    // cic_read is zero in block 0 of a line, which reads a cleared history
    always_comb begin
        tap_1 = '0;
        tap_2 = '0;
        tap_3 = '0;
        tap_5 = '0;
        for (int beam = 0; beam < 8; beam++) begin
            tap_1 |= cic_read[beam] ? history_1[beam] : 14'd0;
            tap_2 |= cic_read[beam] ? history_2[beam] : 14'd0;
            tap_3 |= cic_read[beam] ? history_3[beam] : 14'd0;
            tap_5 |= cic_read[beam] ? history_5[beam] : 14'd0;
        end
    end

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        logic        held_clock;
        logic        history_clock;
        logic [13:0] held_value;
        logic [13:0] value_1;
        logic [13:0] value_2;
        logic [13:0] value_3;
        logic [13:0] value_5;

        rbf_clock_gate u_held_gate (
            .ENA  ((cic_valid && !cic_odd && cic_select[beam]) | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (held_clock)
        );

        always_ff @(posedge held_clock) begin
            held_value <= cic;
        end

        rbf_clock_gate u_history_gate (
            .ENA  ((cic_valid && cic_odd && cic_select[beam]) | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (history_clock)
        );

        always_ff @(posedge history_clock) begin
            value_1 <= cic;
            value_2 <= held_value;
            value_3 <= tap_1;
            value_5 <= tap_3;
        end

        assign history_1[beam] = value_1;
        assign history_2[beam] = value_2;
        assign history_3[beam] = value_3;
        assign history_5[beam] = value_5;
    end

    for (genvar beam = BEAMS; beam < 8; beam++) begin : g_absent
        assign history_1[beam] = 14'd0;
        assign history_2[beam] = 14'd0;
        assign history_3[beam] = 14'd0;
        assign history_5[beam] = 14'd0;
    end

    // ------------------------------------------------------------------
    // Tap pairs
    // ------------------------------------------------------------------

    logic signed [14:0] inner_pair;
    logic signed [14:0] outer_pair;
    logic signed [13:0] centre;
    logic [2:0]         pair_beam;
    logic               pair_valid;
    logic               pair_active;

    always_ff @(posedge clock) begin
        inner_pair  <= 15'($signed(tap_1)) + 15'($signed(tap_3));
        outer_pair  <= 15'($signed(cic)) + 15'($signed(tap_5));
        centre      <= $signed(tap_2);
        pair_beam   <= cic_beam;
        pair_valid  <= cic_valid && cic_odd;
        pair_active <= cic_active;
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    // Taps -96, 608, 1024, 608, -96 are 32 times -3, 19, 32, 19, -3, so
    // (acc + 256) >> 9 equals (T + 8) >> 4 with T on the smaller taps.
    logic signed [20:0] positive_part;
    logic signed [20:0] negative_part;
    logic [2:0]         product_beam;
    logic               product_valid;
    logic               product_active;

    always_ff @(posedge clock) begin
        positive_part  <= 21'(inner_pair) * 21'sd19 + (21'(centre) <<< 5) + 21'sd8;
        negative_part  <= 21'(outer_pair) * 21'sd3;
        product_beam   <= pair_beam;
        product_valid  <= pair_valid;
        product_active <= pair_active;
    end

    // ------------------------------------------------------------------
    // Output, one round-half-up
    // ------------------------------------------------------------------

    logic signed [20:0] total;

    assign total = positive_part - negative_part;

    always_ff @(posedge clock) begin
        result        <= 16'(total >>> 4);
        result_beam   <= product_beam;
        result_valid  <= product_valid;
        result_active <= product_active;
    end

endmodule
