// ==================================================================
// rbf_read_control.sv
// Window read addresses and per-beam offsets and step data
// ==================================================================

module rbf_read_control #(
    parameter int BEAMS = 8
) (
    input  logic                   clock,

    input  logic [5:0]             element,
    input  logic                   active,
    input  logic [4:0]             block,
    input  logic [2:0]             wait_ticks,

    input  logic [BEAMS-1:0][7:0]  delay,
    input  logic [BEAMS-1:0]       step_allowed_in,
    input  logic [7:0]             delay_max,

    output logic                   read_enable,
    output logic [6:0]             read_address_0,
    output logic [6:0]             read_address_1,

    output logic [BEAMS-1:0][6:0]  offset,
    output logic [BEAMS-1:0][1:0]  delay_low,
    output logic [BEAMS-1:0]       step_allowed
);

    // ------------------------------------------------------------------
    // Window words
    // ------------------------------------------------------------------

    // Word w of element e sits in macro (w + e) mod 2 at address {e, w[1]},
    // so each macro reads whichever of w0 and w0 + 1 it holds.

    // Only the word bits of the window start and the address bit of the
    // second word are read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] window_start;
    logic [1:0] second_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] base;
    logic [1:0] first_word;
    logic       first_in_macro_1;

    assign base             = {block, 3'd0} - {5'd0, wait_ticks};
    assign window_start     = base - delay_max;
    assign first_word       = window_start[7:6];
    assign second_word      = first_word + 2'd1;
    assign first_in_macro_1 = first_word[0] ^ element[0];

    assign read_enable    = active;
    assign read_address_0 = {element, first_in_macro_1 ? second_word[1] : first_word[1]};
    assign read_address_1 = {element, first_in_macro_1 ? first_word[1] : second_word[1]};

    // ------------------------------------------------------------------
    // Delays at the address stage
    // ------------------------------------------------------------------

    logic [BEAMS-1:0][7:0] held_delay;
    logic [BEAMS-1:0]      held_allowed;
    logic [7:0]            held_base;
    logic                  held_parity;

    always_ff @(posedge clock) begin
        held_delay   <= delay;
        held_allowed <= step_allowed_in;
        held_base    <= base;
        held_parity  <= element[0];
    end

    // ------------------------------------------------------------------
    // Offsets in the raw window {rd_data_1, rd_data_0}
    // ------------------------------------------------------------------

    // Tick t of element e lies at raw bit {t[6] ^ e[0], t[5:0]}, whichever
    // words were read, so the offset needs no window word. Offsets meet the
    // window registers in cycle e + 5, step data the compensation in e + 7.
    // Each stage of these lines holds the complement of the one before, so
    // the kit's QN-only flops chain without inverters; both depths are odd,
    // so the last stage is true again.
    localparam int OFFSET_DEPTH = 3;
    localparam int STEP_DEPTH   = 5;

    logic [BEAMS-1:0][6:0] offset_line  [OFFSET_DEPTH];
    logic [BEAMS-1:0][1:0] low_line     [STEP_DEPTH];
    logic [BEAMS-1:0]      allowed_line [STEP_DEPTH];

    always_ff @(posedge clock) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
            offset_line[0][beam] <= 7'(held_base - held_delay[beam]) ^ {held_parity, 6'd0};
            low_line[0][beam]    <= held_delay[beam][1:0];
        end
        allowed_line[0] <= held_allowed;

        for (int stage = 1; stage < OFFSET_DEPTH; stage++) begin
            offset_line[stage] <= ~offset_line[stage - 1];
        end

        for (int stage = 1; stage < STEP_DEPTH; stage++) begin
            low_line[stage]     <= ~low_line[stage - 1];
            allowed_line[stage] <= ~allowed_line[stage - 1];
        end
    end

    assign offset       = offset_line[OFFSET_DEPTH - 1];
    assign delay_low    = low_line[STEP_DEPTH - 1];
    assign step_allowed = allowed_line[STEP_DEPTH - 1];

endmodule
