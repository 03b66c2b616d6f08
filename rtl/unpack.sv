// Unpacking of lockstep lane words into paired reference and residual samples.
module unpack (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  word_valid,
  input  logic                  word_marker,
  input  logic [3:0][15:0]      word_data,
  output logic                  marker,
  output logic [1:0]            sample_count,   // valid slots, 0 to 2
  output logic [1:0][1:0][11:0] reference_sample,   // [slot][1 Q, 0 I]
  output logic [1:0][1:0][11:0] residual_sample
);

  logic [1:0]      phase;                       // word within its group of three
  logic [3:0][7:0] carry;                       // bits left over from the previous word
  logic [1:0][3:0][11:0] sample;                // [slot][lane]

  // SAMPLE EXTRACTION
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign sample[0][k] = (phase == 2'd0) ? word_data[k][11:0]
                        : (phase == 2'd1) ? {word_data[k][7:0], carry[k][7:4]}
                        : {word_data[k][3:0], carry[k]};
    assign sample[1][k] = word_data[k][15:4];
  end

  // GROUP PHASE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
      marker <= 1'b0;
      sample_count <= '0;
    end else begin
      marker <= word_valid && word_marker;
      sample_count <= '0;
      if (word_valid) begin
        if (word_marker) begin
          phase <= '0;
        end else begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
          sample_count <= (phase == 2'd2) ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // SAMPLE REGISTERS
  always_ff @(posedge clock) begin
    if (word_valid && !word_marker) begin
      carry <= {word_data[3][15:8], word_data[2][15:8], word_data[1][15:8], word_data[0][15:8]};
      reference_sample <= {sample[1][1], sample[1][0], sample[0][1], sample[0][0]};
      residual_sample <= {sample[1][3], sample[1][2], sample[0][3], sample[0][2]};
    end
  end

endmodule
