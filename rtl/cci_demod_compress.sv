// ============================================================================
// cci_demod_compress.sv : carry-save reduction of summand rows
// ============================================================================
module cci_demod_compress #(
  parameter int ROWS_IN  = 9,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH    = 26
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // Each level turns every group of three rows into a sum row and a carry
  // row, and passes the one or two rows left over unchanged.
  function automatic int count_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed(input int rows, input int target);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > target) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed(ROWS_IN, ROWS_OUT);

  logic [LEVELS:0][ROWS_IN-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = count_after(ROWS_IN, level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT   = COUNT - 3 * GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] majority;
      /* verilator lint_on UNUSEDSIGNAL */

      assign a        = stage[level][3*group];
      assign b        = stage[level][3*group+1];
      assign c        = stage[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign stage[level+1][2*group]   = a ^ b ^ c;
      assign stage[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign stage[level+1][2*GROUPS+row] = stage[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + LEFT; row < ROWS_IN; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  localparam int FINAL = count_after(ROWS_IN, LEVELS);

  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_out
    if (row < FINAL) begin : g_row
      assign rows_out[row] = stage[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
