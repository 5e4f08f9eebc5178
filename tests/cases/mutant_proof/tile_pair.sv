// ==================================================================
// tile_pair.sv
// Original and mutated tile on the same inputs
// ==================================================================

// rbf_tile_gold and rbf_tile_mutant are the two elaborations that
// prove.py writes. The slot is any constant, scan is off, and the pin
// protocol of tile_protocol.sv holds.
module tile_pair #(
    parameter int MINIMUM_RESET = 8,
    parameter int WITNESS_START = 0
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

    output logic        judged,
    output logic        framed,
    output logic        aligned,
    output logic [5:0]  since_frame,
    output logic        gold_out_valid,
    output logic [2:0]  gold_out_beam,
    output logic [15:0] gold_out_data,
    output logic        mutant_out_valid,
    output logic [2:0]  mutant_out_beam,
    output logic [15:0] mutant_out_data
);

    (* anyconst *) logic [2:0] seq_slot;

    // ------------------------------------------------------------------
    // Witness line
    // ------------------------------------------------------------------

    // A variant that must differ can be searched along one legal line
    // instead of every pin sequence: the first reset, frames from the
    // cycle after it, no arm and no configuration write, and seq_start in
    // cycle WITNESS_START. The control logic is then the same constant in
    // every BMC step, which keeps a deep search short. The data pins stay
    // free, and the protocol below still checks the line.
    logic [9:0]  step = 10'd0;
    logic        witness;
    logic        pin_reset;
    logic        pin_frame;
    logic [4:0]  pin_block;
    logic        pin_arm;
    logic        pin_start;
    logic [2:0]  pin_wait;
    logic        pin_write;

    always @(posedge clock) begin
        if (step != 10'h3FF) step <= step + 10'd1;
    end

    assign witness   = WITNESS_START != 0;
    assign pin_reset = witness ? step < 10'(MINIMUM_RESET) : seq_reset;
    assign pin_frame = witness ? step >= 10'(MINIMUM_RESET) && step[5:0] == 6'(MINIMUM_RESET) : seq_frame;
    assign pin_block = witness ? 5'd0 : seq_block;
    assign pin_arm   = witness ? 1'b0 : seq_arm;
    assign pin_start = witness ? step == 10'(WITNESS_START) : seq_start;
    assign pin_wait  = witness ? 3'd0 : seq_wait;
    assign pin_write = witness ? 1'b0 : cfg_write;

    // ------------------------------------------------------------------
    // Pin protocol
    // ------------------------------------------------------------------

    tile_protocol #(
        .MINIMUM_RESET (MINIMUM_RESET)
    ) u_protocol (
        .clock       (clock),
        .seq_reset   (pin_reset),
        .seq_frame   (pin_frame),
        .seq_start   (pin_start),
        .judged      (judged),
        .framed      (framed),
        .aligned     (aligned),
        .since_frame (since_frame)
    );

    // ------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------

    // Read ports and scan outputs lie outside the mutated unit's fan-out,
    // which prove.py checks on the netlist, so they are not compared.
    logic       gold_rd_en;
    logic [6:0] gold_rd_addr_0;
    logic [6:0] gold_rd_addr_1;
    logic [1:0] gold_scan_out;
    logic       mutant_rd_en;
    logic [6:0] mutant_rd_addr_0;
    logic [6:0] mutant_rd_addr_1;
    logic [1:0] mutant_scan_out;

    rbf_tile_gold gold (
        .core_clk  (clock),
        .seq_reset (pin_reset),
        .seq_frame (pin_frame),
        .seq_block (pin_block),
        .seq_arm   (pin_arm),
        .seq_start (pin_start),
        .seq_wait  (pin_wait),
        .seq_slot  (seq_slot),
        .cfg_write (pin_write),
        .cfg_addr  (cfg_addr),
        .cfg_data  (cfg_data),
        .rd_en     (gold_rd_en),
        .rd_addr_0 (gold_rd_addr_0),
        .rd_addr_1 (gold_rd_addr_1),
        .rd_data_0 (rd_data_0),
        .rd_data_1 (rd_data_1),
        .out_valid (gold_out_valid),
        .out_beam  (gold_out_beam),
        .out_data  (gold_out_data),
        .scan_en   (1'b0),
        .scan_in   (2'b00),
        .scan_out  (gold_scan_out)
    );

    rbf_tile_mutant mutant (
        .core_clk  (clock),
        .seq_reset (pin_reset),
        .seq_frame (pin_frame),
        .seq_block (pin_block),
        .seq_arm   (pin_arm),
        .seq_start (pin_start),
        .seq_wait  (pin_wait),
        .seq_slot  (seq_slot),
        .cfg_write (pin_write),
        .cfg_addr  (cfg_addr),
        .cfg_data  (cfg_data),
        .rd_en     (mutant_rd_en),
        .rd_addr_0 (mutant_rd_addr_0),
        .rd_addr_1 (mutant_rd_addr_1),
        .rd_data_0 (rd_data_0),
        .rd_data_1 (rd_data_1),
        .out_valid (mutant_out_valid),
        .out_beam  (mutant_out_beam),
        .out_data  (mutant_out_data),
        .scan_en   (1'b0),
        .scan_in   (2'b00),
        .scan_out  (mutant_scan_out)
    );

endmodule
