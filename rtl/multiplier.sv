// Two-stage signed multiplier that splits the second operand into halves.
module multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clock,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product     // two cycles after a and b
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]         low_product;
  logic signed [PRODUCT_WIDTH-LOW_WIDTH-1:0] high_product;

  // PARTIAL PRODUCTS
  always_ff @(posedge clock) begin
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // SUM
  always_ff @(posedge clock) begin
    product <= $signed({high_product, LOW_WIDTH'(0)}) + PRODUCT_WIDTH'(low_product);
  end

endmodule
