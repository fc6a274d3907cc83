// ============================================================================
// cci_cmul.sv : pipelined complex multiplier
// ============================================================================
// Latency 2: operands in cycle t, product in cycle t+2. CONJUGATE = 1 gives a x conj(b).
module cci_cmul #(
  parameter int WIDTH_A   = 12,
  parameter int WIDTH_B   = 12,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic signed [WIDTH_A-1:0]        a_i,
  input  logic signed [WIDTH_A-1:0]        a_q,
  input  logic signed [WIDTH_B-1:0]        b_i,
  input  logic signed [WIDTH_B-1:0]        b_q,
  output logic signed [WIDTH_A+WIDTH_B:0]  p_i,
  output logic signed [WIDTH_A+WIDTH_B:0]  p_q
);

  localparam int PW = WIDTH_A + WIDTH_B;

  // ---- partial products ------------------------------------------------------
  logic signed [PW-1:0] ii;
  logic signed [PW-1:0] qq;
  logic signed [PW-1:0] iq;
  logic signed [PW-1:0] qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii <= '0;
      qq <= '0;
      iq <= '0;
      qi <= '0;
    end else begin
      ii <= a_i * b_i;
      qq <= a_q * b_q;
      iq <= a_i * b_q;
      qi <= a_q * b_i;
    end
  end

  // ---- sums ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_i <= '0;
      p_q <= '0;
    end else if (CONJUGATE) begin
      p_i <= ii + qq;
      p_q <= qi - iq;
    end else begin
      p_i <= ii - qq;
      p_q <= qi + iq;
    end
  end

endmodule
