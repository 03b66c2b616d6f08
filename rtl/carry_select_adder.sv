// Carry-select adder with short ripple blocks, so that mapping cannot chain the carry over the full width.
module carry_select_adder #(
  parameter int WIDTH = 19,
  parameter int BLOCK = 4
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  logic [BLOCKS:0] carry;

  assign carry[0] = carry_in;

  for (genvar index = 0; index < BLOCKS; index++) begin : block
    localparam int LOW = index * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    if (index == 0) begin : first
      logic [SIZE:0] total;
      assign total = {1'b0, a[LOW+:SIZE]} + {1'b0, b[LOW+:SIZE]} + {{SIZE{1'b0}}, carry_in};
      assign sum[LOW+:SIZE] = total[SIZE-1:0];
      assign carry[index+1] = total[SIZE];
    end else begin : select
      logic [SIZE:0] without_carry;
      logic [SIZE:0] with_carry;
      assign without_carry = {1'b0, a[LOW+:SIZE]} + {1'b0, b[LOW+:SIZE]};
      assign with_carry = {1'b0, a[LOW+:SIZE]} + {1'b0, b[LOW+:SIZE]} + {{SIZE{1'b0}}, 1'b1};
      assign sum[LOW+:SIZE] = carry[index] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
      assign carry[index+1] = carry[index] ? with_carry[SIZE] : without_carry[SIZE];
    end
  end

endmodule
