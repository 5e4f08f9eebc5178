// ==================================================================
// rbf_compensate.sv
// Step insertion and carry release for one beam
// ==================================================================

module rbf_compensate (
    input  logic       clock,

    input  logic [7:0] ticks,
    input  logic [1:0] delay_low,
    input  logic       step_allowed,
    input  logic       first_block,

    input  logic [3:0] oldest,
    output logic [3:0] entry,

    output logic [7:0] value_zero,
    output logic [7:0] value_sign
);

    // ------------------------------------------------------------------
    // Element history
    // ------------------------------------------------------------------

    // oldest is {carry up, carry down, delay[1:0]} of the element's last
    // block. Delays move by -1 to +2 ticks per block unless an accumulator
    // wraps, and a wrap blocks the step upstream, so two delay bits find
    // a step.
    logic       carry_up;
    logic       carry_down;
    logic [1:0] last_low;

    assign carry_up   = !first_block && oldest[3];
    assign carry_down = !first_block && oldest[2];
    assign last_low   = oldest[1:0];

    // ------------------------------------------------------------------
    // Step
    // ------------------------------------------------------------------

    logic step;
    logic pair_up;
    logic pair_down;
    logic stepped_up;
    logic stepped_down;

    assign step      = !first_block && step_allowed && (delay_low - last_low == 2'd1);
    assign pair_up   = ticks[0] && ticks[1];
    assign pair_down = !ticks[0] && !ticks[1];

    assign stepped_up   = step ? (carry_up && !pair_down) || (!carry_down && pair_up) : carry_up;
    assign stepped_down = step ? (carry_down && !pair_up) || (!carry_up && pair_down) : carry_down;

    // ------------------------------------------------------------------
    // Release on the first opposite tick
    // ------------------------------------------------------------------

    logic [7:0] opposite;
    logic [7:0] released;
    logic [7:0] zero;

    always_comb begin
        opposite = stepped_up ? ~ticks : (stepped_down ? ticks : 8'd0);
        opposite[0] = opposite[0] && !step;
        released = opposite & ~(opposite - 8'd1);
        zero = released;
        zero[0] = released[0] || step;
    end

    assign entry = {stepped_up && opposite == 8'd0, stepped_down && opposite == 8'd0, delay_low};

    always_ff @(posedge clock) begin
        value_zero <= zero;
        value_sign <= ticks;
    end

endmodule
