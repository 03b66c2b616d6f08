// Two-stage signed radix-4 Booth multiplier with a carry-save tree in the first stage.
module multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clock,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product     // two cycles after a and b
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  // The sign bit of every partial product is inverted and its weight taken back
  // here, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (2 * digit + A_WIDTH));
    end
    return value;
  endfunction

  logic [2*DIGITS-1:0]                   b_extended;
  logic [DIGITS-1:0][2:0]                digits;
  logic [ROWS-1:0][WIDTH-1:0]            rows;
  logic [1:0][WIDTH-1:0]                 stage_rows;
  logic [1:0][WIDTH-1:0]                 partial_rows;

  // BOOTH DIGITS
  assign b_extended = (2 * DIGITS)'(b);

  booth_encoder #(
    .WIDTH (2 * DIGITS)
  ) encoder (
    .value  (b_extended),
    .digits (digits)
  );

  // PARTIAL PRODUCTS
  always_comb begin
    logic             one;
    logic             two;
    logic             negative;
    logic [A_WIDTH:0] partial;

    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      {negative, two, one} = digits[digit];

      if (one) begin
        partial = {a[A_WIDTH-1], a};
      end else if (two) begin
        partial = {a, 1'b0};
      end else begin
        partial = '0;
      end
      partial = partial ^ {(A_WIDTH + 1){negative}};

      rows[digit] = rows[digit] | (WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * digit));

      // The +1 of a negated digit goes into the free low bits of the next row.
      if (digit < DIGITS - 1) begin
        rows[digit+1][2*digit] = negative;
      end else begin
        rows[DIGITS][2*digit] = negative;
      end
    end
    rows[ROWS-1] = correction();
  end

  // STAGE ONE
  carry_save_tree #(
    .INPUTS  (ROWS),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) tree (
    .rows_in  (rows),
    .rows_out (stage_rows)
  );

  always_ff @(posedge clock) begin
    partial_rows <= stage_rows;
  end

  // STAGE TWO
  always_ff @(posedge clock) begin
    product <= partial_rows[0] + partial_rows[1];
  end

endmodule
