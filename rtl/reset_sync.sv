// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  // The flow keeps every register named synchronizer_* off the scan chains.
  logic synchronizer_first;
  logic synchronizer_second;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      synchronizer_first <= 1'b0;
      synchronizer_second <= 1'b0;
    end else begin
      synchronizer_first <= 1'b1;
      synchronizer_second <= synchronizer_first;
    end
  end

  // The reset port drives the domain directly in test mode, so scan shift
  // and capture never depend on the synchronizer flops.
  assign synced_reset_n = test_mode ? reset_n : synchronizer_second;

endmodule
