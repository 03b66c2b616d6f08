// Radix-2 single-path delay feedback butterfly on a stream of alternating real and imaginary parts.
module fft_butterfly #(
  parameter int SPAN = 32,          // butterfly distance in complex samples
  parameter bit ROTATE = 1'b0       // multiply the last quarter of each output group by -j
) (
  input  logic               clock,
  input  logic [6:0]         timing,       // {sample position, imaginary part} at data_in
  input  logic signed [17:0] data_in,
  output logic signed [17:0] data_out     // 2 SPAN + 1 cycles after data_in
);

  localparam int LENGTH = 2 * SPAN;
  localparam int HALF = $clog2(SPAN) + 1;   // timing bit that marks the second half

  logic signed [17:0] delay [LENGTH];
  logic signed [17:0] negated;        // head of the previous cycle, negated
  logic [18:0]        head;
  logic [18:0]        input_extended;
  logic signed [18:0] sum;
  logic signed [18:0] difference;
  logic signed [17:0] feedback;
  logic signed [17:0] result;
  logic               second_half;
  logic               rotated;

  assign second_half = timing[HALF];

  // Samples leaving the line in the second quarter of the input group are the
  // last quarter of the output group. Rotation swaps their parts, so the
  // imaginary part is taken one entry early and the real part one entry late.
  // The late entry only ever feeds the rotation, so it holds the negated value.
  if (ROTATE) begin : quarter
    assign rotated = !timing[HALF] && timing[HALF-1];

    always_ff @(posedge clock) begin
      negated <= -delay[LENGTH-1];
    end
  end else begin : no_quarter
    assign rotated = 1'b0;
    assign negated = '0;
  end

  // BUTTERFLY
  assign head = {delay[LENGTH-1][17], delay[LENGTH-1]};
  assign input_extended = {data_in[17], data_in};

  carry_select_adder #(
    .WIDTH (19)
  ) adder (
    .a        (head),
    .b        (input_extended),
    .carry_in (1'b0),
    .sum      (sum)
  );

  carry_select_adder #(
    .WIDTH (19)
  ) subtractor (
    .a        (head),
    .b        (~input_extended),
    .carry_in (1'b1),
    .sum      (difference)
  );

  always_comb begin
    if (second_half) begin
      result = sum[18:1];
      feedback = difference[18:1];
    end else if (rotated && !timing[0]) begin
      result = delay[LENGTH-2];
      feedback = data_in;
    end else if (rotated) begin
      result = negated;
      feedback = data_in;
    end else begin
      result = delay[LENGTH-1];
      feedback = data_in;
    end
  end

  // DELAY LINE
  always_ff @(posedge clock) begin
    delay[0] <= feedback;
    for (int entry = 1; entry < LENGTH; entry++) begin
      delay[entry] <= delay[entry-1];
    end
    data_out <= result;
  end

endmodule
