// Radix-4 Booth recoding of a signed operand into {negative, two, one} digits.
module booth_encoder #(
  parameter int WIDTH = 16        // even
) (
  input  logic [WIDTH-1:0]          value,
  output logic [WIDTH/2-1:0][2:0]   digits
);

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : recode
    logic [2:0] window;
    assign window = extended[2*digit+:3];
    assign digits[digit][2] = window[2];
    assign digits[digit][1] = (window == 3'b100) || (window == 3'b011);
    assign digits[digit][0] = window[1] ^ window[0];
  end

endmodule
