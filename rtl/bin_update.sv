// Normalized LMS update of the per-bin power, gain and leakage estimate.
module bin_update (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic [4:0]         mu_shift,
  input  logic [2:0]         p_shift,
  input  logic [31:0]        eps,

  input  logic               bin_valid,
  input  logic               bin_stream,
  input  logic [3:0]         bin_frame,
  input  logic [5:0]         bin_index,
  input  logic               bin_last,
  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,

  output logic               refbins_request,
  output logic               refbins_write,
  output logic [7:0]         refbins_address,
  output logic [31:0]        refbins_write_data,
  input  logic [31:0]        refbins_read_data,

  output logic               estimates_request,
  output logic               estimates_write,
  output logic [7:0]         estimates_address,
  output logic [31:0]        estimates_write_data,
  input  logic [31:0]        estimates_read_data,

  output logic               done
);

  // MEMORY SCHEDULE
  // Every access sits at a fixed cycle after its bin arrives (cycle 0), in both
  // streams, so the pattern repeats every two-cycle slot across frame boundaries.
  //
  //   cycle  refbins port 0       estimates port 0      datapath
  //     1                                               square i
  //     2                         read P_b or H_b       square q
  //     4                                               pow
  //     5                                               pow - P_old, shift
  //     6                                               P_b
  //     7    X_b write or read                          P_b + EPS
  //     8                                               normalize
  //     9                                               mantissa table
  //    10    g_b write or read                          E.i X.i, E.q X.q
  //    11                                               E.q X.i, E.i X.q
  //    12                                               C.i
  //    13                                               C.q, C.i r
  //    14                                               C.q r
  //    15                                               dH.i
  //    16                                               dH.q, H.i
  //    17                                               H.q
  //    19                         write P_b or H_b
  //
  // In the steady state the estimates port reads on even cycles and writes on
  // odd ones, and refbins carries X on odd cycles and g on even ones.
  localparam int ESTIMATE_READ = 2;
  localparam int REFERENCE_ACCESS = 7;
  localparam int GAIN_ACCESS = 10;
  localparam int ESTIMATE_WRITE = 19;

  typedef struct packed {
    logic       residual;
    logic       first;
    logic       last;
    logic [5:0] index;
  } bin_tag_t;

  function automatic logic signed [15:0] saturate16(input logic signed [43:0] value);
    if (value > 44'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -44'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic [ESTIMATE_WRITE:1] tick;

  logic [2:0]  p_shift_held;
  logic [31:0] eps_held;
  logic [5:0]  shift_offset;

  bin_tag_t    input_tag;
  logic [31:0] input_bin;
  bin_tag_t    line_tag [3];
  logic [31:0] line_bin [3];
  bin_tag_t    operand_tag;
  logic [31:0] operand_bin;                 // E in a residual frame
  logic [31:0] operand_reference;           // X read back from refbins

  logic signed [15:0] square_operand;
  logic signed [31:0] square_product;
  logic [31:0]        square_i;
  logic [31:0]        power;
  logic [31:0]        estimate_hold;        // P_old or H_old, 0 in the first frame
  logic signed [32:0] difference;
  logic signed [32:0] delta;

  bin_tag_t    estimate_tag [5];
  logic [31:0] estimate_line [5];
  logic [32:0] denominator_sum;
  logic        denominator_zero;
  logic [31:0] denominator;
  logic [5:0]  gain_shift;
  logic [9:0]  gain_mantissa;

  logic signed [16:0] product_a_left;       // E.i, then E.q
  logic signed [16:0] product_b_left;       // E.q, then -E.i, which needs 17 bits for -32768
  logic signed [32:0] product_a;
  logic signed [32:0] product_b;
  logic signed [32:0] correlation;          // C.i, then C.q one cycle later
  logic [15:0]        gain;
  logic [5:0]         step_shift;
  logic signed [43:0] scaled;
  logic signed [15:0] step;                 // dH.i, then dH.q
  logic signed [15:0] estimate_i;
  logic signed [15:0] previous_q;
  bin_tag_t           estimate_tag_last;
  bin_tag_t           write_tag;
  logic [31:0]        write_word;

  // SETTINGS
  always_ff @(posedge clock) begin
    if (start) begin
      p_shift_held <= p_shift;
      eps_held <= eps;
      shift_offset <= (mu_shift < 5'd5 ? 6'd5 : 6'(mu_shift)) + 6'd26;
    end
  end

  // SLOT TIMING
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tick <= '0;
      done <= 1'b0;
    end else begin
      tick <= {tick[ESTIMATE_WRITE-1:1], bin_valid};
      done <= tick[ESTIMATE_WRITE] & write_tag.last;
    end
  end

  // INPUT AND BIN LINE
  always_ff @(posedge clock) begin
    if (bin_valid) begin
      input_tag <= '{residual: bin_stream, first: (bin_frame == 4'd0), last: bin_last, index: bin_index};
      input_bin <= {bin_q, bin_i};
    end
    if (tick[2]) begin
      line_tag[0] <= input_tag;
      line_bin[0] <= input_bin;
    end
    if (tick[4]) begin
      line_tag[1] <= line_tag[0];
      line_bin[1] <= line_bin[0];
    end
    if (tick[6]) begin
      line_tag[2] <= line_tag[1];
      line_bin[2] <= line_bin[1];
    end
    if (tick[8]) begin
      operand_tag <= line_tag[2];
      operand_bin <= line_bin[2];
    end
    if (tick[9]) begin
      operand_reference <= refbins_read_data;
    end
  end

  // BIN POWER
  always_ff @(posedge clock) begin
    if (bin_valid) begin
      square_operand <= bin_i;
    end else if (tick[1]) begin
      square_operand <= $signed(input_bin[31:16]);
    end
  end

  multiplier #(.A_WIDTH(16), .B_WIDTH(16)) squarer (
    .clock   (clock),
    .a       (square_operand),
    .b       (square_operand),
    .product (square_product)
  );

  always_ff @(posedge clock) begin
    if (tick[3]) begin
      square_i <= square_product;
    end
    if (tick[4]) begin
      power <= square_i + square_product;
      estimate_hold <= line_tag[0].first ? 32'd0 : estimates_read_data;
    end
  end

  // SMOOTHED POWER
  // A residual bin gets a zero step here, so the line below carries its H_old.
  assign difference = $signed({1'b0, power} - {1'b0, estimate_hold});

  always_ff @(posedge clock) begin
    if (tick[5]) begin
      if (line_tag[1].residual) begin
        delta <= '0;
      end else begin
        delta <= difference >>> (line_tag[1].first ? 3'd0 : p_shift_held);
      end
    end
  end

  // ESTIMATE LINE
  always_ff @(posedge clock) begin
    if (tick[6]) begin
      estimate_tag[0] <= line_tag[1];
      estimate_line[0] <= estimate_hold + delta[31:0];
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (tick[6 + 2 * stage]) begin
        estimate_tag[stage] <= estimate_tag[stage-1];
        estimate_line[stage] <= estimate_line[stage-1];
      end
    end
  end

  // GAIN
  always_ff @(posedge clock) begin
    if (tick[7]) begin
      denominator <= denominator_sum[32] ? 32'hffff_ffff : denominator_sum[31:0] | 32'(denominator_zero);
    end
  end

  // The zero test looks at the addends so that it runs beside the adder.
  assign denominator_sum = {1'b0, estimate_line[0]} + {1'b0, eps_held};
  assign denominator_zero = estimate_line[0] == 32'd0 && eps_held == 32'd0;

  reciprocal gain_reciprocal (
    .clock        (clock),
    .value        (denominator),
    .shift_offset (shift_offset),
    .shift        (gain_shift),
    .mantissa     (gain_mantissa)
  );

  // CORRELATION E X*
  always_ff @(posedge clock) begin
    if (tick[9]) begin
      product_a_left <= 17'($signed(operand_bin[15:0]));
      product_b_left <= 17'($signed(operand_bin[31:16]));
    end else if (tick[10]) begin
      product_a_left <= product_b_left;
      product_b_left <= -product_a_left;
    end
  end

  multiplier #(.A_WIDTH(17), .B_WIDTH(16)) correlation_a (
    .clock   (clock),
    .a       (product_a_left),
    .b       ($signed(operand_reference[15:0])),
    .product (product_a)
  );

  multiplier #(.A_WIDTH(17), .B_WIDTH(16)) correlation_b (
    .clock   (clock),
    .a       (product_b_left),
    .b       ($signed(operand_reference[31:16])),
    .product (product_b)
  );

  always_ff @(posedge clock) begin
    correlation <= product_a + product_b;
  end

  // SCALED STEP
  always_ff @(posedge clock) begin
    if (tick[12]) begin
      gain <= refbins_read_data[15:0];
    end
    if (tick[14]) begin
      step_shift <= gain[15:10];
    end
  end

  multiplier #(.A_WIDTH(11), .B_WIDTH(33)) step_multiplier (
    .clock   (clock),
    .a       ($signed({1'b0, gain[9:0]})),
    .b       (correlation),
    .product (scaled)
  );

  always_ff @(posedge clock) begin
    step <= saturate16(scaled >>> step_shift);
  end

  // NEW ESTIMATE
  // A reference bin passes its P_b through the same registers unchanged.
  always_ff @(posedge clock) begin
    if (tick[16]) begin
      estimate_tag_last <= estimate_tag[4];
      estimate_i <= estimate_tag[4].residual ? saturate16(44'($signed(estimate_line[4][15:0])) + 44'(step)) : $signed(estimate_line[4][15:0]);
      previous_q <= $signed(estimate_line[4][31:16]);
    end
    if (tick[17]) begin
      write_word[15:0] <= estimate_i;
      write_word[31:16] <= estimate_tag_last.residual ? saturate16(44'(previous_q) + 44'(step)) : previous_q;
    end
    if (tick[18]) begin
      write_tag <= estimate_tag_last;
    end
  end

  // REFBINS PORT
  always_comb begin
    refbins_request = tick[REFERENCE_ACCESS] | tick[GAIN_ACCESS];
    if (tick[REFERENCE_ACCESS]) begin
      refbins_write = !line_tag[2].residual;
      refbins_address = {2'b00, line_tag[2].index};
      refbins_write_data = line_bin[2];
    end else begin
      refbins_write = !operand_tag.residual;
      refbins_address = {2'b01, operand_tag.index};
      refbins_write_data = {16'd0, gain_shift, gain_mantissa};
    end
  end

  // ESTIMATES PORT
  always_comb begin
    estimates_request = tick[ESTIMATE_READ] | tick[ESTIMATE_WRITE];
    estimates_write = tick[ESTIMATE_WRITE];
    if (tick[ESTIMATE_WRITE]) begin
      estimates_address = {1'b0, write_tag.residual, write_tag.index};
    end else begin
      estimates_address = {1'b0, input_tag.residual, input_tag.index};
    end
    estimates_write_data = write_word;
  end

  // SCHEDULE CHECKS
  // Bins closer than two cycles apart would put two accesses on one port
  // cycle, which the single request per port would otherwise hide.
  always_ff @(posedge clock) begin
    assert (!(bin_valid && tick[1]));
    assert (!(tick[ESTIMATE_READ] && tick[ESTIMATE_WRITE]));
    assert (!(tick[REFERENCE_ACCESS] && tick[GAIN_ACCESS]));
  end

endmodule
