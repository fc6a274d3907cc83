// ============================================================================
// cci_demod_ffe.sv : eight-tap complex FFE over two stages
// ============================================================================
module cci_demod_ffe #(
  parameter int STAGE_ROWS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [7:0][15:0]  tap_i,
  input  logic signed [7:0][15:0]  tap_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [7:0][9:0]   sample_i,
  input  logic signed [7:0][9:0]   sample_q,
  output logic signed [11:0]       y_i,
  output logic signed [11:0]       y_q
);

  // Each product is the top 12 bits of a tap times a 10-bit sample, built as
  // five radix-4 Booth rows. The sum of all 16 products of one output is
  // reduced in carry-save form across F1 and F2, and only F2 propagates carries.
  localparam int WIDTH    = 26;
  localparam int PRODUCTS = 16;
  localparam int DIGITS   = 5;
  localparam int ROWS     = PRODUCTS * DIGITS + PRODUCTS / 2 + 1;

  // Every row enters with its sign bit inverted, which adds 2^12 at its
  // offset. The constant row takes all of these back.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - WIDTH'(PRODUCTS) * (WIDTH'(1) << (12 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  // ---- Booth rows of one product ---------------------------------------------
  // Row r holds digit r times the tap at offset 2r. The +1 of a negated row r
  // sits in the empty bit 2r of row r+1. The last row's +1 is returned apart.
  function automatic logic [DIGITS:0][WIDTH-1:0] booth_rows(input logic signed [11:0] tap,
                                                            input logic signed [9:0]  sample,
                                                            input logic               negate);
    logic [DIGITS:0][WIDTH-1:0] rows;
    logic [10:0]                bits;
    logic                       high;
    logic                       middle;
    logic                       low;
    logic                       one;
    logic                       two;
    logic                       negative;
    logic [12:0]                magnitude;
    logic [12:0]                field;
    logic                       carry_in;
    bits     = {sample, 1'b0};
    carry_in = 1'b0;
    rows     = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      high      = bits[2*digit+2];
      middle    = bits[2*digit+1];
      low       = bits[2*digit];
      one       = middle ^ low;
      two       = (high & ~middle & ~low) | (~high & middle & low);
      negative  = high ^ negate;
      magnitude = one ? 13'(tap) : (two ? {tap, 1'b0} : 13'd0);
      field     = negative ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~field[12], field[11:0]}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = carry_in;
      end
      carry_in = negative;
    end
    rows[DIGITS] = WIDTH'(carry_in) << (2 * DIGITS - 2);
    return rows;
  endfunction

  // ---- F1: rows and first levels -----------------------------------------------
  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;

  always_comb begin
    logic [DIGITS:0][WIDTH-1:0] product_a;
    logic [DIGITS:0][WIDTH-1:0] product_b;
    rows_i = '0;
    rows_q = '0;
    for (int k = 0; k < 8; k++) begin
      // real part: tap_i z_i - tap_q z_q
      product_a = booth_rows(tap_i[k][15:4], sample_i[k], 1'b0);
      product_b = booth_rows(tap_q[k][15:4], sample_q[k], 1'b1);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[10*k+digit]        = product_a[digit];
        rows_i[10*k+DIGITS+digit] = product_b[digit];
      end
      rows_i[10*PRODUCTS/2+k] = (product_a[DIGITS] ^ product_b[DIGITS])
                              | ((product_a[DIGITS] & product_b[DIGITS]) << 1);

      // imaginary part: tap_i z_q + tap_q z_i
      product_a = booth_rows(tap_i[k][15:4], sample_q[k], 1'b0);
      product_b = booth_rows(tap_q[k][15:4], sample_i[k], 1'b0);
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_q[10*k+digit]        = product_a[digit];
        rows_q[10*k+DIGITS+digit] = product_b[digit];
      end
      rows_q[10*PRODUCTS/2+k] = (product_a[DIGITS] ^ product_b[DIGITS])
                              | ((product_a[DIGITS] & product_b[DIGITS]) << 1);
    end
    rows_i[ROWS-1] = CORRECTION;
    rows_q[ROWS-1] = CORRECTION;
  end

  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_i;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_q;

  cci_demod_compress #(.ROWS_IN(ROWS), .ROWS_OUT(STAGE_ROWS), .WIDTH(WIDTH)) u_first_i (
    .rows_in  (rows_i),
    .rows_out (partial_i)
  );

  cci_demod_compress #(.ROWS_IN(ROWS), .ROWS_OUT(STAGE_ROWS), .WIDTH(WIDTH)) u_first_q (
    .rows_in  (rows_q),
    .rows_out (partial_q)
  );

  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_f1_i;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_f1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_f1_i <= '0;
      partial_f1_q <= '0;
    end else begin
      partial_f1_i <= partial_i;
      partial_f1_q <= partial_q;
    end
  end

  // ---- F2: last levels, carry propagation and saturation -----------------------
  logic [1:0][WIDTH-1:0] pair_i;
  logic [1:0][WIDTH-1:0] pair_q;

  cci_demod_compress #(.ROWS_IN(STAGE_ROWS), .ROWS_OUT(2), .WIDTH(WIDTH)) u_second_i (
    .rows_in  (partial_f1_i),
    .rows_out (pair_i)
  );

  cci_demod_compress #(.ROWS_IN(STAGE_ROWS), .ROWS_OUT(2), .WIDTH(WIDTH)) u_second_q (
    .rows_in  (partial_f1_q),
    .rows_out (pair_q)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = pair_i[0] + pair_i[1];
  assign sum_q = pair_q[0] + pair_q[1];

  function automatic logic signed [11:0] saturate_12(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'sd2047;
    end else if (value < -21'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturate_12(sum_i[WIDTH-1:5]);
      y_q <= saturate_12(sum_q[WIDTH-1:5]);
    end
  end

endmodule
