// ==================================================================
// history_proof.sv
// Element history against a reference delay line
// ==================================================================

module history_proof #(
    parameter WIDTH   = 1,
    parameter COLUMNS = 8,
    parameter ROWS    = 8,
    parameter SCAN    = 0,
    parameter LEMMAS  = 1
) (
    input logic                           reset,
    input logic                           gate_test,
    input logic [WIDTH-1:0]               entry,

    // Tied to the unit's pointer and stages before the proof
    input logic [COLUMNS-1:0]             probe_column,
    input logic [COLUMNS*ROWS*WIDTH-1:0]  probe_stage
);

    localparam DEPTH = COLUMNS * ROWS;
    localparam COUNT = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------

    // One cycle is two solver steps, high then low. The inputs change
    // only in the high step, as they would from flops on the free clock,
    // so the clock gates' latches see them for a whole low phase.
    logic             clock;
    logic             last_reset;
    logic             last_gate_test;
    logic [WIDTH-1:0] last_entry;

    always @($global_clock) begin
        clock          <= !clock;
        last_reset     <= reset;
        last_gate_test <= gate_test;
        last_entry     <= entry;
    end

    always @* begin
        if (!clock) begin
            assume (reset == last_reset);
            assume (gate_test == last_gate_test);
            assume (entry == last_entry);
        end
        if (!SCAN) begin
            assume (!gate_test);
        end
    end

    logic [WIDTH-1:0] oldest;

    rbf_history u_history (
        .clock     (clock),
        .reset     (reset),
        .gate_test (gate_test),
        .entry     (entry),
        .oldest    (oldest)
    );

    // ------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------

    logic [DEPTH*WIDTH-1:0] line;
    logic [COUNT-1:0]       clean;
    logic                   started;

    initial begin
        clean   = 0;
        started = 0;
    end

    always @(posedge clock) begin
        line <= {line[(DEPTH-1)*WIDTH-1:0], entry};

        if (reset || gate_test) begin
            clean <= 0;
        end else if (clean != DEPTH) begin
            clean <= clean + 1;
        end

        if (reset) begin
            started <= 1;
        end
    end

    // ------------------------------------------------------------------
    // Contract
    // ------------------------------------------------------------------

    always @* begin
        if (started && !reset && !gate_test && clean == DEPTH) begin
            assert (oldest == line[DEPTH*WIDTH-1 -: WIDTH]);
        end
    end

    // ------------------------------------------------------------------
    // Lemmas
    // ------------------------------------------------------------------

    // These read the unit's own state, so they hold only for the column
    // organization of the plan. Stage r of column c holds, inverted on odd
    // rows, the entry written age edges ago, where age counts the edges
    // since the column's last write plus r full pointer rotations. It is
    // asserted once age cycles have run without reset.
    if (LEMMAS) begin : g_lemmas
        integer pointer;
        integer index;

        always @* begin
            pointer = 0;
            for (index = 0; index < COLUMNS; index = index + 1) begin
                if (probe_column[index]) begin
                    pointer = index;
                end
            end
        end

        always @* begin
            if (started) begin
                assert (probe_column != 0 && (probe_column & (probe_column - 1)) == 0);
            end
        end

        genvar column;
        genvar row;

        for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                integer           age;
                logic [WIDTH-1:0] stage;
                logic [WIDTH-1:0] written;

                always @* begin
                    age     = (pointer - column - 1 + COLUMNS) % COLUMNS + 1 + row * COLUMNS;
                    stage   = probe_stage[(column * ROWS + ROWS - 1 - row) * WIDTH +: WIDTH];
                    written = line[(age - 1) * WIDTH +: WIDTH];
                    if (started && clean >= age) begin
                        assert (stage == (row % 2 ? ~written : written));
                    end
                end
            end
        end
    end

endmodule
