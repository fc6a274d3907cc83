// ============================================================================
// cci_demod_sincos.sv : phase to cosine and sine, short quarter-wave table
// ============================================================================
module cci_demod_sincos (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [11:0] cos,
  output logic signed [11:0] sin
);

  // Only the nine high phase bits are used, and the outputs carry 10 bits
  // (the least significant output bit is always 0). Entry x holds
  // round(512 sin((x + 0.5) pi / 256)), limited to 511. The half-step offset
  // makes the table symmetric, so the cosine is the entry at the inverted index.
  localparam logic [127:0][8:0] SINE_TABLE = {
    192'hfffffffffffffffdfefeff7f9fbfd7e7f1f7fb7d3e7f1f87,
    192'hbbdbebf4f9fcbe3f0f7fbbdaec757a7d0e6f2f91c5e16ff7,
    192'h9b9db6cb5fabd4693439dcce5b258ec561b057dbcdd6e36c,
    192'hb458ebf5aab5469947a14f67334974a6491f8d4561f0a82b,
    192'hfdf4f477ba5c6de6c3499ac760aed6aaf552913c98492310,
    192'hc7f3c9ccda673096ca84e241087835178a4461c0b0401203
  };

  // ---- table read ------------------------------------------------------------
  logic [6:0] index;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic [1:0] quadrant;

  assign index = phase[13:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude   <= '0;
      cosine_magnitude <= '0;
      quadrant         <= '0;
    end else begin
      sine_magnitude   <= SINE_TABLE[index];
      cosine_magnitude <= SINE_TABLE[~index];
      quadrant         <= phase[15:14];
    end
  end

  // ---- quadrant fold ---------------------------------------------------------
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;

  assign sine_value   = $signed({2'b00, sine_magnitude, 1'b0});
  assign cosine_value = $signed({2'b00, cosine_magnitude, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos <= '0;
      sin <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          cos <= cosine_value;
          sin <= sine_value;
        end
        2'd1: begin
          cos <= -sine_value;
          sin <= cosine_value;
        end
        2'd2: begin
          cos <= -cosine_value;
          sin <= -sine_value;
        end
        default: begin
          cos <= sine_value;
          sin <= -cosine_value;
        end
      endcase
    end
  end

endmodule
