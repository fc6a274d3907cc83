// ============================================================================
// cci_acq_divider.sv : reciprocal of a CORDIC magnitude
// ============================================================================
module cci_acq_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [18:0] divisor,
  input  logic        start,
  input  logic [26:0] dividend,
  output logic [15:0] quotient
);

  // The divisor is held from load, and start divides the dividend by it. A
  // divisor at or below dividend >> 15 gives a quotient above 32767, which
  // saturates at once. Otherwise the top bits are below the divisor and 15
  // restoring steps, each shifting in the next dividend bit, give the whole
  // quotient. The quotient holds until the next start.
  logic [19:0] remainder;
  logic [18:0] held_divisor;
  logic [14:0] held_dividend;
  logic [3:0]  steps_left;
  logic        dividend_bit;
  logic [20:0] widened;
  logic [20:0] trial;

  assign dividend_bit = held_dividend[14];
  assign widened      = {remainder, dividend_bit};
  assign trial        = widened - {2'b00, held_divisor};

  // The divisor is held across jobs, and only the acquisition schedule keeps
  // the next job's load behind the end of a division.
  always_ff @(posedge clk) begin
    if (rst_n && load) begin
      assert (steps_left == 4'd0 && !start)
        else $error("divider: divisor loaded during a division");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder     <= '0;
      held_divisor  <= '0;
      held_dividend <= '0;
      steps_left    <= '0;
      quotient      <= '0;
    end else begin
      if (load) begin
        held_divisor <= divisor;
      end
      if (start) begin
        remainder     <= 20'(dividend[26:15]);
        held_dividend <= dividend[14:0];
        if (held_divisor <= 19'(dividend[26:15])) begin
          quotient   <= 16'h7FFF;
          steps_left <= 4'd0;
        end else begin
          quotient   <= 16'h0000;
          steps_left <= 4'd15;
        end
      end else if (steps_left != 4'd0) begin
        steps_left    <= steps_left - 4'd1;
        held_dividend <= held_dividend << 1;
        if (!trial[20]) begin
          remainder <= trial[19:0];
          quotient  <= {quotient[14:0], 1'b1};
        end else begin
          remainder <= widened[19:0];
          quotient  <= {quotient[14:0], 1'b0};
        end
      end
    end
  end

endmodule
