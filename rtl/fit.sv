// Weighted least-squares fit of the eight tap weights from the 64 bin estimates.
module fit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         start,
  input  logic         clear_taps,

  output logic         fit_estimates_request,
  output logic [7:0]   fit_estimates_address,
  input  logic [31:0]  estimates_read_data,

  output logic         matrix_request,
  output logic [8:0]   matrix_address,
  input  logic [31:0]  matrix_read_data,

  output logic [127:0] tap_weight,
  output logic         tap_load,
  output logic         done
);

  // PIPELINE
  // Request n (tap n div 64, bin n mod 64) is issued in cycle n + 1 after start,
  // and its sum is accumulated in cycle n + 6. dw of a tap is taken one cycle
  // after its last sum, the tap accumulator is updated in the next cycle, and
  // tap_load follows the update of tap 7 by two cycles (cycle 521).
  localparam int PRODUCT_DELAY = 4;

  logic               active;
  logic [8:0]         request_count;
  logic [PRODUCT_DELAY:1] request_valid;
  logic [PRODUCT_DELAY:1] request_first;
  logic [PRODUCT_DELAY:1] request_closing;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_closing;
  logic               tap_closed;
  logic               tap_update;
  logic               load_pending;
  logic [PRODUCT_DELAY:1] request_final;
  logic               sum_final;
  logic               final_closed;
  logic               final_update;

  logic signed [31:0] product_ii;           // Mi Hi
  logic signed [31:0] product_qq;           // Mq Hq
  logic signed [31:0] product_iq;           // Mi Hq
  logic signed [31:0] product_qi;           // Mq Hi
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;
  logic signed [25:0] step_i;
  logic signed [25:0] step_q;
  logic signed [23:0] weight_i [8];         // rotates by one tap at every update
  logic signed [23:0] weight_q [8];
  logic signed [26:0] updated_i;
  logic signed [26:0] updated_q;

  function automatic logic signed [23:0] saturate24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'sh7fffff;
    end
    if (value < -27'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [7:0] tap_code(input logic signed [23:0] weight);
    logic signed [24:0] rounded;
    logic signed [17:0] scaled;
    rounded = 25'(weight) + 25'sd64;
    scaled = 18'(rounded >>> 7);
    if (scaled > 18'sd127) begin
      return 8'h7f;
    end
    if (scaled < -18'sd128) begin
      return 8'h80;
    end
    return scaled[7:0];
  endfunction

  // REQUESTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      request_count <= '0;
    end else if (start) begin
      active <= 1'b1;
      request_count <= '0;
    end else if (active) begin
      active <= request_count != 9'd511;
      request_count <= request_count + 9'd1;
    end
  end

  assign fit_estimates_request = active;
  assign fit_estimates_address = {2'b01, request_count[5:0]};
  assign matrix_request = active;
  assign matrix_address = request_count;

  // CONTROL LINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= '0;
      request_first <= '0;
      request_closing <= '0;
      request_final <= '0;
      sum_final <= 1'b0;
      final_closed <= 1'b0;
      final_update <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_closing <= 1'b0;
      tap_closed <= 1'b0;
      tap_update <= 1'b0;
      load_pending <= 1'b0;
      tap_load <= 1'b0;
      done <= 1'b0;
    end else begin
      request_valid <= {request_valid[PRODUCT_DELAY-1:1], active};
      request_first <= {request_first[PRODUCT_DELAY-1:1], active && request_count[5:0] == 6'd0};
      request_closing <= {request_closing[PRODUCT_DELAY-1:1], active && request_count[5:0] == 6'd63};
      sum_valid <= request_valid[PRODUCT_DELAY];
      sum_first <= request_first[PRODUCT_DELAY];
      request_final <= {request_final[PRODUCT_DELAY-1:1], active && request_count == 9'd511};
      sum_closing <= request_closing[PRODUCT_DELAY];
      sum_final <= request_final[PRODUCT_DELAY];
      final_closed <= sum_final;
      final_update <= final_closed;
      tap_closed <= sum_valid && sum_closing;
      tap_update <= tap_closed;
      load_pending <= final_update;
      tap_load <= load_pending;
      done <= tap_load;
    end
  end

  // COMPLEX PRODUCT
  multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiplier_ii (
    .clock   (clock),
    .a       ($signed(matrix_read_data[15:0])),
    .b       ($signed(estimates_read_data[15:0])),
    .product (product_ii)
  );

  multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiplier_qq (
    .clock   (clock),
    .a       ($signed(matrix_read_data[31:16])),
    .b       ($signed(estimates_read_data[31:16])),
    .product (product_qq)
  );

  multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiplier_iq (
    .clock   (clock),
    .a       ($signed(matrix_read_data[15:0])),
    .b       ($signed(estimates_read_data[31:16])),
    .product (product_iq)
  );

  multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiplier_qi (
    .clock   (clock),
    .a       ($signed(matrix_read_data[31:16])),
    .b       ($signed(estimates_read_data[15:0])),
    .product (product_qi)
  );

  always_ff @(posedge clock) begin
    sum_i <= 33'(product_ii) - 33'(product_qq);
    sum_q <= 33'(product_iq) + 33'(product_qi);
  end

  // ACCUMULATE
  always_ff @(posedge clock) begin
    // The first sum of a tap is selected after the adder instead of clearing the
    // addend, because sum_first has a high fanout and would start the carry chain late.
    if (sum_valid) begin
      accumulator_i <= sum_first ? 40'(sum_i) : accumulator_i + 40'(sum_i);
      accumulator_q <= sum_first ? 40'(sum_q) : accumulator_q + 40'(sum_q);
    end
    if (tap_closed) begin
      step_i <= 26'((accumulator_i + 40'sd8192) >>> 14);
      step_q <= 26'((accumulator_q + 40'sd8192) >>> 14);
    end
  end

  // TAP ACCUMULATORS
  // The tap being updated is always at index 0, and the eight updates of a fit
  // bring every tap back to its own index before the codes are taken.
  assign updated_i = 27'(weight_i[0]) + 27'(step_i);
  assign updated_q = 27'(weight_q[0]) + 27'(step_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int tap = 0; tap < 8; tap++) begin
        weight_i[tap] <= '0;
        weight_q[tap] <= '0;
      end
    end else if (clear_taps) begin
      for (int tap = 0; tap < 8; tap++) begin
        weight_i[tap] <= '0;
        weight_q[tap] <= '0;
      end
    end else if (tap_update) begin
      for (int tap = 0; tap < 7; tap++) begin
        weight_i[tap] <= weight_i[tap+1];
        weight_q[tap] <= weight_q[tap+1];
      end
      weight_i[7] <= saturate24(updated_i);
      weight_q[7] <= saturate24(updated_q);
    end
  end

  // TAP PORT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_weight <= '0;
    end else if (load_pending) begin
      for (int tap = 0; tap < 8; tap++) begin
        tap_weight[16*tap +: 16] <= {tap_code(weight_q[tap]), tap_code(weight_i[tap])};
      end
    end
  end

endmodule
