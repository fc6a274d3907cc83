// ============================================================================
// cci_victim_eq.sv : victim FFE, DFE, slicer and LMS adaptation
// ============================================================================
module cci_victim_eq
  import cci_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  cci_clean_t     clean,
  input  cci_desc_t      clean_desc,
  input  cci_acq_t [3:0] acq,
  input  logic [11:0]    mu_victim,
  output logic           pk_valid,
  output logic [1:0]     pk_carrier,
  output logic [29:0]    pk_data,
  output logic           pk_last
);

  localparam int FFE_TAPS = 8;
  localparam int DFE_TAPS = 4;
  localparam int LINE_LEN = 6;
  localparam int GROUPS   = 4;

  // Slot record. A slot decides the symbol before the one it brings in.
  typedef struct packed {
    logic                valid;
    logic [1:0]          carrier;
    logic                train;
    logic                first;
    logic                data;
    logic                data_first;
    logic                last;
    logic                update;
    logic [1:0]          vmod;
    logic                psel;
    logic [5:0]          index;
    logic [3:0]          mu_ffe;
    logic [3:0]          mu_dfe;
    logic [2:0]          sector;
    logic [FFE_TAPS-1:0] negative_i;
    logic [FFE_TAPS-1:0] negative_q;
  } slot_t;

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------
  function automatic logic signed [9:0] round10(input logic signed [11:0] value);
    logic signed [12:0] biased;
    biased = 13'(value) + 13'sd2;
    if (biased > 13'sd2047) begin
      return 10'sd511;
    end
    return biased[11:2];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'sd2047;
    end
    if (value < -21'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [13:0] sat14(input logic signed [19:0] value);
    if (value > 20'sd8191) begin
      return 14'sd8191;
    end
    if (value < -20'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [11:0] sat12_short(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end
    if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Slicer
  // --------------------------------------------------------------------------
  function automatic logic signed [3:0] slice(input logic signed [11:0] value,
                                              input logic [1:0]         modulation);
    case (modulation)
      MOD_QAM16: begin
        if (value < -12'sd228) begin
          return -4'sd3;
        end
        if (value < 12'sd0) begin
          return -4'sd1;
        end
        if (value < 12'sd228) begin
          return 4'sd1;
        end
        return 4'sd3;
      end
      MOD_QAM64: begin
        if (value < -12'sd336) begin
          return -4'sd7;
        end
        if (value < -12'sd224) begin
          return -4'sd5;
        end
        if (value < -12'sd112) begin
          return -4'sd3;
        end
        if (value < 12'sd0) begin
          return -4'sd1;
        end
        if (value < 12'sd112) begin
          return 4'sd1;
        end
        if (value < 12'sd224) begin
          return 4'sd3;
        end
        if (value < 12'sd336) begin
          return 4'sd5;
        end
        return 4'sd7;
      end
      default: begin
        return (value < 12'sd0) ? -4'sd1 : 4'sd1;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Level spacing
  // --------------------------------------------------------------------------
  // Decisions are kept as odd levels with a spacing code (0: 256, also for
  // the preamble, 1: 114, 2: 56). A product with the spacing is written as
  // three shifted rows (114 = 128 - 16 + 2, 56 = 64 - 8) so that it joins
  // the adder tree around it.
  function automatic logic [1:0] spacing_code(input logic       train,
                                              input logic [1:0] modulation);
    if (train || modulation == 2'd3) begin
      return 2'd0;
    end
    return modulation;
  endfunction

  function automatic logic signed [28:0] row_main(input logic signed [20:0] value,
                                                  input logic [1:0]         code);
    case (code)
      2'd1:    return 29'(value) <<< 7;
      2'd2:    return 29'(value) <<< 6;
      default: return 29'(value) <<< 8;
    endcase
  endfunction

  function automatic logic signed [28:0] row_minus(input logic signed [20:0] value,
                                                   input logic [1:0]         code);
    case (code)
      2'd1:    return 29'(value) <<< 4;
      2'd2:    return 29'(value) <<< 3;
      default: return 29'sd0;
    endcase
  endfunction

  function automatic logic signed [28:0] row_plus(input logic signed [20:0] value,
                                                  input logic [1:0]         code);
    if (code == 2'd1) begin
      return 29'(value) <<< 1;
    end
    return 29'sd0;
  endfunction

  function automatic logic signed [9:0] level_value(input logic signed [3:0] level,
                                                    input logic [1:0]        code);
    logic signed [28:0] value;
    value = row_main(21'(level), code) - row_minus(21'(level), code) + row_plus(21'(level), code);
    return value[9:0];
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Samples are rounded to 10 bits (units of 4 q) on entry, which is all
  // the products and the delay line keep.
  logic              in_valid;
  logic [1:0]        in_carrier;
  logic              in_start;
  logic              in_last;
  logic              in_active;
  logic [11:0]       in_n;
  logic              in_clip;
  logic signed [9:0] in_c0i;
  logic signed [9:0] in_c0q;
  logic signed [9:0] in_c1i;
  logic signed [9:0] in_c1q;
  logic [1:0]        in_vmod;
  logic              in_psel;
  logic [11:0]       in_mu;
  logic signed [15:0] in_vinit_i;
  logic signed [15:0] in_vinit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_carrier <= '0;
      in_start   <= 1'b0;
      in_last    <= 1'b0;
      in_active  <= 1'b0;
      in_n       <= '0;
      in_clip    <= 1'b0;
      in_c0i     <= '0;
      in_c0q     <= '0;
      in_c1i     <= '0;
      in_c1q     <= '0;
      in_vmod    <= '0;
      in_psel    <= 1'b0;
      in_mu      <= '0;
      in_vinit_i <= '0;
      in_vinit_q <= '0;
    end else begin
      in_valid   <= clean.valid;
      in_carrier <= clean.carrier;
      in_start   <= clean.start;
      in_last    <= clean.last;
      in_active  <= clean.active;
      in_n       <= clean.n;
      in_clip    <= clean.clip;
      in_c0i     <= round10(clean.c0i);
      in_c0q     <= round10(clean.c0q);
      in_c1i     <= round10(clean.c1i);
      in_c1q     <= round10(clean.c1q);
      in_vmod    <= clean_desc.vmod;
      in_psel    <= clean_desc.psel;
      in_mu      <= mu_victim;
      in_vinit_i <= acq[clean.carrier].vinit_i;
      in_vinit_q <= acq[clean.carrier].vinit_q;
    end
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================
  // The slot counter follows the strict carrier rotation through empty
  // slots, so the symbol after a burst's last one can be flushed with zero
  // samples when its own sample does not arrive in time.
  logic [1:0]  slot_count;
  logic [1:0]  slot;
  logic        flush;
  logic        shift;
  logic        start;

  logic        flush_due [CARRIERS];
  logic        prev_active [CARRIERS];
  logic        prev_last [CARRIERS];
  logic [11:0] prev_n [CARRIERS];
  logic [1:0]  ctx_vmod [CARRIERS];
  logic        ctx_psel [CARRIERS];
  logic [11:0] ctx_mu [CARRIERS];

  assign slot  = in_valid ? in_carrier : slot_count;
  assign flush = !in_valid && flush_due[slot];
  assign shift = in_valid || flush;
  assign start = in_valid && in_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        flush_due[c]   <= 1'b0;
        prev_active[c] <= 1'b0;
        prev_last[c]   <= 1'b0;
        prev_n[c]      <= '0;
        ctx_vmod[c]    <= '0;
        ctx_psel[c]    <= 1'b0;
        ctx_mu[c]      <= '0;
      end
    end else begin
      slot_count <= slot + 2'd1;
      if (shift) begin
        flush_due[slot]   <= in_valid && in_active && in_last;
        prev_active[slot] <= in_valid && in_active;
        prev_last[slot]   <= in_last;
        prev_n[slot]      <= in_n;
      end
      if (start) begin
        ctx_vmod[slot] <= in_vmod;
        ctx_psel[slot] <= in_psel;
        ctx_mu[slot]   <= in_mu;
      end
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Four entries, one per carrier, rotating every cycle. Entry 0 belongs to
  // the carrier in the product stage and holds window samples z2 to z7.
  logic signed [9:0] line_i [CARRIERS][LINE_LEN];
  logic signed [9:0] line_q [CARRIERS][LINE_LEN];
  logic [2:0]        line_clip [CARRIERS];

  logic signed [9:0] z_i [FFE_TAPS];
  logic signed [9:0] z_q [FFE_TAPS];
  logic              window_clip;

  always_comb begin
    z_i[0] = in_valid ? in_c1i : '0;
    z_q[0] = in_valid ? in_c1q : '0;
    z_i[1] = in_valid ? in_c0i : '0;
    z_q[1] = in_valid ? in_c0q : '0;
    for (int k = 2; k < FFE_TAPS; k++) begin
      z_i[k] = line_i[0][k-2];
      z_q[k] = line_q[0][k-2];
    end
  end

  assign window_clip = (in_valid && in_clip) || (line_clip[0] != 3'd0);

  // A burst start clears the older samples, so the first window of a burst
  // holds no samples of the burst before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < CARRIERS; p++) begin
        for (int k = 0; k < LINE_LEN; k++) begin
          line_i[p][k] <= '0;
          line_q[p][k] <= '0;
        end
        line_clip[p] <= '0;
      end
    end else begin
      for (int k = 0; k < LINE_LEN; k++) begin
        line_i[2][k] <= line_i[1][k];
        line_q[2][k] <= line_q[1][k];
        line_i[3][k] <= line_i[2][k];
        line_q[3][k] <= line_q[2][k];
        line_i[0][k] <= line_i[3][k];
        line_q[0][k] <= line_q[3][k];
      end
      line_clip[2] <= line_clip[1];
      line_clip[3] <= line_clip[2];
      line_clip[0] <= line_clip[3];
      if (shift) begin
        line_i[1][0] <= z_i[0];
        line_q[1][0] <= z_q[0];
        line_i[1][1] <= z_i[1];
        line_q[1][1] <= z_q[1];
        for (int k = 2; k < LINE_LEN; k++) begin
          line_i[1][k] <= start ? 10'sd0 : z_i[k];
          line_q[1][k] <= start ? 10'sd0 : z_q[k];
        end
        line_clip[1] <= {start ? 2'b00 : line_clip[0][1:0], in_valid && in_clip};
      end else begin
        for (int k = 0; k < LINE_LEN; k++) begin
          line_i[1][k] <= line_i[0][k];
          line_q[1][k] <= line_q[0][k];
        end
        line_clip[1] <= line_clip[0];
      end
    end
  end

  // ==========================================================================
  // Tap banks
  // ==========================================================================
  // Entry 0 belongs to the carrier in the product stage. A burst start
  // loads entry 1, behind the current slot, which still decides the
  // previous burst's last symbol with that burst's taps. Updates land on
  // entry 0, seven cycles after the products of their slot.
  logic signed [15:0] ffe_i [CARRIERS][FFE_TAPS];
  logic signed [15:0] ffe_q [CARRIERS][FFE_TAPS];
  logic signed [15:0] dfe_i [CARRIERS][DFE_TAPS];
  logic signed [15:0] dfe_q [CARRIERS][DFE_TAPS];
  logic signed [15:0] ffe_next_i [FFE_TAPS];
  logic signed [15:0] ffe_next_q [FFE_TAPS];
  logic signed [15:0] dfe_next_i [DFE_TAPS];
  logic signed [15:0] dfe_next_q [DFE_TAPS];
  logic               start_delayed;

  // Feedback products read entry 1 one cycle after the slot, so the
  // feedback taps are cleared one entry later than the FFE taps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < CARRIERS; p++) begin
        for (int k = 0; k < FFE_TAPS; k++) begin
          ffe_i[p][k] <= '0;
          ffe_q[p][k] <= '0;
        end
        for (int k = 0; k < DFE_TAPS; k++) begin
          dfe_i[p][k] <= '0;
          dfe_q[p][k] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        if (start) begin
          ffe_i[1][k] <= (k == 3) ? in_vinit_i : 16'sd0;
          ffe_q[1][k] <= (k == 3) ? in_vinit_q : 16'sd0;
        end else begin
          ffe_i[1][k] <= ffe_i[0][k];
          ffe_q[1][k] <= ffe_q[0][k];
        end
        ffe_i[2][k] <= ffe_i[1][k];
        ffe_q[2][k] <= ffe_q[1][k];
        ffe_i[3][k] <= ffe_i[2][k];
        ffe_q[3][k] <= ffe_q[2][k];
        ffe_i[0][k] <= ffe_next_i[k];
        ffe_q[0][k] <= ffe_next_q[k];
      end
      for (int k = 0; k < DFE_TAPS; k++) begin
        dfe_i[1][k] <= dfe_i[0][k];
        dfe_q[1][k] <= dfe_q[0][k];
        if (start_delayed) begin
          dfe_i[2][k] <= '0;
          dfe_q[2][k] <= '0;
        end else begin
          dfe_i[2][k] <= dfe_i[1][k];
          dfe_q[2][k] <= dfe_q[1][k];
        end
        dfe_i[3][k] <= dfe_i[2][k];
        dfe_q[3][k] <= dfe_q[2][k];
        dfe_i[0][k] <= dfe_next_i[k];
        dfe_q[0][k] <= dfe_next_q[k];
      end
    end
  end

  // ==========================================================================
  // Decision history
  // ==========================================================================
  // Entry 0 is the carrier's newest decision. The feedback product stage
  // reads entries 0 to 3 and the gradient stage, after the next write,
  // entries 1 to 4.
  logic signed [3:0] hist_i [CARRIERS][DFE_TAPS+1];
  logic signed [3:0] hist_q [CARRIERS][DFE_TAPS+1];
  logic [1:0]        hist_code [CARRIERS][DFE_TAPS+1];

  // ==========================================================================
  // Products
  // ==========================================================================
  // Each FFE product takes the top 12 bits of its tap, so the sum is
  // scaled by 2^-5 instead of 2^-11. Two taps form one registered group.
  slot_t              s1;
  logic signed [23:0] group_i [GROUPS];
  logic signed [23:0] group_q [GROUPS];
  logic signed [20:0] dfe_re [DFE_TAPS];
  logic signed [20:0] dfe_im [DFE_TAPS];
  logic [1:0]         dfe_code [DFE_TAPS];
  logic signed [11:0] top_i [FFE_TAPS];
  logic signed [11:0] top_q [FFE_TAPS];
  slot_t              s1_next;
  logic [11:0]        decided_n;
  logic [11:0]        decided_mu;

  assign decided_n  = prev_n[slot];
  assign decided_mu = ctx_mu[slot];

  // ==========================================================================
  // Carrier phase
  // ==========================================================================
  // The first two symbols of a burst read phase 0, because the phase of the
  // carrier's previous burst is still in the register until the first
  // symbol's own update lands.
  logic [15:0]       carrier_phase [CARRIERS];
  logic signed [7:0] carrier_freq [CARRIERS];
  logic [15:0]       phase_now;
  logic [15:0]       phase_rounded;
  logic signed [11:0] derotate_cos;
  logic signed [11:0] derotate_sin;

  assign phase_now     = (decided_n < 12'd2) ? 16'd0 : carrier_phase[slot];
  assign phase_rounded = phase_now + 16'h1000;

  cci_demod_sincos u_sincos (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase_now),
    .cos   (derotate_cos),
    .sin   (derotate_sin)
  );

  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      top_i[k] = ffe_i[0][k][15:4];
      top_q[k] = ffe_q[0][k][15:4];
    end
  end

  always_comb begin
    s1_next.valid      = shift && prev_active[slot];
    s1_next.carrier    = slot;
    s1_next.train      = decided_n < 12'd64;
    s1_next.first      = decided_n == 12'd0;
    s1_next.data       = decided_n >= 12'd64;
    s1_next.data_first = decided_n == 12'd64;
    s1_next.last       = prev_last[slot];
    s1_next.update     = shift && prev_active[slot] && !window_clip && !start;
    s1_next.vmod       = ctx_vmod[slot];
    s1_next.psel       = ctx_psel[slot];
    s1_next.index      = decided_n[5:0];
    s1_next.mu_ffe     = (decided_n < 12'd64) ? decided_mu[3:0] : decided_mu[7:4];
    s1_next.mu_dfe     = decided_mu[11:8];
    s1_next.sector     = phase_rounded[15:13];
    for (int k = 0; k < FFE_TAPS; k++) begin
      s1_next.negative_i[k] = z_i[k][9];
      s1_next.negative_q[k] = z_q[k][9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_i[g] <= '0;
        group_q[g] <= '0;
      end
      for (int k = 0; k < DFE_TAPS; k++) begin
        dfe_re[k]   <= '0;
        dfe_im[k]   <= '0;
        dfe_code[k] <= '0;
      end
    end else begin
      s1 <= s1_next;
      for (int g = 0; g < GROUPS; g++) begin
        group_i[g] <= top_i[2*g] * z_i[2*g] - top_q[2*g] * z_q[2*g]
                    + top_i[2*g+1] * z_i[2*g+1] - top_q[2*g+1] * z_q[2*g+1];
        group_q[g] <= top_i[2*g] * z_q[2*g] + top_q[2*g] * z_i[2*g]
                    + top_i[2*g+1] * z_q[2*g+1] + top_q[2*g+1] * z_i[2*g+1];
      end
      for (int k = 0; k < DFE_TAPS; k++) begin
        dfe_re[k]   <= dfe_i[1][k] * hist_i[s1.carrier][k] - dfe_q[1][k] * hist_q[s1.carrier][k];
        dfe_im[k]   <= dfe_i[1][k] * hist_q[s1.carrier][k] + dfe_q[1][k] * hist_i[s1.carrier][k];
        dfe_code[k] <= hist_code[s1.carrier][k];
      end
    end
  end

  // ==========================================================================
  // Sums
  // ==========================================================================
  slot_t              s2;
  logic [1:0]         s2_known;
  logic signed [11:0] ffe_out_i;
  logic signed [11:0] ffe_out_q;
  logic signed [19:0] feedback_i;
  logic signed [19:0] feedback_q;
  logic signed [30:0] dfe_sum_i;
  logic signed [30:0] dfe_sum_q;
  logic signed [25:0] ffe_sum_i;
  logic signed [25:0] ffe_sum_q;

  always_comb begin
    ffe_sum_i = '0;
    ffe_sum_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      ffe_sum_i = ffe_sum_i + 26'(group_i[g]);
      ffe_sum_q = ffe_sum_q + 26'(group_q[g]);
    end
  end

  always_comb begin
    dfe_sum_i = '0;
    dfe_sum_q = '0;
    for (int k = 0; k < DFE_TAPS; k++) begin
      dfe_sum_i = dfe_sum_i + 31'(row_main(dfe_re[k], dfe_code[k])) - 31'(row_minus(dfe_re[k], dfe_code[k]))
                + 31'(row_plus(dfe_re[k], dfe_code[k]));
      dfe_sum_q = dfe_sum_q + 31'(row_main(dfe_im[k], dfe_code[k])) - 31'(row_minus(dfe_im[k], dfe_code[k]))
                + 31'(row_plus(dfe_im[k], dfe_code[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2         <= '0;
      s2_known   <= '0;
      ffe_out_i  <= '0;
      ffe_out_q  <= '0;
    end else begin
      s2         <= s1;
      s2_known   <= cci_preamble(s1.psel, {1'b0, s1.index});
      ffe_out_i  <= sat12(ffe_sum_i[25:5]);
      ffe_out_q  <= sat12(ffe_sum_q[25:5]);
    end
  end

  // ==========================================================================
  // Derotation
  // ==========================================================================
  slot_t              sr;
  logic [1:0]         sr_known;
  logic signed [9:0]  rotate_cos;
  logic signed [9:0]  rotate_sin;
  logic signed [21:0] product_ic;
  logic signed [21:0] product_qs;
  logic signed [21:0] product_qc;
  logic signed [21:0] product_is;

  assign rotate_cos = derotate_cos[11:2];
  assign rotate_sin = derotate_sin[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr         <= '0;
      sr_known   <= '0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      feedback_i <= '0;
      feedback_q <= '0;
    end else begin
      sr         <= s2;
      sr_known   <= s2_known;
      product_ic <= ffe_out_i * rotate_cos;
      product_qs <= ffe_out_q * rotate_sin;
      product_qc <= ffe_out_q * rotate_cos;
      product_is <= ffe_out_i * rotate_sin;
      feedback_i <= dfe_sum_i[30:11];
      feedback_q <= dfe_sum_q[30:11];
    end
  end

  // ==========================================================================
  // Feedback subtraction
  // ==========================================================================
  slot_t              s3;
  logic [1:0]         s3_known;
  logic signed [11:0] eq_i;
  logic signed [11:0] eq_q;
  logic signed [14:0] raw_i;
  logic signed [14:0] raw_q;
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;

  // A turned 64-QAM corner can exceed 511 q ahead of the derotation, so the
  // FFE output keeps 12 bits and the only saturation is the one below.
  assign rotated_i = product_ic + product_qs;
  assign rotated_q = product_qc - product_is;
  assign raw_i     = 15'($signed(rotated_i[21:8])) - 15'(sat14(feedback_i));
  assign raw_q     = 15'($signed(rotated_q[21:8])) - 15'(sat14(feedback_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3       <= '0;
      s3_known <= '0;
      eq_i     <= '0;
      eq_q     <= '0;
    end else begin
      s3       <= sr;
      s3_known <= sr_known;
      eq_i     <= sat12_short(raw_i);
      eq_q     <= sat12_short(raw_q);
    end
  end

  // ==========================================================================
  // Slicer
  // ==========================================================================
  slot_t              s4;
  logic signed [3:0]  decision_i;
  logic signed [3:0]  decision_q;
  logic [1:0]         decision_code;
  logic signed [11:0] sliced_i;
  logic signed [11:0] sliced_q;
  logic signed [9:0]  dec_i;
  logic signed [9:0]  dec_q;
  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;

  // Preamble bit 0 is +1, bit 1 is -1.
  always_comb begin
    decision_code = spacing_code(s3.train, s3.vmod);
    if (s3.train) begin
      decision_i = s3_known[0] ? -4'sd1 : 4'sd1;
      decision_q = s3_known[1] ? -4'sd1 : 4'sd1;
    end else begin
      decision_i = slice(eq_i, s3.vmod);
      decision_q = slice(eq_q, s3.vmod);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4       <= '0;
      level_i  <= '0;
      level_q  <= '0;
      sliced_i <= '0;
      sliced_q <= '0;
      dec_i    <= '0;
      dec_q    <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int h = 0; h <= DFE_TAPS; h++) begin
          hist_i[c][h]    <= '0;
          hist_q[c][h]    <= '0;
          hist_code[c][h] <= '0;
        end
      end
    end else begin
      s4        <= s3;
      s4.update <= s3.update && !start;
      level_i   <= decision_i;
      level_q   <= decision_q;
      sliced_i <= eq_i;
      sliced_q <= eq_q;
      dec_i    <= level_value(decision_i, decision_code);
      dec_q    <= level_value(decision_q, decision_code);
      if (s3.valid) begin
        hist_i[s3.carrier][0]    <= decision_i;
        hist_q[s3.carrier][0]    <= decision_q;
        hist_code[s3.carrier][0] <= decision_code;
        for (int h = 1; h <= DFE_TAPS; h++) begin
          hist_i[s3.carrier][h]    <= s3.first ? 4'sd0 : hist_i[s3.carrier][h-1];
          hist_q[s3.carrier][h]    <= s3.first ? 4'sd0 : hist_q[s3.carrier][h-1];
          hist_code[s3.carrier][h] <= hist_code[s3.carrier][h-1];
        end
      end
    end
  end

  // ==========================================================================
  // Error and soft demapper
  // ==========================================================================
  // The error scaled by the data spacing is formed here for the feedback
  // gradients. A burst start has already cancelled the update still in
  // flight for the carrier's previous slot, which would land on the freshly
  // loaded taps.
  slot_t              s5;
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic signed [20:0] scaled_error_i;
  logic signed [20:0] scaled_error_q;
  logic [1:0]         data_code;
  logic [29:0]        llr;

  assign data_code = spacing_code(1'b0, s4.vmod);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5             <= '0;
      error_i        <= '0;
      error_q        <= '0;
      scaled_error_i <= '0;
      scaled_error_q <= '0;
    end else begin
      s5             <= s4;
      error_i        <= 13'(dec_i) - 13'(sliced_i);
      error_q        <= 13'(dec_q) - 13'(sliced_q);
      scaled_error_i <= 21'(row_main(21'(dec_i), data_code) - row_minus(21'(dec_i), data_code)
                          + row_plus(21'(dec_i), data_code) - row_main(21'(sliced_i), data_code)
                          + row_minus(21'(sliced_i), data_code) - row_plus(21'(sliced_i), data_code));
      scaled_error_q <= 21'(row_main(21'(dec_q), data_code) - row_minus(21'(dec_q), data_code)
                          + row_plus(21'(dec_q), data_code) - row_main(21'(sliced_q), data_code)
                          + row_minus(21'(sliced_q), data_code) - row_plus(21'(sliced_q), data_code));
    end
  end

  // Phase detector, the sign of Im(y conj(d)) on the decision levels
  logic signed [16:0] phase_error;
  logic               phase_ahead;
  logic               phase_behind;

  assign phase_error = 17'(sliced_q) * 17'(level_i) - 17'(sliced_i) * 17'(level_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ahead  <= 1'b0;
      phase_behind <= 1'b0;
    end else begin
      phase_ahead  <= !phase_error[16] && (phase_error != 17'sd0);
      phase_behind <= phase_error[16];
    end
  end

  // ==========================================================================
  // Phase and frequency update
  // ==========================================================================
  // Proportional step of 64 phase units and an integral step of one unit
  // per symbol. A burst's first symbol restarts both from zero.
  localparam logic [15:0] PHASE_STEP = 16'd64;

  logic [15:0]       phase_base;
  logic signed [7:0] freq_base;
  logic [15:0]       phase_step;
  logic signed [8:0] freq_next;

  assign phase_base = s5.first ? 16'd0 : carrier_phase[s5.carrier] + 16'(carrier_freq[s5.carrier]);
  assign freq_base  = s5.first ? 8'sd0 : carrier_freq[s5.carrier];
  assign phase_step = phase_ahead ? PHASE_STEP : (phase_behind ? -PHASE_STEP : 16'd0);
  assign freq_next  = 9'(freq_base) + (phase_ahead ? 9'sd1 : 9'sd0) - (phase_behind ? 9'sd1 : 9'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_phase[c] <= '0;
        carrier_freq[c]  <= '0;
      end
    end else if (s5.valid) begin
      carrier_phase[s5.carrier] <= phase_base + phase_step;
      if (freq_next > 9'sd127) begin
        carrier_freq[s5.carrier] <= 8'sd127;
      end else if (freq_next < -9'sd127) begin
        carrier_freq[s5.carrier] <= -8'sd127;
      end else begin
        carrier_freq[s5.carrier] <= freq_next[7:0];
      end
    end
  end

  cci_soft_demap u_demap (
    .clk   (clk),
    .rst_n (rst_n),
    .eq_i  (sliced_i),
    .eq_q  (sliced_q),
    .vmod  (s4.vmod),
    .llr   (llr)
  );

  // ==========================================================================
  // LLR packer
  // ==========================================================================
  cci_llr_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .carrier    (s5.carrier),
    .llr_valid  (s5.valid && s5.data),
    .llr_first  (s5.data_first),
    .llr_last   (s5.last),
    .vmod       (s5.vmod),
    .llr        (llr),
    .pk_valid   (pk_valid),
    .pk_carrier (pk_carrier),
    .pk_data    (pk_data),
    .pk_last    (pk_last)
  );

  // ==========================================================================
  // Gradients
  // ==========================================================================
  // FFE taps move by the error times the conjugate sign of their sample,
  // so only the two sums e_i + e_q and e_i - e_q are needed. Feedback
  // gradients multiply the spaced error by the conjugate decision level.
  slot_t              s6;
  logic signed [13:0] error_sum;
  logic signed [13:0] error_difference;
  logic signed [22:0] fbgrad_i [DFE_TAPS];
  logic signed [22:0] fbgrad_q [DFE_TAPS];
  logic signed [20:0] tap_error_i [DFE_TAPS];
  logic signed [20:0] tap_error_q [DFE_TAPS];

  // The FFE sees the samples ahead of the derotator, so its error is turned
  // back by the symbol's phase, rounded to 45 degrees. An odd sector leaves
  // the sums as sqrt(2) times one component, taken as 1.375.
  logic signed [13:0] turned_i;
  logic signed [13:0] turned_q;
  logic signed [13:0] rotated_sum;
  logic signed [13:0] rotated_difference;

  always_comb begin
    case (s5.sector[2:1])
      2'd0: begin
        turned_i = 14'(error_i);
        turned_q = 14'(error_q);
      end
      2'd1: begin
        turned_i = -14'(error_q);
        turned_q = 14'(error_i);
      end
      2'd2: begin
        turned_i = -14'(error_i);
        turned_q = -14'(error_q);
      end
      default: begin
        turned_i = 14'(error_q);
        turned_q = -14'(error_i);
      end
    endcase
    if (s5.sector[0]) begin
      rotated_sum        = turned_i + (turned_i >>> 2) + (turned_i >>> 3);
      rotated_difference = -(turned_q + (turned_q >>> 2) + (turned_q >>> 3));
    end else begin
      rotated_sum        = turned_i + turned_q;
      rotated_difference = turned_i - turned_q;
    end
  end

  always_comb begin
    for (int k = 0; k < DFE_TAPS; k++) begin
      if (hist_code[s5.carrier][k+1] == 2'd0) begin
        tap_error_i[k] = 21'(error_i) <<< 8;
        tap_error_q[k] = 21'(error_q) <<< 8;
      end else begin
        tap_error_i[k] = scaled_error_i;
        tap_error_q[k] = scaled_error_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6               <= '0;
      error_sum        <= '0;
      error_difference <= '0;
      for (int k = 0; k < DFE_TAPS; k++) begin
        fbgrad_i[k] <= '0;
        fbgrad_q[k] <= '0;
      end
    end else begin
      s6               <= s5;
      error_sum        <= rotated_sum;
      error_difference <= rotated_difference;
      for (int k = 0; k < DFE_TAPS; k++) begin
        fbgrad_i[k] <= tap_error_i[k] * hist_i[s5.carrier][k+1] + tap_error_q[k] * hist_q[s5.carrier][k+1];
        fbgrad_q[k] <= tap_error_q[k] * hist_i[s5.carrier][k+1] - tap_error_i[k] * hist_q[s5.carrier][k+1];
      end
    end
  end

  // ==========================================================================
  // Tap update
  // ==========================================================================
  // With s = e_i + e_q and d = e_i - e_q, a sample of signs (+,+) moves
  // its tap by (s, -d), (+,-) by (d, s), (-,+) by (-d, -s) and (-,-) by
  // (-s, d). Each negation comes before the shift, as the floor demands.
  logic signed [13:0] step_sum;
  logic signed [13:0] step_sum_negated;
  logic signed [13:0] step_difference;
  logic signed [13:0] step_difference_negated;
  logic signed [13:0] step_ffe_i [FFE_TAPS];
  logic signed [13:0] step_ffe_q [FFE_TAPS];
  logic signed [22:0] step_dfe_i [DFE_TAPS];
  logic signed [22:0] step_dfe_q [DFE_TAPS];

  // The half step reaches 2^14 at a shift of 15, so the rounded sums are
  // formed in 16 bits to keep it clear of the sign bit.
  logic signed [15:0] half_ffe;

  assign half_ffe = (s6.mu_ffe == 4'd0) ? 16'sd0 : 16'(16'sd1 <<< (s6.mu_ffe - 4'd1));

  always_comb begin
    step_sum                = 14'((16'(error_sum) + half_ffe) >>> s6.mu_ffe);
    step_sum_negated        = 14'((half_ffe - 16'(error_sum)) >>> s6.mu_ffe);
    step_difference         = 14'((16'(error_difference) + half_ffe) >>> s6.mu_ffe);
    step_difference_negated = 14'((half_ffe - 16'(error_difference)) >>> s6.mu_ffe);
    for (int k = 0; k < FFE_TAPS; k++) begin
      case ({s6.negative_i[k], s6.negative_q[k]})
        2'b00: begin
          step_ffe_i[k] = step_sum;
          step_ffe_q[k] = step_difference_negated;
        end
        2'b01: begin
          step_ffe_i[k] = step_difference;
          step_ffe_q[k] = step_sum;
        end
        2'b10: begin
          step_ffe_i[k] = step_difference_negated;
          step_ffe_q[k] = step_sum_negated;
        end
        default: begin
          step_ffe_i[k] = step_sum_negated;
          step_ffe_q[k] = step_difference;
        end
      endcase
    end
    for (int k = 0; k < DFE_TAPS; k++) begin
      step_dfe_i[k] = fbgrad_i[k] >>> s6.mu_dfe;
      step_dfe_q[k] = fbgrad_q[k] >>> s6.mu_dfe;
    end
  end

  // The feedback taps are subtracted from the FFE output, so their
  // gradient enters with the opposite sign.
  always_comb begin
    for (int k = 0; k < FFE_TAPS; k++) begin
      ffe_next_i[k] = ffe_i[3][k];
      ffe_next_q[k] = ffe_q[3][k];
      if (s6.update) begin
        ffe_next_i[k] = sat16(25'(ffe_i[3][k]) + 25'(step_ffe_i[k]));
        ffe_next_q[k] = sat16(25'(ffe_q[3][k]) + 25'(step_ffe_q[k]));
      end
    end
    for (int k = 0; k < DFE_TAPS; k++) begin
      dfe_next_i[k] = dfe_i[3][k];
      dfe_next_q[k] = dfe_q[3][k];
      if (s6.update) begin
        dfe_next_i[k] = sat16(25'(dfe_i[3][k]) - 25'(step_dfe_i[k]));
        dfe_next_q[k] = sat16(25'(dfe_q[3][k]) - 25'(step_dfe_q[k]));
      end
    end
  end

endmodule
