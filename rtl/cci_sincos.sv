// ============================================================================
// cci_sincos.sv : phase to cosine and sine, quarter-wave table
// ============================================================================
// Latency 2: phase in cycle t, cos and sin in cycle t+2.
module cci_sincos (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [11:0] cos,
  output logic signed [11:0] sin
);

  // The six low phase bits are below the table step and are dropped.
  // Entry x holds round(1024 sin((x + 0.5) pi / 512)), limited to 1023. The half-step
  // offset makes the table symmetric, so the cosine is the entry at the inverted index.
  localparam logic [255:0][9:0] SINE_TABLE = {
    160'hffffffffffffffffffffffffeffbfdff7fcff3fb,
    160'hfeffafe7f9fe3f7fdbf5fd3f3fcbf1fc3effbbed,
    160'hfb3eafa7e8f9be5f93e2f87dff77dcf6bd8f5fd5,
    160'hf4fd1f3fcdf2fc9f1fc5f0fc1effbdeebb8edbb3,
    160'hec7aeeb3a9e9fa4e8b9fe739ae5f94e478ee2f89,
    160'he1b83e037dde776dcf70db769d9b63d7f5cd6755,
    160'hd4b4ed2f47d0f40cf338cd731cb729c9721c7b1a,
    160'hc5b12c3b09c1701bf6f9bd6f0bb2e8b8edfb6ed6,
    160'hb4acdb26c4b02bbadeb2ab6a9a929fa6a96a468c,
    160'ha1e829f6789d26f9aa6597e5a9565092e469063c,
    160'h8da318b2268861c85e1183206805fb7d9f17ade5,
    160'h781da755cf729c46f9b96cdad6a1a2671966458b,
    160'h6157f5e5735b9685895c55950529444f9384c92c,
    160'h499204691443908408fc3d8f03a8e3374d7344cb,
    160'h314bf2e0b22b0a62809924c8d21c801e8741b867,
    160'h1845b1544e120420f0350bc2908c1c0581002403
  };

  // ---- table read ------------------------------------------------------------
  logic [7:0] index;
  logic [9:0] sine_magnitude;
  logic [9:0] cosine_magnitude;
  logic [1:0] quadrant;

  assign index = phase[13:6];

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

  assign sine_value   = $signed({2'b00, sine_magnitude});
  assign cosine_value = $signed({2'b00, cosine_magnitude});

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
