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

    // scan_en and scan_in reach the flops only when the chains are
    // stitched, after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         test_mode,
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
    logic [5:0] frame_cycle;
    logic       running;
    logic       starting;
    logic [4:0] block_held;
    logic [2:0] wait_held;
    logic       line_start;

    assign line_start = frame_q && start_q;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            frame_cycle <= '0;
            running     <= 1'b0;
            starting    <= 1'b0;
            block_held  <= '0;
            wait_held   <= '0;
        end else begin
            frame_cycle <= frame_q ? 6'd2 : frame_cycle + 6'd1;
            if (line_start) begin
                running   <= 1'b1;
                wait_held <= wait_q;
            end
            if (frame_q) begin
                starting   <= start_q;
                block_held <= block_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Parameter banks
    // ------------------------------------------------------------------

    logic [BEAMS-1:0][15:0] armed_base;
    logic [BEAMS-1:0][15:0] armed_steer_x;
    logic [BEAMS-1:0][15:0] armed_steer_y;
    logic [BEAMS-1:0][15:0] armed_focus;
    logic [BEAMS-1:0][15:0] active_steer_x;
    logic [BEAMS-1:0][15:0] active_steer_y;
    logic [BEAMS-1:0][23:0] base_accumulator;
    logic [BEAMS-1:0][15:0] focus_accumulator;
    logic [BEAMS-1:0]       base_hold;
    logic [BEAMS-1:0]       focus_hold;

    // The evaluator takes F in frame cycle e - 3 and C in e - 2 for
    // element e, so the next block's values are set after cycles 60 and 61.
    rbf_tile_config #(
        .BEAMS (BEAMS)
    ) u_config (
        .clock             (core_clk),
        .reset             (reset),
        .test_mode         (test_mode),
        .write_enable      (write_q),
        .write_address     (address_q),
        .write_data        (data_q),
        .arm               (arm_q),
        .line_start        (line_start),
        .advance_focus     (frame_cycle == 6'd60),
        .advance_base      (frame_cycle == 6'd61),
        .armed_base        (armed_base),
        .armed_steer_x     (armed_steer_x),
        .armed_steer_y     (armed_steer_y),
        .armed_focus       (armed_focus),
        .active_steer_x    (active_steer_x),
        .active_steer_y    (active_steer_y),
        .base_accumulator  (base_accumulator),
        .focus_accumulator (focus_accumulator),
        .base_hold         (base_hold),
        .focus_hold        (focus_hold)
    );

    // ------------------------------------------------------------------
    // Evaluation order
    // ------------------------------------------------------------------

    // Element e enters the evaluator in frame cycle e - 4, five stages
    // ahead of its read in cycle e + 1.
    localparam int START_ELEMENTS = 5;

    logic [5:0] evaluate_element;
    logic       evaluate_start;
    logic [3:0] start_window;

    assign evaluate_element = frame_cycle + 6'd4;
    assign evaluate_start   = 32'(evaluate_element) < START_ELEMENTS;

    always_ff @(posedge core_clk) begin
        start_window <= {start_window[2:0], evaluate_start};
    end

    // ------------------------------------------------------------------
    // Delay evaluation
    // ------------------------------------------------------------------

    // A line start is seen in frame cycle 1, after elements 0 to 4 have
    // entered the evaluator. A second evaluator works those elements out
    // from the armed bank at block 0 in every frame, clocked only for them,
    // so seq_arm must come 5 cycles or more before the line's seq_frame.
    logic [BEAMS-1:0][23:0] armed_base_wide;
    logic [BEAMS-1:0][7:0]  current_delay;
    logic [BEAMS-1:0]       current_allowed;
    logic [7:0]             current_max;
    logic [BEAMS-1:0][7:0]  start_delay;
    logic [7:0]             start_max;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_armed_base
        assign armed_base_wide[beam] = {armed_base[beam], 8'd0};
    end

    rbf_delay_eval #(
        .BEAMS      (BEAMS),
        .LINE_START (1'b0)
    ) u_current_eval (
        .clock          (core_clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .stage_enable   (5'b11111),
        .element        (evaluate_element),
        .steer_x        (active_steer_x),
        .steer_y        (active_steer_y),
        .focus          (focus_accumulator),
        .base           (base_accumulator),
        .focus_hold     (focus_hold),
        .base_hold      (base_hold),
        .delay          (current_delay),
        .step_allowed   (current_allowed),
        .delay_max      (current_max)
    );

    // Block 0 has no step, so the step flags of this one go unread.
    /* verilator lint_off PINCONNECTEMPTY */
    rbf_delay_eval #(
        .BEAMS      (BEAMS),
        .LINE_START (1'b1)
    ) u_start_eval (
        .clock          (core_clk),
        .reset          (reset),
        .test_mode      (test_mode),
        .stage_enable   ({start_window, evaluate_start}),
        .element        (evaluate_element),
        .steer_x        (armed_steer_x),
        .steer_y        (armed_steer_y),
        .focus          (armed_focus),
        .base           (armed_base_wide),
        .focus_hold     ({BEAMS{1'b1}}),
        .base_hold      ({BEAMS{1'b1}}),
        .delay          (start_delay),
        .step_allowed   (),
        .delay_max      (start_max)
    );
    /* verilator lint_on PINCONNECTEMPTY */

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
    assign frame_starts = frame_q ? start_q : starting;
    assign read_active  = running || line_start;

    rbf_read_control #(
        .BEAMS (BEAMS)
    ) u_read_control (
        .clock           (core_clk),
        .element         (read_element),
        .active          (read_active),
        .use_start       (frame_starts && 32'(read_element) < START_ELEMENTS),
        .block           (frame_q ? block_q : block_held),
        .wait_ticks      (line_start ? wait_q : wait_held),
        .current_delay   (current_delay),
        .current_allowed (current_allowed),
        .current_max     (current_max),
        .start_delay     (start_delay),
        .start_max       (start_max),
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

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_compensate
        rbf_compensate u_compensate (
            .clock        (core_clk),
            .ticks        (ticks[beam]),
            .delay_low    (delay_low[beam]),
            .step_allowed (step_allowed[beam]),
            .first_block  (element_flags[5][1]),
            .value_zero   (value_zero[beam]),
            .value_sign   (value_sign[beam])
        );
    end

    // ------------------------------------------------------------------
    // Beam sums
    // ------------------------------------------------------------------

    logic [7:0] sample;
    logic [2:0] sample_beam;
    logic [2:0] sample_tick;
    logic       sample_valid;
    logic       sample_first;
    logic       sample_active;

    rbf_accumulate #(
        .BEAMS (BEAMS)
    ) u_accumulate (
        .clock         (core_clk),
        .reset         (reset),
        .test_mode     (test_mode),
        .value_zero    (value_zero),
        .value_sign    (value_sign),
        .first_element (frame_cycle == 6'd8),
        .last_element  (frame_cycle == 6'd7),
        .block_first   (element_flags[6][1]),
        .block_active  (element_flags[6][0]),
        .sample_index  (frame_cycle - 6'd8),
        .sample        (sample),
        .sample_beam   (sample_beam),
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
    logic        cic_odd;
    logic        cic_valid;
    logic        cic_first;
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
        .test_mode     (test_mode),
        .sample        (sample),
        .sample_beam   (sample_beam),
        .sample_tick   (sample_tick),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .sample_active (sample_active),
        .result        (cic),
        .result_beam   (cic_beam),
        .result_odd    (cic_odd),
        .result_valid  (cic_valid),
        .result_first  (cic_first),
        .result_active (cic_active)
    );

    rbf_halfband #(
        .BEAMS (BEAMS)
    ) u_halfband (
        .clock         (core_clk),
        .reset         (reset),
        .test_mode     (test_mode),
        .cic           (cic),
        .cic_beam      (cic_beam),
        .cic_odd       (cic_odd),
        .cic_valid     (cic_valid),
        .cic_first     (cic_first),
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
        .test_mode     (test_mode),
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
