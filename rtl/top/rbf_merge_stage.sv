// ==================================================================
// rbf_merge_stage.sv
// One row of the sample merge chain
// ==================================================================
module rbf_merge_stage #(
  parameter int ROW = 0
) (
  input  logic        clock,

  // Chain from the row below
  input  logic        chain_valid_in,
  input  logic [5:0]  chain_tag_in,
  input  logic [15:0] chain_data_in,

  // Tile outputs
  input  logic        west_valid,
  input  logic [2:0]  west_beam,
  input  logic [15:0] west_data,
  input  logic        east_valid,
  input  logic [2:0]  east_beam,
  input  logic [15:0] east_data,

  // Chain to the row above
  output logic        chain_valid,
  output logic [5:0]  chain_tag,
  output logic [15:0] chain_data
);

  localparam logic [2:0] WEST_TILE = 3'(2 * ROW);
  localparam logic [2:0] EAST_TILE = 3'(2 * ROW + 1);

  logic        west_valid_q;
  logic [2:0]  west_beam_q;
  logic [15:0] west_data_q;
  logic        east_valid_q;
  logic [2:0]  east_beam_q;
  logic [15:0] east_data_q;
  logic [2:0]  west_tile;
  logic [2:0]  east_tile;

  // Port registers facing the tiles
  always_ff @(posedge clock) begin
    west_valid_q <= west_valid;
    west_beam_q <= west_beam;
    west_data_q <= west_data;
    east_valid_q <= east_valid;
    east_beam_q <= east_beam;
    east_data_q <= east_data;
  end

  // Slots never overlap and the tiles hold beam and data at zero
  // between samples, so the chain is a plain OR.
  assign west_tile = west_valid_q ? WEST_TILE : 3'd0;
  assign east_tile = east_valid_q ? EAST_TILE : 3'd0;

  always_ff @(posedge clock) begin
    chain_valid <= chain_valid_in | west_valid_q | east_valid_q;
    chain_tag <= chain_tag_in | {west_tile, west_beam_q} | {east_tile, east_beam_q};
    chain_data <= chain_data_in | west_data_q | east_data_q;
  end

endmodule
