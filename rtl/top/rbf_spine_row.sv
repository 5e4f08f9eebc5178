// ==================================================================
// rbf_spine_row.sv
// Row register stage of the northbound spine bus
// ==================================================================
module rbf_spine_row #(
  parameter int ROW = 0
) (
  input  logic             clock,

  // From the stage below
  input  logic             reset_in,
  input  logic [63:0]      elem_data_in,
  input  logic             beat_valid_in,
  input  logic [5:0]       beat_count_in,
  input  logic             write_enable_in,
  input  logic             write_clear_in,
  input  logic [10:0]      write_index_in,
  input  logic             frame_in,
  input  logic [4:0]       block_in,
  input  logic             start_in,
  input  logic [2:0]       wait_in,
  input  logic             arm_in,
  input  logic [7-2*ROW:0] cfg_write_in,
  input  logic [5:0]       cfg_addr_in,
  input  logic [15:0]      cfg_data_in,

  // This row's tiles and feeders, and the stage above
  output logic             reset_q,
  output logic [63:0]      elem_data_q,
  output logic             beat_valid_q,
  output logic [5:0]       beat_count_q,
  output logic             write_enable_q,
  output logic             write_clear_q,
  output logic [10:0]      write_index_q,
  output logic             frame_q,
  output logic [4:0]       block_q,
  output logic             start_q,
  output logic [2:0]       wait_q,
  output logic             arm_q,
  output logic [7-2*ROW:0] cfg_write_q,
  output logic [5:0]       cfg_addr_q,
  output logic [15:0]      cfg_data_q
);

  // No reset here: the sequencer holds its outputs at zero during
  // reset, and every reset lasts longer than the four row stages.
  always_ff @(posedge clock) begin
    reset_q <= reset_in;
    elem_data_q <= elem_data_in;
    beat_valid_q <= beat_valid_in;
    beat_count_q <= beat_count_in;
    write_enable_q <= write_enable_in;
    write_clear_q <= write_clear_in;
    write_index_q <= write_index_in;
    frame_q <= frame_in;
    block_q <= block_in;
    start_q <= start_in;
    wait_q <= wait_in;
    arm_q <= arm_in;
    cfg_write_q <= cfg_write_in;
    cfg_addr_q <= cfg_addr_in;
    cfg_data_q <= cfg_data_in;
  end

endmodule
