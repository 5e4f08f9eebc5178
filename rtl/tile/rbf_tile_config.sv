// ==================================================================
// rbf_tile_config.sv
// Parameter banks and delay-law accumulators of the tile
// ==================================================================

module rbf_tile_config #(
    parameter int BEAMS = 8
) (
    input  logic                   clock,
    input  logic                   reset,
    input  logic                   gate_test,

    input  logic                   write_enable,
    input  logic [5:0]             write_address,
    input  logic [15:0]            write_data,
    input  logic                   arm,
    input  logic                   load_focus,
    input  logic                   load_base,
    input  logic                   advance_focus,
    input  logic                   advance_base,

    output logic [BEAMS-1:0][15:0] active_steer_x,
    output logic [BEAMS-1:0][15:0] active_steer_y,
    output logic [BEAMS-1:0][23:0] base_accumulator,
    output logic [BEAMS-1:0][15:0] focus_accumulator,
    output logic [BEAMS-1:0]       base_hold,
    output logic [BEAMS-1:0]       focus_hold
);

    // ------------------------------------------------------------------
    // Register numbers
    // ------------------------------------------------------------------

    // C, C_INC, SX, SY, F and F_INC; addresses 6 and 7 hold nothing
    localparam int PARAMS           = 6;
    localparam int PARAM_BASE       = 0;
    localparam int PARAM_BASE_STEP  = 1;
    localparam int PARAM_STEER_X    = 2;
    localparam int PARAM_STEER_Y    = 3;
    localparam int PARAM_FOCUS      = 4;
    localparam int PARAM_FOCUS_STEP = 5;

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam

        logic [PARAMS-1:0][15:0] pending;
        logic [PARAMS-1:0][15:0] armed;
        logic [PARAMS-1:0][15:0] armed_inverted;
        logic [15:0]             active_base;
        logic [15:0]             active_base_step;
        logic [15:0]             active_steer_x_value;
        logic [15:0]             active_steer_y_value;
        logic [15:0]             active_focus_step;
        logic [23:0]             base_value;
        logic [23:0]             focus_value;
        logic                    base_wrap;
        logic                    focus_wrap;
        logic                    base_hold_value;
        logic                    focus_hold_value;

        // ------------------------------------------------------------------
        // Pending bank, one gate per register
        // ------------------------------------------------------------------

        for (genvar param = 0; param < PARAMS; param++) begin : g_pending
            logic        write_here;
            logic        pending_clock;
            logic [15:0] value;

            assign write_here = write_enable && write_address == 6'(beam * 8 + param);

            rbf_clock_gate u_pending_gate (
                .ENA  (write_here | reset),
                .SE   (gate_test),
                .CLK  (clock),
                .GCLK (pending_clock)
            );

            always_ff @(posedge pending_clock) begin
                if (reset) begin
                    value <= '0;
                end else begin
                    value <= write_data;
                end
            end

            assign pending[param] = value;
        end

        // ------------------------------------------------------------------
        // Armed bank
        // ------------------------------------------------------------------

        logic armed_clock;

        rbf_clock_gate u_armed_gate (
            .ENA  (arm | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (armed_clock)
        );

        // Reset reaches the later banks through the earlier ones: the gates
        // stay open during reset, and every stage copies the cleared bank
        // before it, well within the shortest reset. The armed bank is held
        // inverted, so that the kit's QN-only flops pass it on without
        // inverters.
        always_ff @(posedge armed_clock) begin
            armed_inverted <= ~pending;
        end

        assign armed = ~armed_inverted;

        // ------------------------------------------------------------------
        // Active bank
        // ------------------------------------------------------------------

        // C is copied with the rest at the edge that reloads F, and its
        // accumulator loads it a cycle later from this copy. The armed bank
        // can change at that edge, when a line command is taken in the
        // first cycle after a line-start hold.
        logic active_clock;

        rbf_clock_gate u_active_gate (
            .ENA  (load_focus | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (active_clock)
        );

        always_ff @(posedge active_clock) begin
            active_base          <= armed[PARAM_BASE];
            active_base_step     <= armed[PARAM_BASE_STEP];
            active_steer_x_value <= armed[PARAM_STEER_X];
            active_steer_y_value <= armed[PARAM_STEER_Y];
            active_focus_step    <= armed[PARAM_FOCUS_STEP];
        end

        // ------------------------------------------------------------------
        // Focus accumulator
        // ------------------------------------------------------------------

        // A wrap of either accumulator moves every delay of the beam by three
        // ticks or more, never by one, so the block is marked as holding no
        // step, which the compensation could not tell from two delay bits.
        logic        focus_clock;
        logic [23:0] focus_sum;

        assign focus_sum  = focus_value + {{8{active_focus_step[15]}}, active_focus_step};
        assign focus_wrap = (focus_value[23] == active_focus_step[15]) && (focus_sum[23] != focus_value[23]);

        rbf_clock_gate u_focus_gate (
            .ENA  (load_focus | advance_focus | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (focus_clock)
        );

        always_ff @(posedge focus_clock) begin
            if (load_focus || reset) begin
                focus_value      <= {armed[PARAM_FOCUS], 8'd0};
                focus_hold_value <= 1'b1;
            end else begin
                focus_value      <= focus_sum;
                focus_hold_value <= focus_wrap;
            end
        end

        // ------------------------------------------------------------------
        // Base accumulator
        // ------------------------------------------------------------------

        logic        base_clock;
        logic [24:0] base_sum;

        assign base_sum  = {1'b0, base_value} + {9'd0, active_base_step};
        assign base_wrap = base_sum[24];

        rbf_clock_gate u_base_gate (
            .ENA  (load_base | advance_base | reset),
            .SE   (gate_test),
            .CLK  (clock),
            .GCLK (base_clock)
        );

        always_ff @(posedge base_clock) begin
            if (load_base || reset) begin
                base_value      <= {active_base, 8'd0};
                base_hold_value <= 1'b1;
            end else begin
                base_value      <= base_sum[23:0];
                base_hold_value <= base_wrap;
            end
        end

        // ------------------------------------------------------------------
        // Outputs
        // ------------------------------------------------------------------

        assign active_steer_x[beam]    = active_steer_x_value;
        assign active_steer_y[beam]    = active_steer_y_value;
        assign base_hold[beam]         = base_hold_value;
        assign focus_hold[beam]        = focus_hold_value;
        assign base_accumulator[beam]  = base_value;
        assign focus_accumulator[beam] = focus_value[23:8];

    end

endmodule
