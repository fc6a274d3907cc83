// ============================================================================
// cci_acq_cordic.sv : iterative vectoring CORDIC for acquisition
// ============================================================================
module cci_acq_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               iterate,
  input  logic [3:0]         shift,
  input  logic [15:0]        angle,
  input  logic signed [14:0] load_x,
  input  logic signed [14:0] load_y,
  output logic signed [18:0] x,
  output logic [15:0]        z
);

  logic signed [18:0] y;

  // --------------------------------------------------------------------------
  // Load with quarter turn
  // --------------------------------------------------------------------------
  // Two guard bits are added. A vector in the left half-plane is turned by a
  // quarter turn first, because the micro-rotations cover only +-99 degrees.
  logic signed [18:0] wide_x;
  logic signed [18:0] wide_y;
  logic signed [18:0] start_x;
  logic signed [18:0] start_y;
  logic [15:0]        start_z;

  assign wide_x = 19'(load_x) <<< 2;
  assign wide_y = 19'(load_y) <<< 2;

  always_comb begin
    start_x = wide_x;
    start_y = wide_y;
    start_z = 16'h0000;
    if (wide_x < 0) begin
      if (wide_y < 0) begin
        start_x = -wide_y;
        start_y = wide_x;
        start_z = 16'hC000;
      end else begin
        start_x = wide_y;
        start_y = -wide_x;
        start_z = 16'h4000;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Micro-rotation
  // --------------------------------------------------------------------------
  logic               below;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;

  assign below     = y[18];
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (load) begin
      x <= start_x;
      y <= start_y;
      z <= start_z;
    end else if (iterate) begin
      x <= below ? x - y_shifted : x + y_shifted;
      y <= below ? y + x_shifted : y - x_shifted;
      z <= below ? z - angle : z + angle;
    end
  end

endmodule
