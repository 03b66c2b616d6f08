// Streaming 64-point radix-2^2 FFT, one complex sample every two cycles, bins in bit-reversed order.
module fft64 (
  input  logic               clock,
  input  logic [6:0]         timing,       // {sample position, imaginary part} at data_in
  input  logic signed [17:0] data_in,
  output logic signed [17:0] data_out      // 142 cycles after data_in
);

  // Input offset of each stage: a butterfly takes 2 SPAN + 1 cycles and a
  // twiddle five.
  function automatic int stage_offset(input int index);
    case (index)
      0:       return 0;
      1:       return 65;
      2:       return 98;
      3:       return 103;
      4:       return 120;
      5:       return 129;
      6:       return 134;
      default: return 139;
    endcase
  endfunction

  logic [7:0][6:0]    stage_timing;
  logic signed [17:0] stage [8];

  // STAGE TIMING
  // The registers run one count ahead, so they match their stage input and keep
  // the subtraction off the stage paths. The input timing advances by one
  // every cycle while the unit is busy.
  always_ff @(posedge clock) begin
    for (int index = 0; index < 8; index++) begin
      stage_timing[index] <= timing + 7'(1 - stage_offset(index));
    end
  end

  // FIRST PAIR
  fft_butterfly #(
    .SPAN   (32),
    .ROTATE (1'b1)
  ) butterfly_32 (
    .clock    (clock),
    .timing   (stage_timing[0]),
    .data_in  (data_in),
    .data_out (stage[0])
  );

  fft_butterfly #(
    .SPAN   (16),
    .ROTATE (1'b0)
  ) butterfly_16 (
    .clock    (clock),
    .timing   (stage_timing[1]),
    .data_in  (stage[0]),
    .data_out (stage[1])
  );

  fft_twiddle #(
    .GROUP (64)
  ) twiddle_64 (
    .clock    (clock),
    .timing   (stage_timing[2]),
    .data_in  (stage[1]),
    .data_out (stage[2])
  );

  // SECOND PAIR
  fft_butterfly #(
    .SPAN   (8),
    .ROTATE (1'b1)
  ) butterfly_8 (
    .clock    (clock),
    .timing   (stage_timing[3]),
    .data_in  (stage[2]),
    .data_out (stage[3])
  );

  fft_butterfly #(
    .SPAN   (4),
    .ROTATE (1'b0)
  ) butterfly_4 (
    .clock    (clock),
    .timing   (stage_timing[4]),
    .data_in  (stage[3]),
    .data_out (stage[4])
  );

  fft_twiddle #(
    .GROUP (16)
  ) twiddle_16 (
    .clock    (clock),
    .timing   (stage_timing[5]),
    .data_in  (stage[4]),
    .data_out (stage[5])
  );

  // THIRD PAIR
  fft_butterfly #(
    .SPAN   (2),
    .ROTATE (1'b1)
  ) butterfly_2 (
    .clock    (clock),
    .timing   (stage_timing[6]),
    .data_in  (stage[5]),
    .data_out (stage[6])
  );

  fft_butterfly #(
    .SPAN   (1),
    .ROTATE (1'b0)
  ) butterfly_1 (
    .clock    (clock),
    .timing   (stage_timing[7]),
    .data_in  (stage[6]),
    .data_out (stage[7])
  );

  assign data_out = stage[7];

endmodule
