// ============================================================================
// cci_tb_pkg.sv : testbench constants and checking functions
// ============================================================================
package cci_tb_pkg;

  // ---- sizes ----------------------------------------------------------------
  localparam int LANES        = 1;
  localparam int CARRIERS     = 4;
  localparam int STREAMS      = LANES * CARRIERS;
  localparam int LANE_BITS    = 70;
  localparam int STIM_BITS    = 4 * ((LANE_BITS * LANES + 3) / 4);
  localparam int STIM_DEPTH   = 1 << 16;
  localparam int MAC_DEPTH    = 1 << 12;
  localparam int BURST_DEPTH  = 1 << 12;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int BLOCK_WORDS  = 32;

  // ---- register map ---------------------------------------------------------
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_SCRATCH       = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_LATE_COUNT    = 8'h03;
  localparam logic [7:0] REG_INVALID_COUNT = 8'h04;
  localparam logic [7:0] REG_MU_AGGR       = 8'h05;
  localparam logic [7:0] REG_MU_RECON      = 8'h06;
  localparam logic [7:0] REG_MU_VICTIM     = 8'h07;
  localparam logic [7:0] REG_FRAME0        = 8'h08;
  localparam logic [7:0] REG_FRAME1        = 8'h09;
  localparam logic [7:0] REG_ACTIVE        = 8'h0A;

  localparam logic [15:0] ID_VALUE         = 16'hCC12;
  localparam logic [15:0] MU_AGGR_RESET    = 16'h0086;
  localparam logic [15:0] MU_RECON_RESET   = 16'h0C03;
  localparam logic [15:0] MU_VICTIM_RESET  = 16'h0B33;
  localparam logic [15:0] MU_VICTIM_SLOW   = 16'h0CCC;
  localparam logic [15:0] MU_AGGR_FIELDS   = 16'h00FF;
  localparam logic [15:0] MU_RECON_FIELDS  = 16'h0F0F;
  localparam logic [15:0] MU_VICTIM_FIELDS = 16'h0FFF;

  // ---- timing ---------------------------------------------------------------
  localparam real CLK_REG_PERIOD  = 25.0;
  localparam real CLK_REG_OFFSET  = 3.3;
  localparam real RESET_SKEW      = 1.7;
  localparam real REG_RESET_NS    = 100.0;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  ACK_TIMEOUT     = 64;
  localparam int  DRAIN_GRACE     = 4096;
  localparam int  RESET_SEARCH    = 400;
  localparam int  RESET_QUIET     = 4 * (64 + 128);

  // ---- descriptor pair check ------------------------------------------------
  // Returns 1 when a word 0 and word 1 pair is a valid descriptor.
  function automatic bit descriptor_valid(input logic [31:0] word0, input logic [31:0] word1);
    logic [11:0] vlen;
    logic [1:0]  vmod;
    logic [1:0]  amod;
    logic [11:0] alen;
    vlen = word0[11:0];
    vmod = word1[29:28];
    amod = word1[27:26];
    alen = word1[25:14];
    if (vlen < 12'd128) return 1'b0;
    if (vmod == 2'd3) return 1'b0;
    if (alen != 12'd0 && alen < 12'd128) return 1'b0;
    if (amod == 2'd3 && alen != 12'd0) return 1'b0;
    if (word1[13:0] != 14'd0) return 1'b0;
    if (int'(word0[30]) >= LANES) return 1'b0;
    return 1'b1;
  endfunction

  // ---- sign errors of one soft word -----------------------------------------
  // An LLR of zero counts as an error whatever the bit.
  function automatic int sign_errors(input logic [29:0] data, input logic [7:0] care,
                                     input logic [7:0] bits);
    int errors;
    logic signed [4:0] llr;
    errors = 0;
    for (int j = 0; j < 6; j++) begin
      llr = data[5*j +: 5];
      if (care[j]) begin
        if (llr == 5'sd0) errors++;
        else if (bits[j] == 1'b0 && llr < 0) errors++;
        else if (bits[j] == 1'b1 && llr > 0) errors++;
      end
    end
    return errors;
  endfunction

  // ---- padding of a last word -----------------------------------------------
  function automatic bit padding_clear(input logic [29:0] data, input logic [7:0] care);
    for (int j = 0; j < 6; j++) begin
      if (!care[j] && data[5*j +: 5] != 5'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
