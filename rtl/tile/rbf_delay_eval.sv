// ==================================================================
// rbf_delay_eval.sv
// Per-beam whole-tick delays and their largest value
// ==================================================================

module rbf_delay_eval #(
    parameter int BEAMS = 8
) (
    input  logic                   clock,
    input  logic [5:0]             element,

    input  logic [BEAMS-1:0][15:0] steer_x,
    input  logic [BEAMS-1:0][15:0] steer_y,
    input  logic [BEAMS-1:0][15:0] focus,
    input  logic [BEAMS-1:0][23:0] base,
    input  logic [BEAMS-1:0]       focus_hold,
    input  logic [BEAMS-1:0]       base_hold,
    input  logic [7:0]             range_low,
    input  logic [7:0]             range_high,

    output logic [BEAMS-1:0][7:0]  delay,
    output logic [BEAMS-1:0]       step_allowed,
    output logic [7:0]             delay_max
);

    function automatic logic [7:0] larger(logic [7:0] first, logic [7:0] second);
        return (first > second) ? first : second;
    endfunction

    // ------------------------------------------------------------------
    // Element coordinates
    // ------------------------------------------------------------------

    // X = 2 * column - 7 and Y = 2 * row - 7 are odd, and R = X^2 + Y^2
    // is 8k + 2, so only column, row and k are stored. Each half of the
    // beams has its own copy, to keep the load off the products.
    localparam int HALVES = 2;

    logic [2:0] column [HALVES];
    logic [2:0] row    [HALVES];
    logic [3:0] ring   [HALVES];

    function automatic logic [3:0] square_eighths(logic [2:0] place);
        case (place)
            3'd0, 3'd7: return 4'd6;
            3'd1, 3'd6: return 4'd3;
            3'd2, 3'd5: return 4'd1;
            default:    return 4'd0;
        endcase
    endfunction

    for (genvar half = 0; half < HALVES; half++) begin : g_half
        always_ff @(posedge clock) begin
            column[half] <= element[2:0];
            row[half]    <= element[5:3];
            ring[half]   <= square_eighths(element[2:0]) + square_eighths(element[5:3]);
        end
    end

    // ------------------------------------------------------------------
    // Beams
    // ------------------------------------------------------------------

    logic [7:0] candidate [8];

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam

        localparam int HALF = (2 * beam) / BEAMS;

        logic signed [3:0]  element_x;
        logic signed [3:0]  element_y;
        logic signed [7:0]  element_radius;
        logic signed [19:0] product_x;
        logic signed [19:0] product_y;
        logic signed [22:0] product_radius;
        logic               allowed_1;
        // The fraction bits only carry into the whole ticks.
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [26:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */
        logic signed [10:0] whole;
        logic               allowed_2;
        logic               in_range;
        logic [7:0]         delay_3;
        logic               allowed_3;

        // Steering and focus products
        assign element_x      = {~column[HALF][2], column[HALF][1:0], 1'b1};
        assign element_y      = {~row[HALF][2], row[HALF][1:0], 1'b1};
        assign element_radius = {1'b0, ring[HALF], 3'b010};

        always_ff @(posedge clock) begin
            product_x      <= element_x * $signed(steer_x[beam]);
            product_y      <= element_y * $signed(steer_y[beam]);
            product_radius <= element_radius * $signed(focus[beam]);
            allowed_1      <= !focus_hold[beam];
        end

        // Delay in 2^-16 tick
        assign sum = $signed({3'd0, base[beam]})
                   + ((27'(product_x) + 27'(product_y)) <<< 5)
                   + (27'(product_radius) <<< 1);

        always_ff @(posedge clock) begin
            whole     <= sum[26:16];
            allowed_2 <= allowed_1 && !base_hold[beam];
        end

        // A beam whose delay with the wait added lies outside 12 to 240 ticks
        // is kept out of the largest delay, so that it cannot move the window
        // of the legal beams. The limits come with the wait already taken off.
        assign in_range        = whole[10:8] == 3'd0 && whole[7:0] >= range_low && whole[7:0] <= range_high;
        assign candidate[beam] = in_range ? whole[7:0] : 8'd0;

        always_ff @(posedge clock) begin
            delay_3   <= whole[7:0];
            allowed_3 <= allowed_2;
        end

        always_ff @(posedge clock) begin
            delay[beam]        <= delay_3;
            step_allowed[beam] <= allowed_3;
        end

    end

    for (genvar beam = BEAMS; beam < 8; beam++) begin : g_absent
        assign candidate[beam] = 8'd0;
    end

    // ------------------------------------------------------------------
    // Largest delay, pairs with the range check, then the rest
    // ------------------------------------------------------------------

    logic [7:0] pair_max [4];

    always_ff @(posedge clock) begin
        for (int index = 0; index < 4; index++) begin
            pair_max[index] <= larger(candidate[2 * index], candidate[2 * index + 1]);
        end
    end

    always_ff @(posedge clock) begin
        delay_max <= larger(larger(pair_max[0], pair_max[1]), larger(pair_max[2], pair_max[3]));
    end

endmodule
