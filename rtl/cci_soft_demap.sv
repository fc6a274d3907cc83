// ============================================================================
// cci_soft_demap.sv : Gray soft demapper, six 5-bit LLRs
// ============================================================================
module cci_soft_demap
  import cci_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] eq_i,
  input  logic signed [11:0] eq_q,
  input  logic [1:0]         vmod,
  output logic [29:0]        llr
);

  // --------------------------------------------------------------------------
  // Per-component distances
  // --------------------------------------------------------------------------
  function automatic logic [4:0] limit_llr(input logic signed [12:0] distance,
                                           input logic [2:0]         shift);
    logic signed [12:0] scaled;
    scaled = distance >>> shift;
    if (scaled > 13'sd15) begin
      return 5'sd15;
    end
    if (scaled < -13'sd15) begin
      return -5'sd15;
    end
    return scaled[4:0];
  endfunction

  // Bits of one component, MSB first in [14:10], then [9:5], then [4:0].
  function automatic logic [14:0] component_llr(input logic signed [11:0] value,
                                                input logic [1:0]         modulation);
    logic signed [12:0] negated;
    logic signed [12:0] magnitude;
    logic signed [12:0] inner;
    logic signed [12:0] inner_magnitude;
    negated   = -13'(value);
    magnitude = (value < 0) ? negated : 13'(value);
    case (modulation)
      MOD_QAM16: begin
        inner = magnitude - 13'sd228;
        return {limit_llr(negated, 3'd4), limit_llr(inner, 3'd4), 5'd0};
      end
      MOD_QAM64: begin
        inner           = magnitude - 13'sd224;
        inner_magnitude = (inner < 0) ? -inner : inner;
        return {limit_llr(negated, 3'd3), limit_llr(inner, 3'd3),
                limit_llr(inner_magnitude - 13'sd112, 3'd3)};
      end
      default: begin
        return {limit_llr(negated, 3'd5), 10'd0};
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Symbol order: I bits, then Q bits
  // --------------------------------------------------------------------------
  logic [14:0] bits_i;
  logic [14:0] bits_q;
  logic [29:0] ordered;

  assign bits_i = component_llr(eq_i, vmod);
  assign bits_q = component_llr(eq_q, vmod);

  always_comb begin
    case (vmod)
      MOD_QAM16: begin
        ordered = {10'd0, bits_q[9:5], bits_q[14:10], bits_i[9:5], bits_i[14:10]};
      end
      MOD_QAM64: begin
        ordered = {bits_q[4:0], bits_q[9:5], bits_q[14:10],
                   bits_i[4:0], bits_i[9:5], bits_i[14:10]};
      end
      default: begin
        ordered = {20'd0, bits_q[14:10], bits_i[14:10]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr <= '0;
    end else begin
      llr <= ordered;
    end
  end

endmodule
