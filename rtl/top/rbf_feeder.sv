// ==================================================================
// rbf_feeder.sv
// Tick gatherer and write scheduler for one patch
// ==================================================================
module rbf_feeder #(
  parameter int PATCH = 0
) (
  input  logic        clock,
  input  logic        gate_test,

  // Row stage
  input  logic [63:0] elem_data,
  input  logic        beat_valid,
  input  logic [5:0]  beat_count,
  input  logic        write_enable,
  input  logic        write_clear,
  input  logic [10:0] write_index,

  // Write port of both macros, launched by their falling-edge flops
  output logic        ram_write_enable,
  output logic        ram_clear,
  output logic [15:0] ram_write_mask,
  output logic [6:0]  ram_write_address_0,
  output logic [3:0]  ram_write_nibble_0,
  output logic [6:0]  ram_write_address_1,
  output logic [3:0]  ram_write_nibble_1
);

  localparam logic [2:0] PATCH_INDEX = 3'(PATCH);

  // ------------------------------------------------------------------
  // Gather buffers
  // ------------------------------------------------------------------

  // ticks[half][position] holds tick position of every element for
  // the four-tick group gathered into that half.
  logic [63:0] ticks [2][4];
  logic        gather;

  assign gather = beat_valid && beat_count[2:0] == PATCH_INDEX;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic        load;
      logic        load_clock;
      logic [63:0] stored;

      assign load = gather && beat_count[5] == half[0] && beat_count[4:3] == position[1:0];

      rbf_clock_gate u_gate (
        .ENA  (load),
        .SE   (gate_test),
        .CLK  (clock),
        .GCLK (load_clock)
      );

      always_ff @(posedge load_clock) begin
        stored <= elem_data;
      end

      assign ticks[half][position] = stored;
    end
  end

  // ------------------------------------------------------------------
  // Write selection
  // ------------------------------------------------------------------

  // The write controls arrive a cycle ahead and are registered here, so
  // that the buffer selects start at a flop of this feeder and not at the
  // row stage that serves both feeders of the row.
  logic        select_enable;
  logic        select_clear;
  logic [10:0] select_index;

  always_ff @(posedge clock) begin
    select_enable <= write_enable;
    select_clear <= write_clear;
    select_index <= write_index;
  end

  // Each write of group g takes element j = select_index[4:0] and element
  // 32 + (j xor 1). Word g[5:4] of element e sits in macro
  // (word + e) mod 2 at address {e, word[1]}.
  logic [4:0] element;
  logic [5:0] group;
  logic       half_select;
  logic [5:0] low_element;
  logic [5:0] high_element;
  logic [3:0] low_nibble;
  logic [3:0] high_nibble;
  logic       swap;
  logic [6:0] low_address;
  logic [6:0] high_address;

  assign element = select_index[4:0];
  assign group = select_index[10:5];
  assign half_select = group[0];
  assign low_element = {1'b0, element};
  assign high_element = {1'b1, element[4:1], ~element[0]};
  assign swap = group[4] ^ element[0];
  assign low_address = {low_element, group[5]};
  assign high_address = {high_element, group[5]};

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      low_nibble[position] = ticks[half_select][position][low_element];
      high_nibble[position] = ticks[half_select][position][high_element];
    end
  end

  // ------------------------------------------------------------------
  // Staging registers
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    ram_write_enable <= select_enable;
    ram_clear <= select_clear;
  end

  always_ff @(posedge clock) begin
    if (select_clear) begin
      ram_write_mask <= 16'hffff;
      ram_write_address_0 <= select_index[6:0];
      ram_write_address_1 <= select_index[6:0];
      ram_write_nibble_0 <= 4'b0101;
      ram_write_nibble_1 <= 4'b0101;
    end else if (swap) begin
      ram_write_mask <= 16'd1 << group[3:0];
      ram_write_address_0 <= high_address;
      ram_write_address_1 <= low_address;
      ram_write_nibble_0 <= high_nibble;
      ram_write_nibble_1 <= low_nibble;
    end else begin
      ram_write_mask <= 16'd1 << group[3:0];
      ram_write_address_0 <= low_address;
      ram_write_address_1 <= high_address;
      ram_write_nibble_0 <= low_nibble;
      ram_write_nibble_1 <= high_nibble;
    end
  end

endmodule
