// ==================================================================
// rbf_delay_ram.sv
// Delay memory macro with its launch and capture flops
// ==================================================================
module rbf_delay_ram (
  input  logic        clock,

  // Read port from the tile
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // Write port from the feeder
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [3:0]  write_nibble,
  input  logic [15:0] write_mask,
  input  logic        clear
);

  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [3:0]  write_nibble_q;
  logic [15:0] write_mask_q;
  logic        clear_q;
  logic [63:0] macro_data;
  logic [63:0] macro_mask;
  logic [63:0] macro_read_data;

  // Falling-edge launch, half a cycle of hold margin at the macro
  always_ff @(negedge clock) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_nibble_q <= write_nibble;
    write_mask_q <= write_mask;
    clear_q <= clear;
  end

  // Nibble replicated, mask bit per nibble
  assign macro_data = {16{write_nibble_q}};

  always_comb begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      macro_mask[4*nibble +: 4] = {4{write_mask_q[nibble]}};
    end
  end

  // Reads are held off while the clear writes every address
  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_enable_q & ~clear_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_read_data),
    .wclk      (clock),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (macro_data),
    .wmask_in  (macro_mask)
  );

  // Read data register
  always_ff @(posedge clock) begin
    read_data <= macro_read_data;
  end

endmodule
