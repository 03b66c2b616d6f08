// Sum of signed products from radix-4 Booth digits, pipelined in two register stages.
module multiply_add #(
  parameter int TERMS = 2,
  parameter int DIGITS = 8,               // Booth digits of each multiplier
  parameter int MULTIPLICAND_WIDTH = 18,
  parameter int WIDTH = 35,               // the sum is exact in this width
  parameter int SHIFT = 14,               // low bits dropped from the result
  parameter int ROUNDING = 0,             // added before the shift
  parameter int REGISTERED_ROWS = 2       // carry-save rows held between the stages
) (
  input  logic                                     clock,
  input  logic [TERMS-1:0][DIGITS-1:0][2:0]        multiplier,    // {negative, two, one}
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [WIDTH-SHIFT-1:0]                   result        // from the second registers through an adder
);

  localparam int PRODUCT_ROWS = TERMS * DIGITS;
  localparam int ROWS = PRODUCT_ROWS + TERMS + 1;

  // The sign bit of every partial product is inverted and its weight taken back
  // here, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = WIDTH'(ROUNDING);
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (WIDTH'(1) << (2 * digit + MULTIPLICAND_WIDTH));
      end
    end
    return value;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0]            rows;
  logic [REGISTERED_ROWS-1:0][WIDTH-1:0] stage_rows;
  logic [REGISTERED_ROWS-1:0][WIDTH-1:0] partial_rows;
  logic [1:0][WIDTH-1:0]                 final_rows;
  logic [SHIFT:0]                        low_sum;
  logic                                  low_carry;
  logic [1:0][WIDTH-SHIFT-1:0]           high_rows;

  // PARTIAL PRODUCTS
  always_comb begin
    logic                          one;
    logic                          two;
    logic                          negative;
    logic [MULTIPLICAND_WIDTH:0]   partial;

    rows = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        {negative, two, one} = multiplier[term][digit];

        if (one) begin
          partial = {multiplicand[term][MULTIPLICAND_WIDTH-1], multiplicand[term]};
        end else if (two) begin
          partial = {multiplicand[term], 1'b0};
        end else begin
          partial = '0;
        end
        partial = partial ^ {(MULTIPLICAND_WIDTH + 1){negative}};

        rows[term*DIGITS+digit] = rows[term*DIGITS+digit] | (WIDTH'({~partial[MULTIPLICAND_WIDTH], partial[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit));

        // The +1 of a negated digit goes into the free low bits of the next row.
        if (digit < DIGITS - 1) begin
          rows[term*DIGITS+digit+1][2*digit] = negative;
        end else begin
          rows[PRODUCT_ROWS+term][2*digit] = negative;
        end
      end
    end
    rows[ROWS-1] = correction();
  end

  // STAGE ONE
  carry_save_tree #(
    .INPUTS  (ROWS),
    .OUTPUTS (REGISTERED_ROWS),
    .WIDTH   (WIDTH)
  ) first_tree (
    .rows_in  (rows),
    .rows_out (stage_rows)
  );

  always_ff @(posedge clock) begin
    partial_rows <= stage_rows;
  end

  // STAGE TWO
  carry_save_tree #(
    .INPUTS  (REGISTERED_ROWS),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) second_tree (
    .rows_in  (partial_rows),
    .rows_out (final_rows)
  );

  // Only the carry of the dropped low bits is kept, and the high bits are added
  // after the register, so the caller can saturate in the same cycle.
  carry_select_adder #(
    .WIDTH (SHIFT + 1)
  ) low_adder (
    .a        ({1'b0, final_rows[0][SHIFT-1:0]}),
    .b        ({1'b0, final_rows[1][SHIFT-1:0]}),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  always_ff @(posedge clock) begin
    low_carry <= low_sum[SHIFT];
    high_rows[0] <= final_rows[0][WIDTH-1:SHIFT];
    high_rows[1] <= final_rows[1][WIDTH-1:SHIFT];
  end

  // FINAL ADDER
  carry_select_adder #(
    .WIDTH (WIDTH - SHIFT)
  ) high_adder (
    .a        (high_rows[0]),
    .b        (high_rows[1]),
    .carry_in (low_carry),
    .sum      (result)
  );

endmodule
