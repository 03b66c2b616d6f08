// Normalized reciprocal of the bin power, giving the update gain as a shift and a mantissa.
module reciprocal (
  input  logic        clock,
  input  logic [31:0] value,          // D, never 0
  input  logic [5:0]  shift_offset,   // max(MU_SHIFT, 5) + 26
  output logic [5:0]  shift,          // s, two cycles after value
  output logic [9:0]  mantissa        // r, 256 to 512
);

  // MANTISSA TABLE
  // Entry i holds (2^17 + (m9 >> 1)) div m9 for m9 = 256 + i.
  function automatic logic [255:0][9:0] build_table();
    logic [255:0][9:0] entries;
    for (int index = 0; index < 256; index++) begin
      entries[index] = 10'((131072 + ((256 + index) >> 1)) / (256 + index));
    end
    return entries;
  endfunction

  localparam logic [255:0][9:0] MANTISSA_TABLE = build_table();

  logic [4:0] leading_zeros;
  logic [31:0] normalized;
  logic [7:0] fraction;
  logic [5:0] stage_shift;

  // NORMALIZE
  always_comb begin
    leading_zeros = 5'd31;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(31 - bit_index);
      end
    end
    normalized = value << leading_zeros;
  end

  // s is e + max(MU_SHIFT, 5) - 5 with e = 31 - leading_zeros. It never exceeds
  // 57, so the limit of 63 needs no logic.
  always_ff @(posedge clock) begin
    fraction <= normalized[30:23];
    stage_shift <= shift_offset - 6'(leading_zeros);
  end

  // LOOK UP
  always_ff @(posedge clock) begin
    mantissa <= MANTISSA_TABLE[fraction];
    shift <= stage_shift;
  end

endmodule
