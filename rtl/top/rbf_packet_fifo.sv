// ==================================================================
// rbf_packet_fifo.sv
// Four-entry asynchronous packet FIFO
// ==================================================================
module rbf_packet_fifo (
  input  logic        gate_test,

  // Write side, command clock
  input  logic        write_clock,
  input  logic        write_side_reset,
  input  logic        push,
  input  logic [80:0] push_data,

  // Read side, core clock
  input  logic        read_clock,
  input  logic        read_side_reset,
  output logic        entry_valid,
  output logic [80:0] entry_data,
  input  logic        entry_take
);

  // ------------------------------------------------------------------
  // Resets across the clocks
  // ------------------------------------------------------------------

  // Each side is cleared by its own reset or by the other side's, so
  // the pointers always restart together.
  logic read_reset_at_write;
  logic write_reset_at_read;
  logic write_reset;
  logic read_reset;

  rbf_sync #(.WIDTH(1)) u_read_reset_sync (
    .clock    (write_clock),
    .data_in  (read_side_reset),
    .data_out (read_reset_at_write)
  );

  rbf_sync #(.WIDTH(1)) u_write_reset_sync (
    .clock    (read_clock),
    .data_in  (write_side_reset),
    .data_out (write_reset_at_read)
  );

  assign write_reset = write_side_reset | read_reset_at_write;
  assign read_reset = read_side_reset | write_reset_at_read;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  write_gray;
  logic [2:0]  read_pointer;
  logic [2:0]  read_pointer_next;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_at_write;
  logic [2:0]  write_gray_at_read;
  logic        full;
  logic        accept;
  logic [80:0] entries [4];

  rbf_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  assign full = write_gray == {~read_gray_at_write[2:1], read_gray_at_write[0]};
  assign accept = push && !full && !write_reset;
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        load;
    logic        load_clock;
    logic [80:0] stored;

    assign load = accept && write_pointer[1:0] == index[1:0];

    rbf_clock_gate u_gate (
      .ENA  (load),
      .SE   (gate_test),
      .CLK  (write_clock),
      .GCLK (load_clock)
    );

    always_ff @(posedge load_clock) begin
      stored <= push_data;
    end

    assign entries[index] = stored;
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  rbf_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  assign entry_valid = !read_reset && read_gray != write_gray_at_read;
  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
    end else if (entry_take && entry_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // An entry stays unchanged from its push until the read pointer
  // passes it, so the read mux crosses the clocks safely.
  assign entry_data = entries[read_pointer[1:0]];

endmodule
