// ==================================================================
// output_slot.sv
// Miter of the output unit's slot flag mutants
// ==================================================================

module output_slot #(
    parameter int MINIMUM_RESET = 8,
    parameter int WITNESS_START = 0,
    parameter bit LEMMAS        = 1'b1
) (
    input  logic        clock,
    input  logic        seq_reset,
    input  logic        seq_frame,
    input  logic [4:0]  seq_block,
    input  logic        seq_arm,
    input  logic        seq_start,
    input  logic [2:0]  seq_wait,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_addr,
    input  logic [15:0] cfg_data,
    input  logic [63:0] rd_data_0,
    input  logic [63:0] rd_data_1,

    // Nets of the original tile, tied on by prove.py
    input  logic        probe_reset,
    input  logic [5:0]  probe_frame_cycle,
    input  logic        probe_running,
    input  logic        probe_buffer_active,
    input  logic [7:0]  probe_bank_valid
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

    // Proved with the outputs, they make the proof inductive. Frames run
    // one cycle behind the pins, and a line runs only on aligned frames.
    // These hold for any change inside the output unit.
    always @(*) begin
        if (judged) begin
            if (aligned) assert (probe_frame_cycle == since_frame + 6'd1);
            if (probe_running && !probe_reset) assert (aligned);
            if (probe_buffer_active) assert (probe_running);
        end
    end

    // The beams' first samples of a line reach the banks one per cycle,
    // so the bank flags differ from beam to beam only in frame cycles 7
    // to 13.
    always @(*) begin
        if (LEMMAS && judged) begin
            if (!probe_running) assert (probe_bank_valid == 8'h00);
            if (probe_frame_cycle < 6'd7 || probe_frame_cycle > 6'd13) begin
                assert (probe_bank_valid == 8'h00 || probe_bank_valid == 8'hFF);
            end
        end
    end

endmodule
