// ============================================================================
// cci_acq_divider.sv : reciprocal of a CORDIC magnitude
// ============================================================================
module cci_acq_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [18:0] divisor,
  output logic [15:0] quotient
);

  // The dividend is K 2^26 (K = 1.646760, the gain of twelve CORDIC steps), so
  // the quotient is 2^24 / |v| for a divisor of 4 K |v|. A divisor of 3372 or
  // less gives a quotient above 32767, which saturates at once.
  localparam logic [26:0] DIVIDEND         = 27'd110512206;
  localparam logic [18:0] SATURATION_LIMIT = 19'd3372;
  localparam logic [15:0] DIVIDEND_LOW     = DIVIDEND[15:0];

  logic [19:0] remainder;
  logic [18:0] held_divisor;
  logic [4:0]  steps_left;
  logic        dividend_bit;
  logic [20:0] widened;
  logic [20:0] trial;

  assign dividend_bit = DIVIDEND_LOW[steps_left[3:0] - 4'd1];
  assign widened      = {remainder, dividend_bit};
  assign trial        = widened - {2'b00, held_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      held_divisor <= '0;
      steps_left   <= '0;
      quotient     <= '0;
    end else if (start) begin
      held_divisor <= divisor;
      remainder    <= 20'(DIVIDEND[26:16]);
      if (divisor <= SATURATION_LIMIT) begin
        quotient   <= 16'h7FFF;
        steps_left <= 5'd0;
      end else begin
        quotient   <= 16'h0000;
        steps_left <= 5'd16;
      end
    end else if (steps_left != 5'd0) begin
      steps_left <= steps_left - 5'd1;
      if (!trial[20]) begin
        remainder <= trial[19:0];
        quotient  <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= widened[19:0];
        quotient  <= {quotient[14:0], 1'b0};
      end
    end
  end

endmodule
