// Twiddle factor exp(-j 2 pi e / 64) as 16384 cos and 16384 sin, rounded.
module twiddle_rom (
  input  logic [5:0]         exponent,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [3:0]         offset;
  logic signed [15:0] rising;     // 16384 sin of the offset
  logic signed [15:0] falling;    // 16384 cos of the offset

  // QUARTER-WAVE TABLE
  function automatic logic signed [15:0] quarter_sine(input logic [4:0] step);
    case (step)
      5'd0:    return 16'sd0;
      5'd1:    return 16'sd1606;
      5'd2:    return 16'sd3196;
      5'd3:    return 16'sd4756;
      5'd4:    return 16'sd6270;
      5'd5:    return 16'sd7723;
      5'd6:    return 16'sd9102;
      5'd7:    return 16'sd10394;
      5'd8:    return 16'sd11585;
      5'd9:    return 16'sd12665;
      5'd10:   return 16'sd13623;
      5'd11:   return 16'sd14449;
      5'd12:   return 16'sd15137;
      5'd13:   return 16'sd15679;
      5'd14:   return 16'sd16069;
      5'd15:   return 16'sd16305;
      default: return 16'sd16384;
    endcase
  endfunction

  assign offset = exponent[3:0];
  assign rising = quarter_sine({1'b0, offset});
  assign falling = quarter_sine(5'd16 - {1'b0, offset});

  // QUADRANT
  always_comb begin
    case (exponent[5:4])
      2'd0: begin
        cosine = falling;
        sine = rising;
      end
      2'd1: begin
        cosine = -rising;
        sine = falling;
      end
      2'd2: begin
        cosine = -falling;
        sine = -rising;
      end
      default: begin
        cosine = rising;
        sine = -falling;
      end
    endcase
  end

endmodule
