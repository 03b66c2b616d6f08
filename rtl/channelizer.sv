// Polyphase filter bank and 64-point FFT over both snapshot streams.
module channelizer #(
  parameter int TAPS_PER_BRANCH = 4
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  output logic [3:0]         bank_read_request,
  output logic [3:0][8:0]    bank_read_address,
  input  logic [3:0][31:0]   bank_read_data,
  output logic               bin_valid,
  output logic               bin_stream,
  output logic [3:0]         bin_frame,
  output logic [5:0]         bin_index,
  output logic               bin_last,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q,
  output logic               done
);

  localparam int OUTPUTS = 17 - TAPS_PER_BRANCH;       // per stream
  localparam int READ_CYCLES = OUTPUTS * 256;
  localparam int FFT_START = 7;                        // first real part at the FFT input
  localparam int BIN_START = FFT_START + 142;          // first real part at the FFT output

  logic               busy;
  logic [11:0]        tick;
  logic               read;
  logic [6:0]         fft_timing;
  logic signed [17:0] sample;
  logic signed [17:0] spectrum;
  logic [11:0]        bin_tick;
  logic               bin_window;

  // RUN CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      tick <= '0;
    end else if (start) begin
      busy <= 1'b1;
      tick <= '0;
    end else if (busy) begin
      busy <= !bin_last;
      tick <= tick + 12'd1;
    end
  end

  // POLYPHASE FILTER
  // Sample n of output k of stream s is fetched at tick 256 k + 128 s + 2 n.
  assign read = busy && !tick[0] && (tick < 12'(READ_CYCLES));

  polyphase #(
    .TAPS_PER_BRANCH (TAPS_PER_BRANCH)
  ) filter (
    .clock             (clock),
    .reset_n           (reset_n),
    .read              (read),
    .frame             (tick[11:8]),
    .stream            (tick[7]),
    .position          (tick[6:1]),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .sample            (sample)
  );

  // FFT
  assign fft_timing = tick[6:0] - 7'(FFT_START);

  fft64 transform (
    .clock    (clock),
    .timing   (fft_timing),
    .data_in  (sample),
    .data_out (spectrum)
  );

  // BIN OUTPUT
  // Both parts of a bin are presented together in the cycle after its
  // imaginary part leaves the FFT.
  assign bin_tick = tick - 12'(BIN_START);
  assign bin_window = busy && (bin_tick < 12'(READ_CYCLES));

  always_ff @(posedge clock) begin
    if (!bin_tick[0]) begin
      bin_i <= spectrum[17:2];
    end else begin
      bin_q <= spectrum[17:2];
    end
    bin_stream <= bin_tick[7];
    bin_frame <= bin_tick[11:8];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      bin_index[bit_index] <= bin_tick[6-bit_index];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
      bin_last <= 1'b0;
      done <= 1'b0;
    end else begin
      bin_valid <= bin_window && bin_tick[0];
      bin_last <= bin_window && (bin_tick == 12'(READ_CYCLES - 1));
      done <= bin_last;
    end
  end

endmodule
