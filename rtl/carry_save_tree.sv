// Row-wise carry-save reduction of a stack of addends to a smaller stack.
module carry_save_tree #(
  parameter int INPUTS = 9,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 32
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_at(input int level);
    int rows;
    rows = INPUTS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // FULL-ADDER LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    logic [INPUTS-1:0][WIDTH-1:0] stack;

    if (level == 0) begin : load
      assign stack = rows_in;
    end else begin : compress
      logic [INPUTS-1:0][WIDTH-1:0] below;
      localparam int BELOW = rows_at(level - 1);
      localparam int ADDERS = BELOW / 3;

      assign below = reduce[level-1].stack;

      for (genvar group = 0; group < ADDERS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = below[3*group];
        assign b = below[3*group+1];
        assign c = below[3*group+2];
        assign stack[2*group] = a ^ b ^ c;
        assign stack[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 3 * ADDERS; row < BELOW; row++) begin : pass
        assign stack[row-ADDERS] = below[row];
      end

      for (genvar row = BELOW - ADDERS; row < INPUTS; row++) begin : unused
        assign stack[row] = '0;
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : result
    if (row < INPUTS) begin : used
      assign rows_out[row] = reduce[LEVELS].stack[row];
    end else begin : empty
      assign rows_out[row] = '0;
    end
  end

endmodule
