// ==================================================================
// reset_xcheck_tb.sv
// Four-state reset bench: no unknown control output
// ==================================================================
`timescale 1ps/1ps

module reset_xcheck_tb;

  // ------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------

  localparam real CORE_PERIOD    = 888.8;
  localparam real COMMAND_PERIOD = 4000.0;
  localparam real RESET_LENGTH   = 20000.0;
  localparam int  CHECK_CYCLES   = 700;
  localparam int  COMMAND_CYCLE  = 8;
  localparam int  LINE_CYCLE     = 220;

  // ------------------------------------------------------------------
  // Ports at their idle values
  // ------------------------------------------------------------------

  logic        core_clk   = 1'b0;
  logic        cmd_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cmd_rst_n  = 1'b0;
  logic [63:0] elem_data  = '0;
  logic [2:0]  elem_patch = '0;
  logic        elem_line  = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic [15:0] cmd_data   = '0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [19:0] scan_in    = '0;
  wire         smp_valid;
  wire  [5:0]  smp_tag;
  wire  [15:0] smp_data;
  wire  [19:0] scan_out;

  rbf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (cmd_rst_n),
    .elem_data  (elem_data),
    .elem_patch (elem_patch),
    .elem_line  (elem_line),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .smp_data   (smp_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real release_offset;

  initial begin
    if (!$value$plusargs("release_offset=%f", release_offset)) release_offset = 0.0;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(COMMAND_PERIOD / 2.0) cmd_clk = ~cmd_clk;

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // The patches turn from time 0. After the release one line command
  // of tile mask 0 goes out with no register written before it, and the
  // next patch-0 beat after LINE_CYCLE marks the line. Mask 0 arms no
  // tile, so every tile runs on its armed bank exactly as the reset left
  // it, and a gate that misses the reset leaves that bank unknown.
  int core_cycles_after_release = -1;

  always @(negedge core_clk) begin
    elem_patch <= elem_patch + 3'd1;
    elem_line <= core_cycles_after_release >= LINE_CYCLE && core_cycles_after_release < LINE_CYCLE + 8
                 && elem_patch == 3'd7;
    if (core_rst_n) core_cycles_after_release <= core_cycles_after_release + 1;
  end

  initial begin
    wait (cmd_rst_n === 1'b1);
    repeat (COMMAND_CYCLE) @(negedge cmd_clk);
    cmd_valid = 1'b1;
    cmd_data = 16'h4000;
    @(negedge cmd_clk);
    cmd_data = 16'h000E;
    @(negedge cmd_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  // Each tile's read and output ports, seen through the top
  logic [8*19-1:0] tile_controls;

  assign tile_controls = {
    dut.u_tile_0.out_valid, dut.u_tile_0.out_beam, dut.u_tile_0.rd_en, dut.u_tile_0.rd_addr_0, dut.u_tile_0.rd_addr_1,
    dut.u_tile_1.out_valid, dut.u_tile_1.out_beam, dut.u_tile_1.rd_en, dut.u_tile_1.rd_addr_0, dut.u_tile_1.rd_addr_1,
    dut.u_tile_2.out_valid, dut.u_tile_2.out_beam, dut.u_tile_2.rd_en, dut.u_tile_2.rd_addr_0, dut.u_tile_2.rd_addr_1,
    dut.u_tile_3.out_valid, dut.u_tile_3.out_beam, dut.u_tile_3.rd_en, dut.u_tile_3.rd_addr_0, dut.u_tile_3.rd_addr_1,
    dut.u_tile_4.out_valid, dut.u_tile_4.out_beam, dut.u_tile_4.rd_en, dut.u_tile_4.rd_addr_0, dut.u_tile_4.rd_addr_1,
    dut.u_tile_5.out_valid, dut.u_tile_5.out_beam, dut.u_tile_5.rd_en, dut.u_tile_5.rd_addr_0, dut.u_tile_5.rd_addr_1,
    dut.u_tile_6.out_valid, dut.u_tile_6.out_beam, dut.u_tile_6.rd_en, dut.u_tile_6.rd_addr_0, dut.u_tile_6.rd_addr_1,
    dut.u_tile_7.out_valid, dut.u_tile_7.out_beam, dut.u_tile_7.rd_en, dut.u_tile_7.rd_addr_0, dut.u_tile_7.rd_addr_1
  };

  // ------------------------------------------------------------------
  // Reset and checks
  // ------------------------------------------------------------------

  int unknown_cycles;
  int first_unknown;
  int samples = 0;
  bit released = 1'b0;

  // The line must run, or its outputs go unchecked
  always @(posedge core_clk) begin
    if (released && smp_valid === 1'b1) samples++;
  end

  task automatic report_unknown(int cycle);
    if (unknown_cycles < 6) begin
      if ($isunknown({smp_valid, smp_tag, smp_data}))
        $display("UNKNOWN cycle %0d smp_valid=%b smp_tag=%b smp_data=%b", cycle, smp_valid, smp_tag, smp_data);
      for (int tile = 0; tile < 8; tile++) begin
        logic [18:0] controls;
        controls = tile_controls[(7 - tile) * 19 +: 19];
        if ($isunknown(controls))
          $display("UNKNOWN cycle %0d u_tile_%0d out_valid=%b out_beam=%b rd_en=%b rd_addr_0=%b rd_addr_1=%b",
                   cycle, tile, controls[18], controls[17:15], controls[14], controls[13:7], controls[6:0]);
      end
    end
  endtask

  initial begin
    unknown_cycles = 0;
    first_unknown = -1;

    // Both resets from time 0 for their minimum length
    #(RESET_LENGTH + release_offset);
    core_rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    released = 1'b1;

    // Every core cycle after the release, sampled just before the edge
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      #(CORE_PERIOD / 2.0 - 1.0);
      if ($isunknown({smp_valid, smp_tag, smp_data, tile_controls})) begin
        report_unknown(cycle);
        if (first_unknown < 0) first_unknown = cycle;
        unknown_cycles++;
      end
    end

    $display("XCHECK cycles %0d unknown %0d first %0d samples %0d", CHECK_CYCLES, unknown_cycles,
             first_unknown, samples);
    $finish;
  end

endmodule
