// ==================================================================
// rbf_tile.sv
// Patch tile: delays, extraction, beam sums and decimation
// ==================================================================

module rbf_tile #(
    parameter int BEAMS = 8
) (
    input  logic         core_clk,

    input  logic         seq_reset,
    input  logic         seq_frame,
    input  logic [4:0]   seq_block,
    input  logic         seq_arm,
    input  logic         seq_start,
    input  logic [2:0]   seq_wait,
    input  logic [2:0]   seq_slot,

    input  logic         cfg_write,
    input  logic [5:0]   cfg_addr,
    input  logic [15:0]  cfg_data,

    output logic         rd_en,
    output logic [6:0]   rd_addr_0,
    output logic [6:0]   rd_addr_1,
    input  logic [63:0]  rd_data_0,
    input  logic [63:0]  rd_data_1,

    output logic         out_valid,
    output logic [2:0]   out_beam,
    output logic [15:0]  out_data,

    // scan_in reaches the flops only when the chains are stitched, after
    // placement. The tile has no reset synchronizer, so it takes no
    // test_mode.
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out
);

    // ------------------------------------------------------------------
    // Output timing
    // ------------------------------------------------------------------

    // Beam b of a block leaves 128 + 8b + seq_slot + OUT_OFFSET cycles after
    // the seq_frame of the frame that read it. 8 is the smallest offset at
    // which beam 0 of slot 0 has left the halfband.
    localparam int OUT_OFFSET = 8;

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    logic         reset;
    logic         frame_q;
    logic [4:0]   block_q;
    logic         arm_q;
    logic         start_q;
    logic [2:0]   wait_q;
    logic [2:0]   slot_q;
    logic         write_q;
    logic [5:0]   address_q;
    logic [15:0]  data_q;
    logic [127:0] window_lower_beams;
    logic [127:0] window_upper_beams;

    always_ff @(posedge core_clk) begin
        reset              <= seq_reset;
        frame_q            <= seq_frame;
        block_q            <= seq_block;
        arm_q              <= seq_arm;
        start_q            <= seq_start;
        wait_q             <= seq_wait;
        slot_q             <= seq_slot;
        write_q            <= cfg_write;
        address_q          <= cfg_addr;
        data_q             <= cfg_data;
        window_lower_beams <= {rd_data_1, rd_data_0};
        window_upper_beams <= {rd_data_1, rd_data_0};
    end

    // ------------------------------------------------------------------
    // Frame count and line state
    // ------------------------------------------------------------------

    // frame_q is 1 in frame cycle 1, so the count is set to 2 after it.
    // seq_start announces a line START_LEAD cycles before the frame of its
    // first block, and the line takes over at element 0 of that frame. The
    // announcement must come before the loads of cycle 60; one in any other
    // cycle is ignored.
    localparam int START_LEAD = 16;

    logic [5:0] frame_cycle;
    logic       running;
    logic       line_next;
    logic [2:0] wait_next;
    logic       starting;
    logic [4:0] block_held;
    logic [2:0] wait_held;
    logic       line_start;
    logic       announced;

    assign line_start = frame_q && line_next;
    assign announced  = start_q && frame_cycle == 6'(64 - START_LEAD + 1);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            frame_cycle <= '0;
            running     <= 1'b0;
            line_next   <= 1'b0;
            starting    <= 1'b0;
            block_held  <= '0;
            wait_held   <= '0;
        end else begin
            frame_cycle <= frame_q ? 6'd2 : frame_cycle + 6'd1;
            if (announced) begin
                line_next <= 1'b1;
            end else if (frame_q) begin
                line_next <= 1'b0;
            end
            if (line_start) begin
                running   <= 1'b1;
                wait_held <= wait_next;
            end
            if (frame_q) begin
                starting   <= line_next;
                block_held <= block_q;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (announced) begin
            wait_next <= wait_q;
        end
    end

    // ------------------------------------------------------------------
    // Block strobes
    // ------------------------------------------------------------------

    // The evaluator takes F in frame cycle e - 3 and C in e - 2 for
    // element e, so the next block's values are set after cycles 60 and
    // 61, and an announced line loads its own in their place. Each strobe
    // is registered, one cycle ahead, to keep the decode off the
    // accumulator adds.
    logic advance_focus;
    logic advance_base;
    logic load_focus;
    logic load_base;
    logic load_range;

    always_ff @(posedge core_clk) begin
        advance_focus <= frame_cycle == 6'd59;
        advance_base  <= frame_cycle == 6'd60;
        load_focus    <= line_next && frame_cycle == 6'd59;
        load_base     <= line_next && frame_cycle == 6'd60;
        load_range    <= line_next && frame_cycle == 6'd61;
    end

    // ------------------------------------------------------------------
    // Legal delay range
    // ------------------------------------------------------------------

    // n_eff = n + w must lie in 12 to 240, so the evaluator compares n
    // with limits less the line's wait. It checks element e in cycle
    // e - 1, so the limits change after cycle 62.
    logic [7:0] range_low;
    logic [7:0] range_high;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            range_low  <= 8'd12;
            range_high <= 8'd240;
        end else if (load_range) begin
            range_low  <= 8'd12 - {5'd0, wait_next};
            range_high <= 8'd240 - {5'd0, wait_next};
        end
    end

    // ------------------------------------------------------------------
    // Parameter banks
    // ------------------------------------------------------------------

    logic [BEAMS-1:0][15:0] active_steer_x;
    logic [BEAMS-1:0][15:0] active_steer_y;
    logic [BEAMS-1:0][23:0] base_accumulator;
    logic [BEAMS-1:0][15:0] focus_accumulator;
    logic [BEAMS-1:0]       base_hold;
    logic [BEAMS-1:0]       focus_hold;

    rbf_tile_config #(
        .BEAMS (BEAMS)
    ) u_config (
        .clock             (core_clk),
        .reset             (reset),
        .gate_test         (scan_en),
        .write_enable      (write_q),
        .write_address     (address_q),
        .write_data        (data_q),
        .arm               (arm_q),
        .load_focus        (load_focus),
        .load_base         (load_base),
        .advance_focus     (advance_focus),
        .advance_base      (advance_base),
        .active_steer_x    (active_steer_x),
        .active_steer_y    (active_steer_y),
        .base_accumulator  (base_accumulator),
        .focus_accumulator (focus_accumulator),
        .base_hold         (base_hold),
        .focus_hold        (focus_hold)
    );

    // ------------------------------------------------------------------
    // Delay evaluation
    // ------------------------------------------------------------------

    // Element e enters the evaluator in frame cycle e - 4, five stages
    // ahead of its read in cycle e + 1.
    logic [5:0]             evaluate_element;
    logic [BEAMS-1:0][7:0]  delay;
    logic [BEAMS-1:0]       delay_allowed;
    logic [7:0]             delay_max;

    assign evaluate_element = frame_cycle + 6'd4;

    rbf_delay_eval #(
        .BEAMS (BEAMS)
    ) u_delay_eval (
        .clock        (core_clk),
        .element      (evaluate_element),
        .steer_x      (active_steer_x),
        .steer_y      (active_steer_y),
        .focus        (focus_accumulator),
        .base         (base_accumulator),
        .focus_hold   (focus_hold),
        .base_hold    (base_hold),
        .range_low    (range_low),
        .range_high   (range_high),
        .delay        (delay),
        .step_allowed (delay_allowed),
        .delay_max    (delay_max)
    );

    // ------------------------------------------------------------------
    // Read control
    // ------------------------------------------------------------------

    logic [5:0]             read_element;
    logic                   frame_starts;
    logic                   read_active;
    logic                   read_enable_next;
    logic [6:0]             read_address_0_next;
    logic [6:0]             read_address_1_next;
    logic [BEAMS-1:0][6:0]  offset;
    logic [BEAMS-1:0][1:0]  delay_low;
    logic [BEAMS-1:0]       step_allowed;

    assign read_element = frame_cycle - 6'd1;
    assign frame_starts = frame_q ? line_next : starting;
    assign read_active  = running || line_start;

    rbf_read_control #(
        .BEAMS (BEAMS)
    ) u_read_control (
        .clock           (core_clk),
        .element         (read_element),
        .active          (read_active),
        .block           (frame_q ? block_q : block_held),
        .wait_ticks      (line_start ? wait_next : wait_held),
        .delay           (delay),
        .step_allowed_in (delay_allowed),
        .delay_max       (delay_max),
        .read_enable     (read_enable_next),
        .read_address_0  (read_address_0_next),
        .read_address_1  (read_address_1_next),
        .offset          (offset),
        .delay_low       (delay_low),
        .step_allowed    (step_allowed)
    );

    // ------------------------------------------------------------------
    // Element flags, read stage to accumulators
    // ------------------------------------------------------------------

    // {first block, line running}; stage 5 meets the compensation in cycle
    // e + 7 and stage 6 the accumulators in cycle e + 8.
    logic [1:0] element_flags [7];

    always_ff @(posedge core_clk) begin
        element_flags[0] <= {frame_starts, read_active};
        for (int stage = 1; stage < 7; stage++) begin
            element_flags[stage] <= element_flags[stage - 1];
        end
    end

    // ------------------------------------------------------------------
    // Extraction and compensation
    // ------------------------------------------------------------------

    logic [BEAMS-1:0][7:0] ticks;
    logic [BEAMS-1:0][7:0] value_zero;
    logic [BEAMS-1:0][7:0] value_sign;

    rbf_extractor #(
        .BEAMS (BEAMS)
    ) u_extractor (
        .clock              (core_clk),
        .window_lower_beams (window_lower_beams),
        .window_upper_beams (window_upper_beams),
        .offset             (offset),
        .ticks              (ticks)
    );

    logic [BEAMS-1:0][3:0] history_entry;
    logic [BEAMS-1:0][3:0] history_oldest;

    rbf_history #(
        .WIDTH (4 * BEAMS)
    ) u_history (
        .clock     (core_clk),
        .reset     (reset),
        .gate_test (scan_en),
        .entry     (history_entry),
        .oldest    (history_oldest)
    );

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_compensate
        rbf_compensate u_compensate (
            .clock        (core_clk),
            .ticks        (ticks[beam]),
            .delay_low    (delay_low[beam]),
            .step_allowed (step_allowed[beam]),
            .first_block  (element_flags[5][1]),
            .oldest       (history_oldest[beam]),
            .entry        (history_entry[beam]),
            .value_zero   (value_zero[beam]),
            .value_sign   (value_sign[beam])
        );
    end

    // ------------------------------------------------------------------
    // Beam sums
    // ------------------------------------------------------------------

    logic [7:0] sample;
    logic [2:0] sample_beam;
    logic [7:0] sample_select;
    logic [7:0] sample_read;
    logic [2:0] sample_tick;
    logic       sample_valid;
    logic       sample_first;
    logic       sample_active;

    rbf_accumulate #(
        .BEAMS (BEAMS)
    ) u_accumulate (
        .clock         (core_clk),
        .reset         (reset),
        .gate_test     (scan_en),
        .value_zero    (value_zero),
        .value_sign    (value_sign),
        .first_element (frame_cycle == 6'd8),
        .last_element  (frame_cycle == 6'd7),
        .block_first   (element_flags[6][1]),
        .block_active  (element_flags[6][0]),
        .sample_index  (frame_cycle - 6'd8),
        .sample        (sample),
        .sample_beam   (sample_beam),
        .sample_select (sample_select),
        .sample_read   (sample_read),
        .sample_tick   (sample_tick),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .sample_active (sample_active)
    );

    // ------------------------------------------------------------------
    // Decimation
    // ------------------------------------------------------------------

    logic [13:0] cic;
    logic [2:0]  cic_beam;
    logic [7:0]  cic_select;
    logic [7:0]  cic_read;
    logic        cic_odd;
    logic        cic_valid;
    logic        cic_active;
    logic [15:0] filtered;
    logic [2:0]  filtered_beam;
    logic        filtered_valid;
    logic        filtered_active;

    rbf_cic #(
        .BEAMS (BEAMS)
    ) u_cic (
        .clock         (core_clk),
        .reset         (reset),
        .gate_test     (scan_en),
        .sample        (sample),
        .sample_beam   (sample_beam),
        .sample_select (sample_select),
        .sample_read   (sample_read),
        .sample_tick   (sample_tick),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .sample_active (sample_active),
        .result        (cic),
        .result_beam   (cic_beam),
        .result_select (cic_select),
        .result_read   (cic_read),
        .result_odd    (cic_odd),
        .result_valid  (cic_valid),
        .result_active (cic_active)
    );

    rbf_halfband #(
        .BEAMS (BEAMS)
    ) u_halfband (
        .clock         (core_clk),
        .reset         (reset),
        .gate_test     (scan_en),
        .cic           (cic),
        .cic_beam      (cic_beam),
        .cic_select    (cic_select),
        .cic_read      (cic_read),
        .cic_odd       (cic_odd),
        .cic_valid     (cic_valid),
        .cic_active    (cic_active),
        .result        (filtered),
        .result_beam   (filtered_beam),
        .result_valid  (filtered_valid),
        .result_active (filtered_active)
    );

    // ------------------------------------------------------------------
    // Output slots
    // ------------------------------------------------------------------

    logic        out_valid_next;
    logic [2:0]  out_beam_next;
    logic [15:0] out_data_next;

    rbf_tile_output #(
        .BEAMS      (BEAMS),
        .OUT_OFFSET (OUT_OFFSET)
    ) u_output (
        .clock         (core_clk),
        .reset         (reset),
        .gate_test     (scan_en),
        .sample        (filtered),
        .sample_beam   (filtered_beam),
        .sample_valid  (filtered_valid),
        .sample_active (filtered_active),
        .frame_cycle   (frame_cycle),
        .slot          (slot_q),
        .next_valid    (out_valid_next),
        .next_beam     (out_beam_next),
        .next_data     (out_data_next)
    );

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        rd_en     <= !reset && read_enable_next;
        rd_addr_0 <= read_address_0_next;
        rd_addr_1 <= read_address_1_next;
        out_valid <= out_valid_next;
        out_beam  <= out_beam_next;
        out_data  <= out_data_next;
    end

    assign scan_out = 2'b00;

endmodule
