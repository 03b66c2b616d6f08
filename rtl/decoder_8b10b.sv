// 8b/10b symbol decoder that accepts both disparity columns.
module decoder_8b10b (
  input  logic [9:0] symbol,      // a in bit 0, j in bit 9
  output logic [7:0] octet,
  output logic       comma,       // K28.5
  output logic       code_error
);

  logic [5:0] six;                // abcdei, a in bit 5
  logic [3:0] four;               // fghj, f in bit 3
  logic [2:0] ones;
  logic       six_valid;
  logic [4:0] low;
  logic       k28;

  assign six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  always_comb begin
    ones = '0;
    for (int i = 0; i < 6; i++) begin
      ones = ones + 3'(six[i]);
    end
  end

  // 5B/6B
  always_comb begin
    six_valid = 1'b1;
    k28 = 1'b0;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: begin
        low = 5'd28;
        k28 = 1'b1;
      end
      default: begin
        low = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // 3B/4B
  // The 4B column follows the running disparity after the 6B part. Neutral
  // 6B codes other than D.7 can be followed by either column.
  logic       after_positive;
  logic       after_negative;
  logic       alternate_seven;    // K28, K23/27/29/30 and D.x.A7 use 1000 / 0111
  logic       plain_seven;        // D.x.P7 uses 0001 / 1110
  logic [3:0] four_value;
  logic [2:0] high;
  logic       positive_column;
  logic       negative_column;

  assign after_positive = (ones == 3'd4) || (six == 6'b000111) || (ones == 3'd3 && six != 6'b111000);
  assign after_negative = (ones == 3'd2) || (six == 6'b111000) || (ones == 3'd3 && six != 6'b000111);

  always_comb begin
    alternate_seven = k28 || low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30;
    plain_seven = !k28;
    if (ones == 3'd3) begin
      if (low == 5'd11 || low == 5'd13 || low == 5'd14) begin
        alternate_seven = after_positive && four == 4'b1000;
        plain_seven = four == 4'b1110;
      end else if (low == 5'd17 || low == 5'd18 || low == 5'd20) begin
        alternate_seven = four == 4'b0111;
        plain_seven = four == 4'b0001;
      end else begin
        alternate_seven = 1'b0;
      end
    end
  end

  // K28 with positive disparity uses the complement of the data 4B codes.
  assign four_value = (six == 6'b110000) ? ~four : four;

  always_comb begin
    positive_column = 1'b0;
    negative_column = 1'b0;
    high = 3'd0;
    case (four_value)
      4'b0100: begin high = 3'd0; positive_column = 1'b1; end
      4'b1011: begin high = 3'd0; negative_column = 1'b1; end
      4'b1001: begin high = 3'd1; positive_column = 1'b1; negative_column = 1'b1; end
      4'b0101: begin high = 3'd2; positive_column = 1'b1; negative_column = 1'b1; end
      4'b0011: begin high = 3'd3; positive_column = 1'b1; end
      4'b1100: begin high = 3'd3; negative_column = 1'b1; end
      4'b0010: begin high = 3'd4; positive_column = 1'b1; end
      4'b1101: begin high = 3'd4; negative_column = 1'b1; end
      4'b1010: begin high = 3'd5; positive_column = 1'b1; negative_column = 1'b1; end
      4'b0110: begin high = 3'd6; positive_column = 1'b1; negative_column = 1'b1; end
      4'b0001: begin high = 3'd7; positive_column = plain_seven; end
      4'b1110: begin high = 3'd7; negative_column = plain_seven; end
      4'b1000: begin high = 3'd7; positive_column = alternate_seven; end
      4'b0111: begin high = 3'd7; negative_column = alternate_seven; end
      default: ;
    endcase
  end

  // After the complement, both K28 columns land in the positive data column.
  logic four_valid;

  assign four_valid = (six == 6'b110000) ? positive_column : (after_positive && positive_column) || (after_negative && negative_column);

  assign octet = {high, low};
  assign code_error = !(six_valid && four_valid);
  assign comma = k28 && high == 3'd5 && !code_error;

endmodule
