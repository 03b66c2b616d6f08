// Lane receiver and elastic buffer, written in lane_clk and read in core_clk.
module lane_rx (
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [19:0] lane_data,
  input  logic        clock,
  input  logic        reset_n,
  input  logic        read_enable,
  output logic        head_valid,
  output logic        head_marker,    // clean marker at the read head
  output logic [17:0] head_word,      // {code error, marker, data}
  output logic        word_lock,
  output logic        buffer_high,
  output logic        lane_in_reset,
  output logic        overflow
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // LANE RESET
  // The core reset also clears the write side, so the buffer restarts empty
  // whichever reset is asserted.
  logic lane_reset_n_in;
  logic lane_reset_n;

  assign lane_reset_n_in = lane_rst_n & core_rst_n;

  reset_sync lane_reset_sync (
    .clock          (lane_clock),
    .reset_n        (lane_reset_n_in),
    .test_mode      (test_mode),
    .synced_reset_n (lane_reset_n)
  );

  // ALIGN AND DECODE
  logic [19:0] aligned_word;
  logic        aligned_valid;
  logic        lane_word_lock;
  logic [7:0]  low_octet;
  logic [7:0]  high_octet;
  logic        low_comma;
  logic        low_error;
  logic        high_error;

  word_aligner aligner (
    .clock      (lane_clock),
    .reset_n    (lane_reset_n),
    .lane_data  (lane_data),
    .word       (aligned_word),
    .word_valid (aligned_valid),
    .word_lock  (lane_word_lock)
  );

  decoder_8b10b low_decoder (
    .symbol     (aligned_word[9:0]),
    .octet      (low_octet),
    .comma      (low_comma),
    .code_error (low_error)
  );

  decoder_8b10b high_decoder (
    .symbol     (aligned_word[19:10]),
    .octet      (high_octet),
    .comma      (),
    .code_error (high_error)
  );

  // WRITE SIDE
  logic [17:0] storage [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_lane;
  logic [3:0]  lane_occupancy;
  logic        lane_buffer_high;

  always_ff @(posedge lane_clock) begin
    if (aligned_valid) begin
      storage[write_pointer[2:0]] <= {low_error | high_error, low_comma, high_octet, low_octet};
    end
  end

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (aligned_valid) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= binary_to_gray(write_pointer + 4'd1);
    end
  end

  sync_2ff #(.WIDTH(4)) read_pointer_sync (
    .clock    (lane_clock),
    .reset_n  (lane_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_lane)
  );

  assign lane_occupancy = write_pointer - gray_to_binary(read_gray_lane);

  // Gate the warning with word lock, because right after a short lane reset
  // the synchronized read pointer can still hold its old value.
  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      lane_buffer_high <= 1'b0;
    end else begin
      lane_buffer_high <= lane_word_lock && lane_occupancy >= 4'd7;
    end
  end

  // CROSSING TO CORE
  logic [3:0] write_gray_core;
  logic       lane_running;

  sync_2ff #(.WIDTH(4)) write_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  sync_2ff #(.WIDTH(1)) word_lock_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (lane_word_lock),
    .data_out (word_lock)
  );

  sync_2ff #(.WIDTH(1)) buffer_high_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (lane_buffer_high),
    .data_out (buffer_high)
  );

  sync_2ff #(.WIDTH(1)) lane_reset_core_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (lane_reset_n),
    .data_out (lane_running)
  );

  assign lane_in_reset = !lane_running;

  // READ SIDE
  // Overflow is flagged at a seen fill of 8. The seen write pointer lags by up
  // to one word, so at 9 the head entry may already have been overwritten and
  // read before the flag is raised.
  localparam logic [3:0] OVERFLOW_FILL = 4'd8;

  logic [3:0]  read_pointer;
  logic [3:0]  next_read_pointer;
  logic [3:0]  write_pointer_core;
  logic [3:0]  fill;
  logic        empty;
  logic        overflow_seen;
  logic        load;
  logic [17:0] storage_word;

  assign write_pointer_core = gray_to_binary(write_gray_core);
  assign fill = write_pointer_core - read_pointer;
  assign empty = fill == '0;
  assign overflow_seen = fill >= OVERFLOW_FILL;
  assign load = (read_enable || !head_valid) && !empty && !overflow_seen;
  assign storage_word = storage[read_pointer[2:0]];

  // On overflow the head entry is discarded each cycle until the fill drops
  // below the limit, so the read pointer still moves one Gray step at a time.
  assign next_read_pointer = (overflow_seen || load) ? read_pointer + 4'd1 : read_pointer;

  // The lane reset reaches this side only through its synchronizer, so the
  // clear is synchronous here.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
      head_marker <= 1'b0;
      overflow <= 1'b0;
    end else if (lane_in_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
      head_marker <= 1'b0;
      overflow <= 1'b0;
    end else begin
      read_pointer <= next_read_pointer;
      read_gray <= binary_to_gray(next_read_pointer);
      overflow <= overflow_seen;
      if (overflow_seen) begin
        head_valid <= 1'b0;
        head_marker <= 1'b0;
      end else if (load) begin
        head_valid <= 1'b1;
        head_marker <= storage_word[16] && !storage_word[17];
      end else if (read_enable) begin
        head_valid <= 1'b0;
        head_marker <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      head_word <= storage_word;
    end
  end

endmodule
