// ============================================================================
// cci_pkg.sv : constants, types and preamble tables of the canceller
// ============================================================================
package cci_pkg;

  // ---- sizes ----------------------------------------------------------------
  localparam int CARRIERS     = 4;
  localparam int PREAMBLE_LEN = 64;
  localparam int BUFFER_LAG   = 128;
  localparam int MIN_BURST    = 128;
  localparam int DRAIN_CYCLES = 64;

  // ---- modulation codes and level spacing -----------------------------------
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

  localparam int SPACING_QPSK  = 256;
  localparam int SPACING_QAM16 = 114;
  localparam int SPACING_QAM64 = 56;

  // ---- preamble sequences ---------------------------------------------------
  // Bit 2n is the I bit and bit 2n+1 the Q bit of symbol n; a set bit means -1.
  localparam logic [129:0] PREAMBLE_S0 = 130'h3aa6774b1bdad92385f2b9a278a18207f;
  localparam logic [129:0] PREAMBLE_S1 = 130'h38779648113175b066a73da157d28dc7f;

  // ---- burst descriptor -----------------------------------------------------
  typedef struct packed {
    logic [3:0]  frame;
    logic [11:0] start;
    logic [11:0] vlen;
    logic        psel;
    logic [1:0]  vmod;
    logic [1:0]  amod;
    logic [11:0] alen;
  } cci_desc_t;

  // ---- acquisition result of one carrier ------------------------------------
  // gv index 2p+l: sample phase p, preamble lag l
  typedef struct packed {
    logic                    valid;
    logic signed [15:0]      fa;
    logic signed [15:0]      fv;
    logic signed [11:0]      ga_i;
    logic signed [11:0]      ga_q;
    logic [3:0][11:0]        gv_i;
    logic [3:0][11:0]        gv_q;
    logic signed [15:0]      ainit_i;
    logic signed [15:0]      ainit_q;
    logic signed [15:0]      vinit_i;
    logic signed [15:0]      vinit_q;
  } cci_acq_t;

  // ---- one symbol of a buffer read stream ------------------------------------
  typedef struct packed {
    logic                    valid;
    logic [1:0]              carrier;
    logic                    start;
    logic                    last;
    logic                    active;
    logic                    aggr_active;
    logic [11:0]             n;
    logic                    clip;
    logic signed [7:0]       s0i;
    logic signed [7:0]       s0q;
    logic signed [7:0]       s1i;
    logic signed [7:0]       s1q;
  } cci_sym_t;

  // ---- aggressor decision ---------------------------------------------------
  // tag alternates from one aggressor burst to the next on a carrier, and
  // data_mod is the data modulation of the decision's own burst.
  typedef struct packed {
    logic                    valid;
    logic [1:0]              carrier;
    logic                    active;
    logic                    tag;
    logic [11:0]             n;
    logic signed [3:0]       level_i;
    logic signed [3:0]       level_q;
    logic [1:0]              mod;
    logic [1:0]              data_mod;
    logic [15:0]             phase;
  } cci_dec_t;

  // ---- cleaned victim symbol ------------------------------------------------
  typedef struct packed {
    logic                    valid;
    logic [1:0]              carrier;
    logic                    start;
    logic                    last;
    logic                    active;
    logic [11:0]             n;
    logic                    clip;
    logic signed [11:0]      c0i;
    logic signed [11:0]      c0q;
    logic signed [11:0]      c1i;
    logic signed [11:0]      c1q;
  } cci_clean_t;

  // ---- preamble symbol n of sequence sel: {q_bit, i_bit} ----------------------
  function automatic logic [1:0] cci_preamble(input logic sel, input logic [6:0] n);
    logic [255:0] table_bits;
    table_bits = {126'd0, sel ? PREAMBLE_S1 : PREAMBLE_S0};
    return table_bits[{n, 1'b0} +: 2];
  endfunction

  // ---- buffer word decode: {clipped, s1q, s1i, s0q, s0i} ----------------------
  function automatic logic [32:0] cci_clip_decode(input logic [31:0] word);
    logic clipped;
    logic [31:0] samples;
    clipped = (word[7:0] == 8'h80);
    if (clipped) begin
      samples = {word[31:26], 2'b10, word[25:20], 2'b10, word[19:14], 2'b10, word[13:8], 2'b10};
    end else begin
      samples = word;
    end
    return {clipped, samples};
  endfunction

endpackage
