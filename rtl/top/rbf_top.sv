// ==================================================================
// rbf_top.sv
// Receive micro-beamformer top level
// ==================================================================
module rbf_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cmd_clk,
  input  logic        cmd_rst_n,

  // Element bus, south edge
  input  logic [63:0] elem_data,
  input  logic [2:0]  elem_patch,
  input  logic        elem_line,

  // Command stream, north edge
  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,

  // Sample bus, north edge
  output logic        smp_valid,
  output logic [5:0]  smp_tag,
  output logic [15:0] smp_data,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets and test
  // ------------------------------------------------------------------

  logic core_reset_n_sync;
  logic cmd_reset_n_sync;
  logic core_reset;
  logic cmd_reset;

  rbf_reset_sync u_core_reset_sync (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n_sync)
  );

  rbf_reset_sync u_cmd_reset_sync (
    .clock        (cmd_clk),
    .reset_n      (cmd_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (cmd_reset_n_sync)
  );

  // Reset distribution registers. The command one also holds the
  // receiver in reset up to cmd_clk edge 3 after cmd_rst_n rises, so
  // a burst that starts by edge 4 has no idle before it and drops.
  always_ff @(posedge core_clk) begin
    core_reset <= ~core_reset_n_sync;
  end

  always_ff @(posedge cmd_clk) begin
    cmd_reset <= ~cmd_reset_n_sync;
  end

  // Top chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // ------------------------------------------------------------------
  // Element input and sequencer
  // ------------------------------------------------------------------

  logic [63:0] input_data;
  logic [2:0]  input_patch;
  logic        input_line;
  logic        entry_valid;
  logic [80:0] entry_data;
  logic        entry_take;

  rbf_elem_input u_elem_input (
    .clock      (core_clk),
    .elem_data  (elem_data),
    .elem_patch (elem_patch),
    .elem_line  (elem_line),
    .data_q     (input_data),
    .patch_q    (input_patch),
    .line_q     (input_line)
  );

  // Spine bus stages: 0 is the sequencer output, r + 1 is row r
  logic        bus_reset        [5];
  logic [63:0] bus_elem_data    [5];
  logic        bus_beat_valid   [5];
  logic [5:0]  bus_beat_count   [5];
  logic        bus_write_enable [5];
  logic        bus_write_clear  [5];
  logic [10:0] bus_write_index  [5];
  logic        bus_frame        [5];
  logic [4:0]  bus_block        [5];
  logic        bus_start        [5];
  logic [2:0]  bus_wait         [5];
  logic        bus_arm          [5];
  logic [5:0]  bus_cfg_addr     [5];
  logic [15:0] bus_cfg_data     [5];

  // Per-tile write bits, one register per row for the tiles of that
  // row and above
  logic [7:0]  sequencer_cfg_write;
  logic [7:0]  row_0_cfg_write;
  logic [5:0]  row_1_cfg_write;
  logic [3:0]  row_2_cfg_write;
  logic [1:0]  row_3_cfg_write;

  assign bus_reset[0] = core_reset;

  rbf_sequencer u_sequencer (
    .clock         (core_clk),
    .reset         (core_reset),
    .gate_test     (scan_en),
    .elem_data     (input_data),
    .elem_patch    (input_patch),
    .elem_line     (input_line),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_take    (entry_take),
    .elem_data_out (bus_elem_data[0]),
    .beat_valid    (bus_beat_valid[0]),
    .beat_count    (bus_beat_count[0]),
    .write_enable  (bus_write_enable[0]),
    .write_clear   (bus_write_clear[0]),
    .write_index   (bus_write_index[0]),
    .seq_frame     (bus_frame[0]),
    .seq_block     (bus_block[0]),
    .seq_start     (bus_start[0]),
    .seq_wait      (bus_wait[0]),
    .seq_arm       (bus_arm[0]),
    .cfg_write     (sequencer_cfg_write),
    .cfg_addr      (bus_cfg_addr[0]),
    .cfg_data      (bus_cfg_data[0])
  );

  // ------------------------------------------------------------------
  // Spine rows
  // ------------------------------------------------------------------

  rbf_spine_row #(.ROW(0)) u_row_0 (
    .clock           (core_clk),
    .reset_in        (bus_reset[0]),
    .elem_data_in    (bus_elem_data[0]),
    .beat_valid_in   (bus_beat_valid[0]),
    .beat_count_in   (bus_beat_count[0]),
    .write_enable_in (bus_write_enable[0]),
    .write_clear_in  (bus_write_clear[0]),
    .write_index_in  (bus_write_index[0]),
    .frame_in        (bus_frame[0]),
    .block_in        (bus_block[0]),
    .start_in        (bus_start[0]),
    .wait_in         (bus_wait[0]),
    .arm_in          (bus_arm[0]),
    .cfg_write_in    (sequencer_cfg_write),
    .cfg_addr_in     (bus_cfg_addr[0]),
    .cfg_data_in     (bus_cfg_data[0]),
    .reset_q         (bus_reset[1]),
    .elem_data_q     (bus_elem_data[1]),
    .beat_valid_q    (bus_beat_valid[1]),
    .beat_count_q    (bus_beat_count[1]),
    .write_enable_q  (bus_write_enable[1]),
    .write_clear_q   (bus_write_clear[1]),
    .write_index_q   (bus_write_index[1]),
    .frame_q         (bus_frame[1]),
    .block_q         (bus_block[1]),
    .start_q         (bus_start[1]),
    .wait_q          (bus_wait[1]),
    .arm_q           (bus_arm[1]),
    .cfg_write_q     (row_0_cfg_write),
    .cfg_addr_q      (bus_cfg_addr[1]),
    .cfg_data_q      (bus_cfg_data[1])
  );

  rbf_spine_row #(.ROW(1)) u_row_1 (
    .clock           (core_clk),
    .reset_in        (bus_reset[1]),
    .elem_data_in    (bus_elem_data[1]),
    .beat_valid_in   (bus_beat_valid[1]),
    .beat_count_in   (bus_beat_count[1]),
    .write_enable_in (bus_write_enable[1]),
    .write_clear_in  (bus_write_clear[1]),
    .write_index_in  (bus_write_index[1]),
    .frame_in        (bus_frame[1]),
    .block_in        (bus_block[1]),
    .start_in        (bus_start[1]),
    .wait_in         (bus_wait[1]),
    .arm_in          (bus_arm[1]),
    .cfg_write_in    (row_0_cfg_write[7:2]),
    .cfg_addr_in     (bus_cfg_addr[1]),
    .cfg_data_in     (bus_cfg_data[1]),
    .reset_q         (bus_reset[2]),
    .elem_data_q     (bus_elem_data[2]),
    .beat_valid_q    (bus_beat_valid[2]),
    .beat_count_q    (bus_beat_count[2]),
    .write_enable_q  (bus_write_enable[2]),
    .write_clear_q   (bus_write_clear[2]),
    .write_index_q   (bus_write_index[2]),
    .frame_q         (bus_frame[2]),
    .block_q         (bus_block[2]),
    .start_q         (bus_start[2]),
    .wait_q          (bus_wait[2]),
    .arm_q           (bus_arm[2]),
    .cfg_write_q     (row_1_cfg_write),
    .cfg_addr_q      (bus_cfg_addr[2]),
    .cfg_data_q      (bus_cfg_data[2])
  );

  rbf_spine_row #(.ROW(2)) u_row_2 (
    .clock           (core_clk),
    .reset_in        (bus_reset[2]),
    .elem_data_in    (bus_elem_data[2]),
    .beat_valid_in   (bus_beat_valid[2]),
    .beat_count_in   (bus_beat_count[2]),
    .write_enable_in (bus_write_enable[2]),
    .write_clear_in  (bus_write_clear[2]),
    .write_index_in  (bus_write_index[2]),
    .frame_in        (bus_frame[2]),
    .block_in        (bus_block[2]),
    .start_in        (bus_start[2]),
    .wait_in         (bus_wait[2]),
    .arm_in          (bus_arm[2]),
    .cfg_write_in    (row_1_cfg_write[5:2]),
    .cfg_addr_in     (bus_cfg_addr[2]),
    .cfg_data_in     (bus_cfg_data[2]),
    .reset_q         (bus_reset[3]),
    .elem_data_q     (bus_elem_data[3]),
    .beat_valid_q    (bus_beat_valid[3]),
    .beat_count_q    (bus_beat_count[3]),
    .write_enable_q  (bus_write_enable[3]),
    .write_clear_q   (bus_write_clear[3]),
    .write_index_q   (bus_write_index[3]),
    .frame_q         (bus_frame[3]),
    .block_q         (bus_block[3]),
    .start_q         (bus_start[3]),
    .wait_q          (bus_wait[3]),
    .arm_q           (bus_arm[3]),
    .cfg_write_q     (row_2_cfg_write),
    .cfg_addr_q      (bus_cfg_addr[3]),
    .cfg_data_q      (bus_cfg_data[3])
  );

  rbf_spine_row #(.ROW(3)) u_row_3 (
    .clock           (core_clk),
    .reset_in        (bus_reset[3]),
    .elem_data_in    (bus_elem_data[3]),
    .beat_valid_in   (bus_beat_valid[3]),
    .beat_count_in   (bus_beat_count[3]),
    .write_enable_in (bus_write_enable[3]),
    .write_clear_in  (bus_write_clear[3]),
    .write_index_in  (bus_write_index[3]),
    .frame_in        (bus_frame[3]),
    .block_in        (bus_block[3]),
    .start_in        (bus_start[3]),
    .wait_in         (bus_wait[3]),
    .arm_in          (bus_arm[3]),
    .cfg_write_in    (row_2_cfg_write[3:2]),
    .cfg_addr_in     (bus_cfg_addr[3]),
    .cfg_data_in     (bus_cfg_data[3]),
    .reset_q         (bus_reset[4]),
    .elem_data_q     (bus_elem_data[4]),
    .beat_valid_q    (bus_beat_valid[4]),
    .beat_count_q    (bus_beat_count[4]),
    .write_enable_q  (bus_write_enable[4]),
    .write_clear_q   (bus_write_clear[4]),
    .write_index_q   (bus_write_index[4]),
    .frame_q         (bus_frame[4]),
    .block_q         (bus_block[4]),
    .start_q         (bus_start[4]),
    .wait_q          (bus_wait[4]),
    .arm_q           (bus_arm[4]),
    .cfg_write_q     (row_3_cfg_write),
    .cfg_addr_q      (bus_cfg_addr[4]),
    .cfg_data_q      (bus_cfg_data[4])
  );

  // ------------------------------------------------------------------
  // Feeders
  // ------------------------------------------------------------------

  logic        feeder_write_enable    [8];
  logic        feeder_clear           [8];
  logic [15:0] feeder_write_mask      [8];
  logic [6:0]  feeder_write_address_0 [8];
  logic [3:0]  feeder_write_nibble_0  [8];
  logic [6:0]  feeder_write_address_1 [8];
  logic [3:0]  feeder_write_nibble_1  [8];

  for (genvar patch = 0; patch < 8; patch++) begin : g_feeder
    rbf_feeder #(.PATCH(patch)) u_feeder (
      .clock               (core_clk),
      .gate_test           (scan_en),
      .elem_data           (bus_elem_data[patch / 2 + 1]),
      .beat_valid          (bus_beat_valid[patch / 2 + 1]),
      .beat_count          (bus_beat_count[patch / 2 + 1]),
      .write_enable        (bus_write_enable[patch / 2 + 1]),
      .write_clear         (bus_write_clear[patch / 2 + 1]),
      .write_index         (bus_write_index[patch / 2 + 1]),
      .ram_write_enable    (feeder_write_enable[patch]),
      .ram_clear           (feeder_clear[patch]),
      .ram_write_mask      (feeder_write_mask[patch]),
      .ram_write_address_0 (feeder_write_address_0[patch]),
      .ram_write_nibble_0  (feeder_write_nibble_0[patch]),
      .ram_write_address_1 (feeder_write_address_1[patch]),
      .ram_write_nibble_1  (feeder_write_nibble_1[patch])
    );
  end

  // ------------------------------------------------------------------
  // Delay memories
  // ------------------------------------------------------------------

  logic        tile_rd_en     [8];
  logic [6:0]  tile_rd_addr_0 [8];
  logic [6:0]  tile_rd_addr_1 [8];
  logic [63:0] tile_rd_data_0 [8];
  logic [63:0] tile_rd_data_1 [8];

  rbf_delay_ram u_ram_p0_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[0]),
    .read_address  (tile_rd_addr_0[0]),
    .read_data     (tile_rd_data_0[0]),
    .write_enable  (feeder_write_enable[0]),
    .write_address (feeder_write_address_0[0]),
    .write_nibble  (feeder_write_nibble_0[0]),
    .write_mask    (feeder_write_mask[0]),
    .clear         (feeder_clear[0])
  );

  rbf_delay_ram u_ram_p0_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[0]),
    .read_address  (tile_rd_addr_1[0]),
    .read_data     (tile_rd_data_1[0]),
    .write_enable  (feeder_write_enable[0]),
    .write_address (feeder_write_address_1[0]),
    .write_nibble  (feeder_write_nibble_1[0]),
    .write_mask    (feeder_write_mask[0]),
    .clear         (feeder_clear[0])
  );

  rbf_delay_ram u_ram_p1_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[1]),
    .read_address  (tile_rd_addr_0[1]),
    .read_data     (tile_rd_data_0[1]),
    .write_enable  (feeder_write_enable[1]),
    .write_address (feeder_write_address_0[1]),
    .write_nibble  (feeder_write_nibble_0[1]),
    .write_mask    (feeder_write_mask[1]),
    .clear         (feeder_clear[1])
  );

  rbf_delay_ram u_ram_p1_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[1]),
    .read_address  (tile_rd_addr_1[1]),
    .read_data     (tile_rd_data_1[1]),
    .write_enable  (feeder_write_enable[1]),
    .write_address (feeder_write_address_1[1]),
    .write_nibble  (feeder_write_nibble_1[1]),
    .write_mask    (feeder_write_mask[1]),
    .clear         (feeder_clear[1])
  );

  rbf_delay_ram u_ram_p2_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[2]),
    .read_address  (tile_rd_addr_0[2]),
    .read_data     (tile_rd_data_0[2]),
    .write_enable  (feeder_write_enable[2]),
    .write_address (feeder_write_address_0[2]),
    .write_nibble  (feeder_write_nibble_0[2]),
    .write_mask    (feeder_write_mask[2]),
    .clear         (feeder_clear[2])
  );

  rbf_delay_ram u_ram_p2_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[2]),
    .read_address  (tile_rd_addr_1[2]),
    .read_data     (tile_rd_data_1[2]),
    .write_enable  (feeder_write_enable[2]),
    .write_address (feeder_write_address_1[2]),
    .write_nibble  (feeder_write_nibble_1[2]),
    .write_mask    (feeder_write_mask[2]),
    .clear         (feeder_clear[2])
  );

  rbf_delay_ram u_ram_p3_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[3]),
    .read_address  (tile_rd_addr_0[3]),
    .read_data     (tile_rd_data_0[3]),
    .write_enable  (feeder_write_enable[3]),
    .write_address (feeder_write_address_0[3]),
    .write_nibble  (feeder_write_nibble_0[3]),
    .write_mask    (feeder_write_mask[3]),
    .clear         (feeder_clear[3])
  );

  rbf_delay_ram u_ram_p3_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[3]),
    .read_address  (tile_rd_addr_1[3]),
    .read_data     (tile_rd_data_1[3]),
    .write_enable  (feeder_write_enable[3]),
    .write_address (feeder_write_address_1[3]),
    .write_nibble  (feeder_write_nibble_1[3]),
    .write_mask    (feeder_write_mask[3]),
    .clear         (feeder_clear[3])
  );

  rbf_delay_ram u_ram_p4_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[4]),
    .read_address  (tile_rd_addr_0[4]),
    .read_data     (tile_rd_data_0[4]),
    .write_enable  (feeder_write_enable[4]),
    .write_address (feeder_write_address_0[4]),
    .write_nibble  (feeder_write_nibble_0[4]),
    .write_mask    (feeder_write_mask[4]),
    .clear         (feeder_clear[4])
  );

  rbf_delay_ram u_ram_p4_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[4]),
    .read_address  (tile_rd_addr_1[4]),
    .read_data     (tile_rd_data_1[4]),
    .write_enable  (feeder_write_enable[4]),
    .write_address (feeder_write_address_1[4]),
    .write_nibble  (feeder_write_nibble_1[4]),
    .write_mask    (feeder_write_mask[4]),
    .clear         (feeder_clear[4])
  );

  rbf_delay_ram u_ram_p5_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[5]),
    .read_address  (tile_rd_addr_0[5]),
    .read_data     (tile_rd_data_0[5]),
    .write_enable  (feeder_write_enable[5]),
    .write_address (feeder_write_address_0[5]),
    .write_nibble  (feeder_write_nibble_0[5]),
    .write_mask    (feeder_write_mask[5]),
    .clear         (feeder_clear[5])
  );

  rbf_delay_ram u_ram_p5_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[5]),
    .read_address  (tile_rd_addr_1[5]),
    .read_data     (tile_rd_data_1[5]),
    .write_enable  (feeder_write_enable[5]),
    .write_address (feeder_write_address_1[5]),
    .write_nibble  (feeder_write_nibble_1[5]),
    .write_mask    (feeder_write_mask[5]),
    .clear         (feeder_clear[5])
  );

  rbf_delay_ram u_ram_p6_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[6]),
    .read_address  (tile_rd_addr_0[6]),
    .read_data     (tile_rd_data_0[6]),
    .write_enable  (feeder_write_enable[6]),
    .write_address (feeder_write_address_0[6]),
    .write_nibble  (feeder_write_nibble_0[6]),
    .write_mask    (feeder_write_mask[6]),
    .clear         (feeder_clear[6])
  );

  rbf_delay_ram u_ram_p6_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[6]),
    .read_address  (tile_rd_addr_1[6]),
    .read_data     (tile_rd_data_1[6]),
    .write_enable  (feeder_write_enable[6]),
    .write_address (feeder_write_address_1[6]),
    .write_nibble  (feeder_write_nibble_1[6]),
    .write_mask    (feeder_write_mask[6]),
    .clear         (feeder_clear[6])
  );

  rbf_delay_ram u_ram_p7_m0 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[7]),
    .read_address  (tile_rd_addr_0[7]),
    .read_data     (tile_rd_data_0[7]),
    .write_enable  (feeder_write_enable[7]),
    .write_address (feeder_write_address_0[7]),
    .write_nibble  (feeder_write_nibble_0[7]),
    .write_mask    (feeder_write_mask[7]),
    .clear         (feeder_clear[7])
  );

  rbf_delay_ram u_ram_p7_m1 (
    .clock         (core_clk),
    .read_enable   (tile_rd_en[7]),
    .read_address  (tile_rd_addr_1[7]),
    .read_data     (tile_rd_data_1[7]),
    .write_enable  (feeder_write_enable[7]),
    .write_address (feeder_write_address_1[7]),
    .write_nibble  (feeder_write_nibble_1[7]),
    .write_mask    (feeder_write_mask[7]),
    .clear         (feeder_clear[7])
  );

  // ------------------------------------------------------------------
  // Tile arm and write pins
  // ------------------------------------------------------------------

  // A line command's mask rides up the spine on the write bits with the
  // arm pulse. A tile is armed only with its own bit, and a bit that
  // rides with the pulse is never taken as a register write.
  logic [7:0] tile_bit;
  logic [7:0] tile_arm;
  logic [7:0] tile_write;

  assign tile_bit = {row_3_cfg_write[1:0], row_2_cfg_write[1:0], row_1_cfg_write[1:0], row_0_cfg_write[1:0]};

  for (genvar patch = 0; patch < 8; patch++) begin : g_tile_pins
    assign tile_arm[patch]   = bus_arm[patch / 2 + 1] & tile_bit[patch];
    assign tile_write[patch] = tile_bit[patch] & ~bus_arm[patch / 2 + 1];
  end

  // ------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------

  logic        tile_out_valid [8];
  logic [2:0]  tile_out_beam  [8];
  logic [15:0] tile_out_data  [8];

  rbf_tile u_tile_0 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[1]),
    .seq_frame (bus_frame[1]),
    .seq_block (bus_block[1]),
    .seq_arm   (tile_arm[0]),
    .seq_start (bus_start[1]),
    .seq_wait  (bus_wait[1]),
    .seq_slot  (3'd0),
    .cfg_write (tile_write[0]),
    .cfg_addr  (bus_cfg_addr[1]),
    .cfg_data  (bus_cfg_data[1]),
    .rd_en     (tile_rd_en[0]),
    .rd_addr_0 (tile_rd_addr_0[0]),
    .rd_addr_1 (tile_rd_addr_1[0]),
    .rd_data_0 (tile_rd_data_0[0]),
    .rd_data_1 (tile_rd_data_1[0]),
    .out_valid (tile_out_valid[0]),
    .out_beam  (tile_out_beam[0]),
    .out_data  (tile_out_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  rbf_tile u_tile_1 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[1]),
    .seq_frame (bus_frame[1]),
    .seq_block (bus_block[1]),
    .seq_arm   (tile_arm[1]),
    .seq_start (bus_start[1]),
    .seq_wait  (bus_wait[1]),
    .seq_slot  (3'd1),
    .cfg_write (tile_write[1]),
    .cfg_addr  (bus_cfg_addr[1]),
    .cfg_data  (bus_cfg_data[1]),
    .rd_en     (tile_rd_en[1]),
    .rd_addr_0 (tile_rd_addr_0[1]),
    .rd_addr_1 (tile_rd_addr_1[1]),
    .rd_data_0 (tile_rd_data_0[1]),
    .rd_data_1 (tile_rd_data_1[1]),
    .out_valid (tile_out_valid[1]),
    .out_beam  (tile_out_beam[1]),
    .out_data  (tile_out_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  rbf_tile u_tile_2 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[2]),
    .seq_frame (bus_frame[2]),
    .seq_block (bus_block[2]),
    .seq_arm   (tile_arm[2]),
    .seq_start (bus_start[2]),
    .seq_wait  (bus_wait[2]),
    .seq_slot  (3'd2),
    .cfg_write (tile_write[2]),
    .cfg_addr  (bus_cfg_addr[2]),
    .cfg_data  (bus_cfg_data[2]),
    .rd_en     (tile_rd_en[2]),
    .rd_addr_0 (tile_rd_addr_0[2]),
    .rd_addr_1 (tile_rd_addr_1[2]),
    .rd_data_0 (tile_rd_data_0[2]),
    .rd_data_1 (tile_rd_data_1[2]),
    .out_valid (tile_out_valid[2]),
    .out_beam  (tile_out_beam[2]),
    .out_data  (tile_out_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  rbf_tile u_tile_3 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[2]),
    .seq_frame (bus_frame[2]),
    .seq_block (bus_block[2]),
    .seq_arm   (tile_arm[3]),
    .seq_start (bus_start[2]),
    .seq_wait  (bus_wait[2]),
    .seq_slot  (3'd3),
    .cfg_write (tile_write[3]),
    .cfg_addr  (bus_cfg_addr[2]),
    .cfg_data  (bus_cfg_data[2]),
    .rd_en     (tile_rd_en[3]),
    .rd_addr_0 (tile_rd_addr_0[3]),
    .rd_addr_1 (tile_rd_addr_1[3]),
    .rd_data_0 (tile_rd_data_0[3]),
    .rd_data_1 (tile_rd_data_1[3]),
    .out_valid (tile_out_valid[3]),
    .out_beam  (tile_out_beam[3]),
    .out_data  (tile_out_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  rbf_tile u_tile_4 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[3]),
    .seq_frame (bus_frame[3]),
    .seq_block (bus_block[3]),
    .seq_arm   (tile_arm[4]),
    .seq_start (bus_start[3]),
    .seq_wait  (bus_wait[3]),
    .seq_slot  (3'd4),
    .cfg_write (tile_write[4]),
    .cfg_addr  (bus_cfg_addr[3]),
    .cfg_data  (bus_cfg_data[3]),
    .rd_en     (tile_rd_en[4]),
    .rd_addr_0 (tile_rd_addr_0[4]),
    .rd_addr_1 (tile_rd_addr_1[4]),
    .rd_data_0 (tile_rd_data_0[4]),
    .rd_data_1 (tile_rd_data_1[4]),
    .out_valid (tile_out_valid[4]),
    .out_beam  (tile_out_beam[4]),
    .out_data  (tile_out_data[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  rbf_tile u_tile_5 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[3]),
    .seq_frame (bus_frame[3]),
    .seq_block (bus_block[3]),
    .seq_arm   (tile_arm[5]),
    .seq_start (bus_start[3]),
    .seq_wait  (bus_wait[3]),
    .seq_slot  (3'd5),
    .cfg_write (tile_write[5]),
    .cfg_addr  (bus_cfg_addr[3]),
    .cfg_data  (bus_cfg_data[3]),
    .rd_en     (tile_rd_en[5]),
    .rd_addr_0 (tile_rd_addr_0[5]),
    .rd_addr_1 (tile_rd_addr_1[5]),
    .rd_data_0 (tile_rd_data_0[5]),
    .rd_data_1 (tile_rd_data_1[5]),
    .out_valid (tile_out_valid[5]),
    .out_beam  (tile_out_beam[5]),
    .out_data  (tile_out_data[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  rbf_tile u_tile_6 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[4]),
    .seq_frame (bus_frame[4]),
    .seq_block (bus_block[4]),
    .seq_arm   (tile_arm[6]),
    .seq_start (bus_start[4]),
    .seq_wait  (bus_wait[4]),
    .seq_slot  (3'd6),
    .cfg_write (tile_write[6]),
    .cfg_addr  (bus_cfg_addr[4]),
    .cfg_data  (bus_cfg_data[4]),
    .rd_en     (tile_rd_en[6]),
    .rd_addr_0 (tile_rd_addr_0[6]),
    .rd_addr_1 (tile_rd_addr_1[6]),
    .rd_data_0 (tile_rd_data_0[6]),
    .rd_data_1 (tile_rd_data_1[6]),
    .out_valid (tile_out_valid[6]),
    .out_beam  (tile_out_beam[6]),
    .out_data  (tile_out_data[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  rbf_tile u_tile_7 (
    .core_clk  (core_clk),
    .seq_reset (bus_reset[4]),
    .seq_frame (bus_frame[4]),
    .seq_block (bus_block[4]),
    .seq_arm   (tile_arm[7]),
    .seq_start (bus_start[4]),
    .seq_wait  (bus_wait[4]),
    .seq_slot  (3'd7),
    .cfg_write (tile_write[7]),
    .cfg_addr  (bus_cfg_addr[4]),
    .cfg_data  (bus_cfg_data[4]),
    .rd_en     (tile_rd_en[7]),
    .rd_addr_0 (tile_rd_addr_0[7]),
    .rd_addr_1 (tile_rd_addr_1[7]),
    .rd_data_0 (tile_rd_data_0[7]),
    .rd_data_1 (tile_rd_data_1[7]),
    .out_valid (tile_out_valid[7]),
    .out_beam  (tile_out_beam[7]),
    .out_data  (tile_out_data[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // ------------------------------------------------------------------
  // Sample merge and output
  // ------------------------------------------------------------------

  // Chain stage 0 is the empty input of row 0, r + 1 is row r
  logic        chain_valid [5];
  logic [5:0]  chain_tag   [5];
  logic [15:0] chain_data  [5];

  assign chain_valid[0] = 1'b0;
  assign chain_tag[0] = 6'd0;
  assign chain_data[0] = 16'd0;

  for (genvar row = 0; row < 4; row++) begin : g_merge
    rbf_merge_stage #(.ROW(row)) u_merge (
      .clock          (core_clk),
      .chain_valid_in (chain_valid[row]),
      .chain_tag_in   (chain_tag[row]),
      .chain_data_in  (chain_data[row]),
      .west_valid     (tile_out_valid[2 * row]),
      .west_beam      (tile_out_beam[2 * row]),
      .west_data      (tile_out_data[2 * row]),
      .east_valid     (tile_out_valid[2 * row + 1]),
      .east_beam      (tile_out_beam[2 * row + 1]),
      .east_data      (tile_out_data[2 * row + 1]),
      .chain_valid    (chain_valid[row + 1]),
      .chain_tag      (chain_tag[row + 1]),
      .chain_data     (chain_data[row + 1])
    );
  end

  rbf_sample_output u_sample_output (
    .clock     (core_clk),
    .valid_in  (chain_valid[4]),
    .tag_in    (chain_tag[4]),
    .data_in   (chain_data[4]),
    .smp_valid (smp_valid),
    .smp_tag   (smp_tag),
    .smp_data  (smp_data)
  );

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------

  logic        push;
  logic [80:0] push_data;
  logic        fifo_valid;
  logic [80:0] fifo_data;

  rbf_cmd_receiver u_cmd_receiver (
    .clock     (cmd_clk),
    .reset     (cmd_reset),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .push      (push),
    .push_data (push_data)
  );

  // The read side sits at the north end and takes row 3's reset
  rbf_packet_fifo u_packet_fifo (
    .gate_test        (scan_en),
    .write_clock      (cmd_clk),
    .write_side_reset (cmd_reset),
    .push             (push),
    .push_data        (push_data),
    .read_clock       (core_clk),
    .read_side_reset  (bus_reset[4]),
    .entry_valid      (fifo_valid),
    .entry_data       (fifo_data),
    .entry_take       (entry_take)
  );

  // The entry stage goes halfway down the spine, outside the fences of
  // the command side and the sequencer, so that no one-cycle path from
  // the FIFO's read mux to the take logic crosses the whole die. It
  // takes the read side's reset.
  rbf_entry_stage u_entry_stage (
    .clock       (core_clk),
    .reset       (bus_reset[4]),
    .gate_test   (scan_en),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .entry_take  (entry_take),
    .entry_valid (entry_valid),
    .entry_data  (entry_data)
  );

endmodule
