// Two-flop synchronizer for level signals entering a clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out,
  output logic [WIDTH-1:0] data_first     // the first stage, for a reset that must be seen a cycle early
);

  // The flow keeps every register named synchronizer_* off the scan chains.
  logic [WIDTH-1:0] synchronizer_first;
  logic [WIDTH-1:0] synchronizer_second;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      synchronizer_first <= '0;
      synchronizer_second <= '0;
    end else begin
      synchronizer_first <= data_in;
      synchronizer_second <= synchronizer_first;
    end
  end

  assign data_out = synchronizer_second;
  assign data_first = synchronizer_first;

endmodule
