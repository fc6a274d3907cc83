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
  localparam logic [15:0] MU_VICTIM_FAST   = 16'h0633;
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

  // ---- soft demapper ---------------------------------------------------------
  localparam int SPACING_QAM16 = 114;
  localparam int SPACING_QAM64 = 56;
  localparam int OUTPUT_LIMIT  = 2048;

  function automatic int demap_shift(input logic [1:0] vmod);
    case (vmod)
      2'd1:    return 4;
      2'd2:    return 3;
      default: return 5;
    endcase
  endfunction

  function automatic int llrs_per_component(input logic [1:0] vmod);
    case (vmod)
      2'd1:    return 2;
      2'd2:    return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic [4:0] limit_llr(input int distance, input int shift);
    int scaled;
    scaled = distance >>> shift;
    if (scaled > 15) scaled = 15;
    if (scaled < -15) scaled = -15;
    return 5'(scaled);
  endfunction

  // LLRs of one equalizer output component x, most significant bit first
  // from [14:10], unused fields zero.
  function automatic logic [14:0] component_llrs(input int x, input logic [1:0] vmod);
    int magnitude;
    int inner;
    int shift;
    magnitude = x < 0 ? -x : x;
    shift     = demap_shift(vmod);
    case (vmod)
      2'd1: begin
        return {limit_llr(-x, shift), limit_llr(magnitude - 2 * SPACING_QAM16, shift), 5'd0};
      end
      2'd2: begin
        inner = magnitude - 4 * SPACING_QAM64;
        return {limit_llr(-x, shift), limit_llr(inner, shift),
                limit_llr((inner < 0 ? -inner : inner) - 2 * SPACING_QAM64, shift)};
      end
      default: return {limit_llr(-x, shift), 10'd0};
    endcase
  endfunction

  // Returns 1 when some 12-bit equalizer output gives exactly these LLRs.
  // The first LLR bounds x, and the search starts at the bound nearest 0,
  // where a saturated first LLR leaves the answer close by.
  function automatic bit component_consistent(input logic [14:0] llrs, input logic [1:0] vmod);
    int shift;
    int first;
    int low;
    int high;
    shift = demap_shift(vmod);
    first = int'($signed(llrs[14:10]));
    if (first == 15) begin
      low  = -OUTPUT_LIMIT;
      high = -(15 <<< shift);
    end else if (first == -15) begin
      low  = (14 <<< shift) + 1;
      high = OUTPUT_LIMIT - 1;
    end else begin
      low  = -(first <<< shift) - (1 <<< shift) + 1;
      high = -(first <<< shift);
    end
    if (low < -OUTPUT_LIMIT) low = -OUTPUT_LIMIT;
    if (high > OUTPUT_LIMIT - 1) high = OUTPUT_LIMIT - 1;
    if (high <= 0) begin
      for (int x = high; x >= low; x--) begin
        if (component_llrs(x, vmod) == llrs) return 1'b1;
      end
    end else begin
      for (int x = low; x <= high; x++) begin
        if (component_llrs(x, vmod) == llrs) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---- padding of a last word -----------------------------------------------
  function automatic bit padding_clear(input logic [29:0] data, input logic [7:0] care);
    for (int j = 0; j < 6; j++) begin
      if (!care[j] && data[5*j +: 5] != 5'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
