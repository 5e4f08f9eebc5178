// ============================================================================
// rbf_tile_tb.sv    Tile testbench: line, reset in mid-line, new line
// ============================================================================

`timescale 1ns/1ps

module rbf_tile_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Reset pulse of at least 23 cycles, as the specification requires.
  localparam int RESET_HOLD   = 24;
  localparam int START_LEAD   = 16;
  localparam int FIRST_OUTPUT = 136;
  localparam int LINE_FRAMES  = 5;
  localparam real WATCHDOG_NS = 10000.0;

  real period_ns;
  int  wait_ticks;
  int  slot;
  int  reset_phase;

  // ==========================================================================
  // Clock and the design
  // ==========================================================================

  logic        core_clk;
  logic        seq_reset;
  logic        seq_frame;
  logic [4:0]  seq_block;
  logic        seq_arm;
  logic        seq_start;
  logic [2:0]  seq_wait;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [63:0] rd_data_0;
  logic [63:0] rd_data_1;
  wire         rd_en;
  wire  [6:0]  rd_addr_0;
  wire  [6:0]  rd_addr_1;
  wire         out_valid;
  wire  [2:0]  out_beam;
  wire  [15:0] out_data;
  wire  [1:0]  scan_out;

  // Settings are read in the clock's own process, ahead of its first delay.
  initial begin
    period_ns   = 0.8888;
    wait_ticks  = 3;
    slot        = 5;
    reset_phase = 20;
    if ($value$plusargs("wait=%d", wait_ticks)) ;
    if ($value$plusargs("slot=%d", slot)) ;
    if ($value$plusargs("reset_phase=%d", reset_phase)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;

    core_clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  rbf_tile dut (
    .core_clk  (core_clk),
    .seq_reset (seq_reset),
    .seq_frame (seq_frame),
    .seq_block (seq_block),
    .seq_arm   (seq_arm),
    .seq_start (seq_start),
    .seq_wait  (seq_wait),
    .seq_slot  (3'(slot)),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .rd_en     (rd_en),
    .rd_addr_0 (rd_addr_0),
    .rd_addr_1 (rd_addr_1),
    .rd_data_0 (rd_data_0),
    .rd_data_1 (rd_data_1),
    .out_valid (out_valid),
    .out_beam  (out_beam),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Delay memory pair
  // ==========================================================================

  // Fixed words per macro and address: the samples only need to be busy.
  function automatic logic [63:0] memory_word(input logic macro, input logic [6:0] address);
    logic [63:0] word;
    word = ({56'd0, macro, address} + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    return word ^ (word >> 29);
  endfunction

  logic        spine_enable;
  logic [6:0]  spine_address_0;
  logic [6:0]  spine_address_1;
  logic [63:0] macro_word_0;
  logic [63:0] macro_word_1;

  // address on the falling edge, macro read, then the data register
  always @(negedge core_clk) begin
    spine_enable    <= rd_en;
    spine_address_0 <= rd_addr_0;
    spine_address_1 <= rd_addr_1;
  end

  always @(posedge core_clk) begin
    if (spine_enable) begin
      macro_word_0 <= memory_word(1'b0, spine_address_0);
      macro_word_1 <= memory_word(1'b1, spine_address_1);
    end
    rd_data_0 <= macro_word_0;
    rd_data_1 <= macro_word_1;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Cycle c runs from edge c to edge c + 1, and cycle 0 ends at the first
  // edge. Inputs and events change on the falling edge inside their cycle.
  int cycle       = 0;
  int reset_cycle = 0;
  int start_cycle = -1;
  int errors      = 0;
  int valid_count = 0;
  int busy_count  = 0;
  int quiet_count = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("mismatch in cycle %0d: %s (rd_en %b, out_valid %b, out_beam %0d, out_data %h)",
               cycle, what, rd_en, out_valid, out_beam, out_data);
    end
  endtask

  // Outputs stand from the second edge after seq_reset rises: the port
  // register takes the reset on the first and every tile flop on the second.
  always @(posedge core_clk) begin
    automatic int  line_first = start_cycle + START_LEAD;
    automatic int  since      = cycle - line_first - 8 - slot;
    automatic bit  judged     = cycle >= 2;
    automatic bit  quiet      = cycle >= reset_cycle + 2 && (start_cycle < reset_cycle || cycle <= start_cycle);
    automatic bit  running    = start_cycle > reset_cycle && cycle >= start_cycle;
    automatic bit  emitting   = running && cycle >= line_first + FIRST_OUTPUT + slot && since % 8 == 0;

    if (judged && !out_valid && (out_beam != 3'd0 || out_data != 16'd0)) begin
      fail("out_beam or out_data not 0 while out_valid is 0");
    end

    if (judged && quiet) begin
      quiet_count++;
      if (rd_en) fail("rd_en not 0 after reset");
      if (out_valid) fail("out_valid not 0 after reset");
    end

    // block 0 is read from frame cycle 2 of the line's first frame
    if (running && cycle >= line_first + 2 && !rd_en) begin
      fail("rd_en not 1 while the line runs");
    end

    if (running) begin
      if (out_valid != emitting) begin
        fail($sformatf("out_valid not %0b", emitting));
      end else if (emitting) begin
        valid_count++;
        if (out_data != 16'd0) busy_count++;
        if (out_beam != 3'((since / 8) % 8)) fail($sformatf("out_beam not %0d", (since / 8) % 8));
      end
    end
  end

  // ==========================================================================
  // Port drive
  // ==========================================================================

  int now   = 0;
  int block = 0;

  task automatic next_cycle();
    @(negedge core_clk);
    now++;
    seq_frame = 1'b0;
    seq_arm   = 1'b0;
    seq_start = 1'b0;
    seq_wait  = 3'd0;
    cfg_write = 1'b0;
    cfg_addr  = 6'd0;
    cfg_data  = 16'd0;
  endtask

  // Legal set: delays of 25 to 70 ticks, spread under 56 across the beams
  function automatic logic [15:0] parameter_value(input int set, input int beam, input int param);
    case (param)
      0:       return 16'(((25 + 10 * set + 5 * beam) << 8) + 37 * beam);
      1:       return 16'(2048 * beam);
      2:       return 16'(200 - 60 * beam);
      3:       return 16'(90 * beam - 300 + 50 * set);
      4:       return 16'(256 * beam);
      default: return 16'(-3 * beam);
    endcase
  endfunction

  // One frame: writes of all six registers of every beam, then seq_arm at
  // cycle 56, or the line's announcement at cycle 48. A reset phase inside
  // the frame raises seq_reset there and ends the frame.
  task automatic frame(input bit write, input int set, input bit announce, input int reset_at);
    for (int phase = 0; phase < 64; phase++) begin
      next_cycle();
      if (phase == reset_at) begin
        seq_reset   = 1'b1;
        reset_cycle = now;
        return;
      end
      if (phase == 0) begin
        seq_frame = 1'b1;
        seq_block = 5'(block);
        block++;
      end
      if (write && phase >= 4 && phase < 52) begin
        cfg_write = 1'b1;
        cfg_addr  = {3'((phase - 4) / 6), 3'((phase - 4) % 6)};
        cfg_data  = parameter_value(set, (phase - 4) / 6, (phase - 4) % 6);
      end
      if (write && phase == 56) seq_arm = 1'b1;
      if (announce && phase == 48) begin
        seq_start   = 1'b1;
        seq_wait    = 3'(wait_ticks);
        start_cycle = now;
      end
    end
  endtask

  // Parameters, an idle frame, the announcement, then the line
  task automatic line(input int set, input int frames, input int reset_at);
    block = 0;
    frame(1'b1, set, 1'b0, -1);
    frame(1'b0, set, 1'b0, -1);
    frame(1'b0, set, 1'b1, -1);
    for (int count = 0; count < frames; count++) begin
      frame(1'b0, set, 1'b0, count == frames - 1 ? reset_at : -1);
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    seq_reset = 1'b1;
    seq_frame = 1'b0;
    seq_block = 5'd0;
    seq_arm   = 1'b0;
    seq_start = 1'b0;
    seq_wait  = 3'd0;
    cfg_write = 1'b0;
    cfg_addr  = 6'd0;
    cfg_data  = 16'd0;

    // power-on reset
    repeat (RESET_HOLD) next_cycle();
    seq_reset = 1'b0;
    repeat (10) next_cycle();

    // first line, reset in its last frame; frames stop with the sequencer
    line(0, LINE_FRAMES, reset_phase);
    repeat (RESET_HOLD) next_cycle();
    seq_reset = 1'b0;
    repeat (20) next_cycle();

    // second line, after the reset
    line(1, LINE_FRAMES, -1);
    repeat (4) next_cycle();

    $display("outputs: %0d samples in slot, %0d of them not 0, %0d cycles judged quiet",
             valid_count, busy_count, quiet_count);
    if (busy_count == 0) fail("no sample other than 0, the data path was not exercised");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
