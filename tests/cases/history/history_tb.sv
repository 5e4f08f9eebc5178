// ==================================================================
// history_tb.sv
// Element history against a reference delay line
// ==================================================================
`timescale 1ns/1ps

module history_tb;

    parameter int WIDTH   = 32;
    parameter int COLUMNS = 8;
    parameter int ROWS    = 8;

    localparam int DEPTH = COLUMNS * ROWS;

    // ------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------

    longint unsigned seed;
    int              cycles;
    bit              pulses;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
        pulses = $test$plusargs("pulses");
    end

    // Own generator, so that both simulators see the same stimulus
    longint unsigned state;

    function automatic int unsigned draw();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[47:16];
    endfunction

    function automatic int unsigned below(int unsigned limit);
        return draw() % limit;
    endfunction

    // ------------------------------------------------------------------
    // Clock and unit
    // ------------------------------------------------------------------

    logic             clock = 1'b0;
    logic             reset;
    logic             gate_test;
    logic [WIDTH-1:0] entry;
    logic [WIDTH-1:0] oldest;

    initial forever #1 clock = !clock;

    rbf_history #(
        .WIDTH   (WIDTH),
        .COLUMNS (COLUMNS),
        .ROWS    (ROWS)
    ) u_history (
        .clock     (clock),
        .reset     (reset),
        .gate_test (gate_test),
        .entry     (entry),
        .oldest    (oldest)
    );

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // A reset of 1 to 199 cycles, weighted towards the short and the
    // lengths around the delay.
    function automatic int reset_length();
        case (below(6))
            0:       return 1;
            1:       return 2 + below(8);
            2:       return DEPTH - 2 + below(5);
            3:       return DEPTH + 1 + below(136);
            default: return 1 + below(DEPTH);
        endcase
    endfunction

    // Gaps are often shorter than the delay, so that checks start and
    // stop in every position of the column pointer.
    function automatic int gap_length();
        case (below(4))
            0:       return 1 + below(DEPTH);
            1:       return DEPTH + below(4);
            default: return DEPTH + 1 + below(12 * DEPTH);
        endcase
    endfunction

    function automatic logic [WIDTH-1:0] random_entry();
        logic [WIDTH-1:0] value = '0;
        for (int bit_index = 0; bit_index < WIDTH; bit_index += 16) begin
            value = (value << 16) | WIDTH'(draw() & 32'hffff);
        end
        return value;
    endfunction

    int reset_left;
    int gap_left;
    int scan_left;

    // The first reset comes after a random number of cycles, so the unit
    // runs from its power-up state first.
    initial begin
        state      = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
        reset      = 1'b0;
        gate_test  = 1'b0;
        entry      = '0;
        reset_left = 0;
        gap_left   = 1 + int'(below(3 * DEPTH));
        scan_left  = 0;
    end

    always @(posedge clock) begin
        entry <= random_entry();

        if (reset_left > 0) begin
            reset_left <= reset_left - 1;
            reset      <= 1'b1;
        end else if (gap_left > 0) begin
            gap_left <= gap_left - 1;
            reset    <= 1'b0;
        end else begin
            reset_left <= reset_length() - 1;
            gap_left   <= gap_length();
            reset      <= 1'b1;
        end

        if (scan_left > 0) begin
            scan_left <= scan_left - 1;
            gate_test <= 1'b1;
        end else if (pulses && below(97) == 0) begin
            scan_left <= int'(below(4));
            gate_test <= 1'b1;
        end else begin
            gate_test <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------

    logic [WIDTH-1:0] line [DEPTH];
    int               clean;
    int               settled;
    bit               started;

    initial begin
        clean   = 0;
        settled = 0;
        started = 1'b0;
    end

    always @(posedge clock) begin
        line[0] <= entry;
        for (int index = 1; index < DEPTH; index++) begin
            line[index] <= line[index - 1];
        end

        if (reset) begin
            started <= 1'b1;
            clean   <= 0;
        end else if (clean < DEPTH) begin
            clean <= clean + 1;
        end

        if (reset || gate_test) begin
            settled <= 0;
        end else if (settled < DEPTH) begin
            settled <= settled + 1;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // Outputs and reference are sampled half a cycle after the edge.
    // Cycles that see gate_test are counted apart, because scan shift
    // is outside the delay contract.
    int checks;
    int misses;
    int scan_checks;
    int scan_misses;
    int cycle;
    int last_scan;
    int recovery;

    initial begin
        checks      = 0;
        misses      = 0;
        scan_checks = 0;
        scan_misses = 0;
        cycle       = 0;
        last_scan   = -1;
        recovery    = 0;
    end

    always @(negedge clock) begin
        cycle <= cycle + 1;
        if (gate_test) begin
            last_scan <= cycle;
        end

        if (started && !reset && clean == DEPTH) begin
            if (settled == DEPTH && !gate_test) begin
                checks <= checks + 1;
                if (oldest !== line[DEPTH - 1]) begin
                    misses <= misses + 1;
                    if (misses < 10) begin
                        $display("MISMATCH cycle %0d: oldest %h, expected %h", cycle, oldest, line[DEPTH - 1]);
                    end
                end
            end else begin
                scan_checks <= scan_checks + 1;
                if (oldest !== line[DEPTH - 1]) begin
                    scan_misses <= scan_misses + 1;
                    if (cycle - last_scan > recovery) begin
                        recovery <= cycle - last_scan;
                    end
                end
            end
        end

        if (cycle == cycles) begin
            $display("history_tb: seed %0d, %0d cycles, WIDTH %0d, %0d x %0d", seed, cycles, WIDTH, COLUMNS, ROWS);
            $display("history_tb: %0d checks, %0d mismatches", checks, misses);
            if (pulses) begin
                $display("history_tb: %0d checks after gate_test, %0d mismatches, the last %0d cycles after it",
                         scan_checks, scan_misses, recovery);
            end
            if (misses != 0 || checks == 0) begin
                $display("history_tb: FAIL");
                $fatal(1, "history_tb failed");
            end
            $display("history_tb: PASS");
            $finish;
        end
    end

endmodule
