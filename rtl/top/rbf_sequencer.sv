// ==================================================================
// rbf_sequencer.sv
// Frame, line and configuration sequencer at the south end
// ==================================================================
module rbf_sequencer (
  input  logic        clock,
  input  logic        reset,
  input  logic        gate_test,

  // Element input stage
  input  logic [63:0] elem_data,
  input  logic [2:0]  elem_patch,
  input  logic        elem_line,

  // Packet entries through the entry stage
  input  logic        entry_valid,
  input  logic [80:0] entry_data,
  output logic        entry_take,

  // Spine bus, registered
  output logic [63:0] elem_data_out,
  output logic        beat_valid,
  output logic [5:0]  beat_count,
  output logic        write_enable,
  output logic        write_clear,
  output logic [10:0] write_index,
  output logic        seq_frame,
  output logic [4:0]  seq_block,
  output logic        seq_start,
  output logic [2:0]  seq_wait,
  output logic        seq_arm,
  output logic [7:0]  cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  // Frame k starts 24 cycles after the patch-0 beat of tick 8k stands
  // at the same spine stage, so that a mark on tick 8k is seen 24 cycles
  // before frame k and can be announced START_LEAD cycles ahead of it.
  localparam logic [10:0] FRAME_PHASE = 11'd24;
  localparam int          START_LEAD  = 16;
  localparam logic [5:0]  ANNOUNCE    = 6'(64 - START_LEAD);

  // A line command taken from frame cycle 59 on reaches the tiles' armed
  // banks after they have copied them into the active banks in cycle 60.
  localparam logic [5:0]  LAST_HELD   = 6'd58;

  // Write w of the schedule (group w[10:5], slot w[4:0]) leaves the
  // buffer in frame cycle w + WRITE_LAG and reaches the macros with the
  // read of element w + WRITE_LAG - 1. FRAME_PHASE + WRITE_LAG = 33 puts
  // it after the last tick of its group and before the first tick of the
  // group that reuses its half. The slot writes element
  // (read element + 16) mod 32, ELEMENT_OFFSET after the slot. The write
  // controls go out one cycle ahead, because the feeders register them
  // once more before they select from their buffers.
  localparam logic [10:0] WRITE_LAG      = 11'd9;
  localparam logic [4:0]  ELEMENT_OFFSET = 5'(WRITE_LAG + 11'd15);

  // ------------------------------------------------------------------
  // Memory clear and ready
  // ------------------------------------------------------------------

  logic [6:0] clear_address;
  logic       ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      clear_address <= 7'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_address <= clear_address + 7'd1;
      ready <= &clear_address;
    end
  end

  // ------------------------------------------------------------------
  // Tick count and frames
  // ------------------------------------------------------------------

  // count is the cycle of the beat in the input stage since tick 0;
  // it stays at zero until the first patch-0 beat after ready.
  logic [10:0] count;
  logic        started;
  logic        tick_zero;
  logic        beat_now;
  logic [10:0] frame_cycle;
  logic        frame_now;
  logic        writing;
  logic        write_now;

  assign tick_zero = ready && !started && elem_patch == 3'd0;
  assign beat_now = started || tick_zero;

  always_ff @(posedge clock) begin
    if (reset) begin
      started <= 1'b0;
      count <= 11'd0;
    end else if (beat_now) begin
      started <= 1'b1;
      count <= count + 11'd1;
    end
  end

  logic [10:0] write_slot;

  assign frame_cycle = count - FRAME_PHASE;
  assign write_slot = frame_cycle - WRITE_LAG + 11'd1;
  assign frame_now = beat_now && frame_cycle[5:0] == 6'd0;
  assign write_now = writing || (started && frame_cycle == WRITE_LAG - 11'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      writing <= 1'b0;
    end else if (write_now) begin
      writing <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Line start
  // ------------------------------------------------------------------

  logic       armed;
  logic       armed_before;
  logic       line_pending;
  logic       line_held;
  logic [2:0] line_wait;
  logic       line_now;
  logic       start_now;
  logic       stall;

  // A mark on tick 0 is not taken: its block starts before the first
  // frame, so no frame could announce it. A line command arms the mark
  // only if it was taken two cycles or more before it. Behind the
  // entry stage this keeps a CRC word sampled 11.5 ns or less before
  // the beat off this line, where less than 10 ns must arm the next.
  assign line_now = started && count[2:0] == 3'd0 && elem_line && armed && armed_before;

  // Every mark that starts block 8k is seen by frame cycle 40 of frame
  // k - 1, so the first announcement cycle after the mark is its own.
  assign start_now = line_pending && frame_cycle[5:0] == ANNOUNCE;

  // No entry is taken from the mark until the tiles hold the line's
  // parameters in their active banks.
  assign stall = line_now || line_pending || line_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      line_pending <= 1'b0;
    end else if (start_now) begin
      line_pending <= 1'b0;
    end else if (line_now) begin
      line_pending <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      line_held <= 1'b0;
    end else if (start_now) begin
      line_held <= 1'b1;
    end else if (frame_cycle[5:0] == LAST_HELD) begin
      line_held <= 1'b0;
    end
  end

  // Ticks from elem_line to the next block boundary
  always_ff @(posedge clock) begin
    if (line_now) begin
      line_wait <= 3'd0 - count[5:3];
    end
  end

  // ------------------------------------------------------------------
  // Packet entries
  // ------------------------------------------------------------------

  // A line command arms the tiles of its mask when it is taken. A write
  // entry is copied and then issued one word per cycle, so a FIFO reset
  // that follows the take cannot split it.
  logic        busy;
  logic [1:0]  word;
  logic        take_now;
  logic        take_line;
  logic        take_write;
  logic        entry_clock;
  logic [7:0]  entry_mask;
  logic [5:0]  entry_address;
  logic [1:0]  entry_last;
  logic [63:0] entry_payload;

  // The entry stage and the FIFO see the take one cycle later, so the
  // entry still shows as valid in the cycle after it is taken. The
  // stage shows nothing in the cycle after that.
  assign take_now = entry_valid && !busy && !entry_take && !stall;
  assign take_line = take_now && entry_data[80];
  assign take_write = take_now && !entry_data[80];

  rbf_clock_gate u_entry_gate (
    .ENA  (take_write),
    .SE   (gate_test),
    .CLK  (clock),
    .GCLK (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    {entry_mask, entry_address, entry_last, entry_payload} <= entry_data[79:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (take_write) begin
      busy <= 1'b1;
    end else if (busy && word == entry_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (take_write) begin
      word <= 2'd0;
    end else if (busy) begin
      word <= word + 2'd1;
    end
  end

  // A mark seen while armed blocks the take, so the two never meet
  always_ff @(posedge clock) begin
    if (reset) begin
      armed_before <= 1'b0;
    end else begin
      armed_before <= armed;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (take_line) begin
      armed <= 1'b1;
    end else if (line_now) begin
      armed <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  always_ff @(posedge clock) begin
    elem_data_out <= elem_data;
    beat_count <= count[5:0];
    write_index <= ready ? {write_slot[10:5], write_slot[4:0] + ELEMENT_OFFSET} : {4'd0, clear_address};
    seq_block <= frame_cycle[10:6];
    seq_wait <= start_now ? line_wait : 3'd0;
    cfg_addr <= entry_address + {4'd0, word};
    cfg_data <= entry_payload[16*word +: 16];
  end

  // The write bits carry a line command's mask in the cycle of its arm
  // pulse, up the spine with it.
  always_ff @(posedge clock) begin
    if (reset) begin
      entry_take <= 1'b0;
      beat_valid <= 1'b0;
      write_enable <= 1'b0;
      write_clear <= 1'b0;
      seq_frame <= 1'b0;
      seq_start <= 1'b0;
      seq_arm <= 1'b0;
      cfg_write <= 8'd0;
    end else begin
      entry_take <= take_now;
      beat_valid <= beat_now;
      write_enable <= !ready || write_now;
      write_clear <= !ready;
      seq_frame <= frame_now;
      seq_start <= start_now;
      seq_arm <= take_line;
      cfg_write <= busy ? entry_mask : take_line ? entry_data[79:72] : 8'd0;
    end
  end

endmodule
