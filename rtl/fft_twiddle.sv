// Twiddle multiplication between radix-2^2 stage pairs on a stream of alternating real and imaginary parts.
module fft_twiddle #(
  parameter int GROUP = 64          // points of the stage pair in front
) (
  input  logic               clock,
  input  logic [6:0]         timing,       // {sample position, imaginary part} at data_in
  input  logic signed [17:0] data_in,
  output logic signed [17:0] data_out     // five cycles after data_in
);

  localparam int QUARTER_BITS = $clog2(GROUP) - 2;

  logic [5:0]                 position;
  logic [1:0]                 quarter;
  logic [QUARTER_BITS-1:0]    index;
  logic [5:0]                 exponent;
  logic [5:0]                 element_exponent;   // from the real part, used with the imaginary part
  logic signed [15:0]         cosine;
  logic signed [15:0]         sine;
  logic signed [17:0]         previous;
  logic signed [17:0]         first;
  logic signed [17:0]         second;
  logic [7:0][2:0]            cosine_digits;
  logic [7:0][2:0]            sine_digits;
  logic [7:0][2:0]            first_factor;
  logic [7:0][2:0]            second_factor;
  logic signed [20:0]         product;

  // EXPONENT
  // Element (GROUP/2) k1 + (GROUP/4) k2 + n3 takes W_GROUP^(n3 (k1 + 2 k2)),
  // which is W_64^(n3 (k1 + 2 k2) 64 / GROUP).
  assign position = timing[6:1];
  assign quarter = position[QUARTER_BITS+:2];
  assign index = position[QUARTER_BITS-1:0];
  assign exponent = 6'(index * {quarter[0], quarter[1]} * (64 / GROUP));

  always_ff @(posedge clock) begin
    element_exponent <= exponent;
  end

  // FACTORS
  twiddle_rom rom (
    .exponent (element_exponent),
    .cosine   (cosine),
    .sine     (sine)
  );

  booth_encoder #(
    .WIDTH (16)
  ) cosine_encoder (
    .value  (cosine),
    .digits (cosine_digits)
  );

  booth_encoder #(
    .WIDTH (16)
  ) sine_encoder (
    .value  (sine),
    .digits (sine_digits)
  );

  // OPERANDS
  // With the imaginary part at the input the real part is one cycle old, and
  // the real result a c + b s is set up. One cycle later the same parts give
  // the imaginary result b c - a s, where the sine is negated by flipping the
  // sign of each of its Booth digits.
  always_ff @(posedge clock) begin
    previous <= data_in;
    first <= previous;
    if (timing[0]) begin
      second <= data_in;
      first_factor <= cosine_digits;
      second_factor <= sine_digits;
    end else begin
      second <= first;
      for (int digit = 0; digit < 8; digit++) begin
        second_factor[digit][2] <= !second_factor[digit][2];
      end
    end
  end

  // PRODUCTS
  multiply_add #(
    .TERMS              (2),
    .DIGITS             (8),
    .MULTIPLICAND_WIDTH (18),
    .WIDTH              (35),
    .SHIFT              (14),
    .ROUNDING           (8192),
    .REGISTERED_ROWS    (3)
  ) products (
    .clock        (clock),
    .multiplier   ({second_factor, first_factor}),
    .multiplicand ({second, first}),
    .result       (product)
  );

  // SATURATION
  always_ff @(posedge clock) begin
    if (product > 21'sd131071) begin
      data_out <= 18'sd131071;
    end else if (product < -21'sd131072) begin
      data_out <= -18'sd131072;
    end else begin
      data_out <= product[17:0];
    end
  end

endmodule
