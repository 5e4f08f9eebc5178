// ==================================================================
// rbf_history.sv
// Element history in column-gated shift registers
// ==================================================================

module rbf_history #(
    parameter int WIDTH   = 32,
    parameter int COLUMNS = 8,
    parameter int ROWS    = 8
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             gate_test,

    input  logic [WIDTH-1:0] entry,
    output logic [WIDTH-1:0] oldest
);

    // ------------------------------------------------------------------
    // Column pointer
    // ------------------------------------------------------------------

    // One-hot and advanced every cycle, so each column is written once in
    // COLUMNS cycles and an entry comes back after COLUMNS x ROWS cycles.
    logic [COLUMNS-1:0] column;

    always_ff @(posedge clock) begin
        if (reset) begin
            column <= COLUMNS'(1);
        end else begin
            column <= {column[COLUMNS-2:0], column[COLUMNS-1]};
        end
    end

    // ------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------

    logic [WIDTH-1:0] last [COLUMNS];

    for (genvar index = 0; index < COLUMNS; index++) begin : g_column

        logic             column_clock;
        logic [WIDTH-1:0] stage [ROWS];

        // Reset opens every gate, as it does every clock gate of the tile.
        // The history itself is not reset: a line's first block rewrites
        // it before it is read.
        rbf_clock_gate u_gate (
            .ENA  (column[index] | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (column_clock)
        );

        // Each stage holds the complement of the one before, so the
        // QN-only scan flops chain without inverters.
        always_ff @(posedge column_clock) begin
            stage[0] <= entry;
            for (int row = 1; row < ROWS; row++) begin
                stage[row] <= ~stage[row - 1];
            end
        end

        assign last[index] = (ROWS % 2 == 0) ? ~stage[ROWS - 1] : stage[ROWS - 1];

    end

    // ------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------

    always_comb begin
        oldest = '0;
        for (int index = 0; index < COLUMNS; index++) begin
            oldest |= last[index] & {WIDTH{column[index]}};
        end
    end

endmodule
