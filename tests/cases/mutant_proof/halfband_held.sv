// ==================================================================
// halfband_held.sv
// Miter of the halfband's held-register gate mutants
// ==================================================================

module halfband_held #(
    parameter int MINIMUM_RESET = 8,
    parameter int WITNESS_START = 0,
    parameter bit LEMMAS        = 1'b1,
    parameter int BEAM          = 5
) (
    input  logic             clock,
    input  logic             seq_reset,
    input  logic             seq_frame,
    input  logic [4:0]       seq_block,
    input  logic             seq_arm,
    input  logic             seq_start,
    input  logic [2:0]       seq_wait,
    input  logic             cfg_write,
    input  logic [5:0]       cfg_addr,
    input  logic [15:0]      cfg_data,
    input  logic [63:0]      rd_data_0,
    input  logic [63:0]      rd_data_1,

    // Nets of both tiles, tied on by prove.py
    input  logic             probe_reset,
    input  logic [5:0]       probe_frame_cycle,
    input  logic             probe_running,
    input  logic             probe_buffer_active,
    input  logic             probe_cic_valid,
    input  logic             probe_cic_odd,
    input  logic [7:0]       probe_cic_select,
    input  logic             probe_cic_active,
    input  logic             probe_pair_active,
    input  logic             probe_product_active,
    input  logic             probe_result_active,
    input  logic [7:0]       probe_bank_valid,
    input  logic [13:0]      probe_gold_held,
    input  logic [13:0]      probe_mutant_held,
    input  logic [13:0]      probe_gold_history,
    input  logic [13:0]      probe_mutant_history,
    input  logic [13:0]      probe_gold_centre,
    input  logic [13:0]      probe_mutant_centre,
    input  logic [20:0]      probe_gold_positive,
    input  logic [20:0]      probe_mutant_positive,
    input  logic [15:0]      probe_gold_result,
    input  logic [15:0]      probe_mutant_result,
    input  logic [7:0][15:0] probe_gold_bank,
    input  logic [7:0][15:0] probe_mutant_bank
);

    logic        judged;
    logic        framed;
    logic        aligned;
    logic [5:0]  since_frame;
    logic        gold_out_valid;
    logic [2:0]  gold_out_beam;
    logic [15:0] gold_out_data;
    logic        mutant_out_valid;
    logic [2:0]  mutant_out_beam;
    logic [15:0] mutant_out_data;

    tile_pair #(
        .MINIMUM_RESET (MINIMUM_RESET),
        .WITNESS_START (WITNESS_START)
    ) pair (
        .clock            (clock),
        .seq_reset        (seq_reset),
        .seq_frame        (seq_frame),
        .seq_block        (seq_block),
        .seq_arm          (seq_arm),
        .seq_start        (seq_start),
        .seq_wait         (seq_wait),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data),
        .rd_data_0        (rd_data_0),
        .rd_data_1        (rd_data_1),
        .judged           (judged),
        .framed           (framed),
        .aligned          (aligned),
        .since_frame      (since_frame),
        .gold_out_valid   (gold_out_valid),
        .gold_out_beam    (gold_out_beam),
        .gold_out_data    (gold_out_data),
        .mutant_out_valid (mutant_out_valid),
        .mutant_out_beam  (mutant_out_beam),
        .mutant_out_data  (mutant_out_data)
    );

    // ------------------------------------------------------------------
    // Equal outputs
    // ------------------------------------------------------------------

    always @(*) begin
        if (judged) begin
            assert (gold_out_valid == mutant_out_valid);
            assert (gold_out_beam == mutant_out_beam);
            assert (gold_out_data == mutant_out_data);
        end
    end

    // ------------------------------------------------------------------
    // Lemmas
    // ------------------------------------------------------------------

    // The beam's gates open on every reset cycle, so both held registers
    // load alike on a reset, and on an even CIC output; an odd one loads
    // only the mutant's. Both histories take the held value on an odd
    // output or a reset, and agree after it when the held values did.
    // Nothing is known to agree before the first reset.
    logic last_odd     = 1'b1;
    logic history_same = 1'b0;
    logic beam_event;

    assign beam_event = probe_cic_valid && probe_cic_select[BEAM];

    always @(posedge clock) begin
        if (probe_reset || (beam_event && probe_cic_odd)) begin
            history_same <= !last_odd;
        end
        if (probe_reset) begin
            last_odd <= 1'b0;
        end else if (beam_event) begin
            last_odd <= probe_cic_odd;
        end
    end

    // Proved with the outputs, they make the proof inductive. The first
    // two tie the data of both tiles to the events above. The third says
    // that a line's samples meet agreeing histories only, which rests on
    // the control logic alone, and the rest carry the agreement down the
    // pipeline to every filled bank. In reset the pipeline still carries
    // samples, which the banks drop.
    always @(*) begin
        if (LEMMAS && judged) begin
            if (!last_odd) assert (probe_gold_held == probe_mutant_held);
            if (history_same) assert (probe_gold_history == probe_mutant_history);
            if (probe_cic_active && !probe_reset) assert (history_same);
            if (probe_pair_active && !probe_reset) assert (probe_gold_centre == probe_mutant_centre);
            if (probe_product_active && !probe_reset) assert (probe_gold_positive == probe_mutant_positive);
            if (probe_result_active && !probe_reset) assert (probe_gold_result == probe_mutant_result);
            for (int beam = 0; beam < 8; beam++) begin
                if (probe_bank_valid[beam]) assert (probe_gold_bank[beam] == probe_mutant_bank[beam]);
            end
        end
    end

    // Frames run one cycle behind the pins, and a line runs only on
    // aligned frames. These hold for any change inside the halfband.
    always @(*) begin
        if (judged) begin
            if (aligned) assert (probe_frame_cycle == since_frame + 6'd1);
            if (probe_running && !probe_reset) assert (aligned);
            if (probe_buffer_active) assert (probe_running);
        end
    end

endmodule
