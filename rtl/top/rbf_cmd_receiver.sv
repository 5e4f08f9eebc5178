// ==================================================================
// rbf_cmd_receiver.sv
// Command packet receiver and checker
// ==================================================================
module rbf_cmd_receiver (
  input  logic        clock,
  input  logic        reset,

  // Command pins
  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,

  // Checked packet, one entry
  output logic        push,
  output logic [80:0] push_data
);

  localparam logic [1:0] KIND_WRITE = 2'b00;
  localparam logic [1:0] KIND_LINE  = 2'b01;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  // Valid reads as busy through reset, so the first idle that counts
  // is sampled after the receiver leaves reset.
  logic        valid_q;
  logic [15:0] data_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= 1'b1;
    end else begin
      valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clock) begin
    data_q <= cmd_data;
  end

  // ------------------------------------------------------------------
  // Burst collection
  // ------------------------------------------------------------------

  logic        idle_seen;
  logic        collecting;
  logic        first_word;
  logic        next_word;
  logic [2:0]  word_count;
  logic [15:0] header;
  logic [15:0] payload [4];
  logic [15:0] last_word;
  logic [7:0]  crc;
  logic [7:0]  crc_next;

  assign first_word = valid_q && idle_seen;
  assign next_word = valid_q && !idle_seen && collecting;

  always_ff @(posedge clock) begin
    if (reset) begin
      idle_seen <= 1'b0;
      collecting <= 1'b0;
    end else begin
      idle_seen <= !valid_q;
      collecting <= first_word || next_word;
    end
  end

  // Word count saturates at 7, beyond the longest packet
  always_ff @(posedge clock) begin
    if (first_word) begin
      word_count <= 3'd1;
    end else if (next_word && word_count != 3'd7) begin
      word_count <= word_count + 3'd1;
    end
  end

  // The CRC folds each word when the next one arrives, so at the end
  // of the burst it covers every word but the last.
  rbf_crc8 u_crc (
    .crc_in  (crc),
    .word    (last_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clock) begin
    if (first_word) begin
      crc <= 8'd0;
      header <= data_q;
      last_word <= data_q;
    end else if (next_word) begin
      crc <= crc_next;
      last_word <= data_q;
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 4; index++) begin
      if (next_word && word_count == 3'(index + 1)) begin
        payload[index] <= data_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Packet check at the end of the burst
  // ------------------------------------------------------------------

  logic burst_end;
  logic length_good;
  logic crc_good;

  assign burst_end = collecting && !valid_q;
  // The link appends the CRC with a final XOR of 0x55 (ITU-T I.432.1).
  assign crc_good = last_word == {8'd0, crc ^ 8'h55};

  always_comb begin
    case (header[15:14])
      KIND_WRITE: length_good = word_count >= 3'd3 && word_count <= 3'd6;
      KIND_LINE:  length_good = word_count == 3'd2;
      default:    length_good = 1'b0;
    endcase
  end

  assign push = burst_end && length_good && crc_good;

  // Entry: line flag, tile mask, start address, payload words less one, payload
  assign push_data = {header[14], header[13:6], header[5:0], 2'(word_count - 3'd3),
                      payload[3], payload[2], payload[1], payload[0]};

endmodule
