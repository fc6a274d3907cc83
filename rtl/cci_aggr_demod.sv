// ============================================================================
// cci_aggr_demod.sv : aggressor NCO, phase loop, derotator, FFE and LMS
// ============================================================================
module cci_aggr_demod
  import cci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cci_sym_t             aggr_sym,
  input  cci_desc_t            aggr_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  cci_acq_t [3:0]       acq,
  input  logic [7:0]           mu_aggr,
  output cci_dec_t             dec
);

  localparam int TAPS = 8;

  // ==========================================================================
  // NCO and per-carrier burst state (stage N)
  // ==========================================================================
  logic [3:0][15:0] nco_phase;
  logic [3:0][15:0] nco_step;
  logic [3:0][7:0]  loop_freq;
  logic [3:0]       burst_tag;
  logic [3:0][1:0]  burst_mod;
  logic [3:0]       burst_psel;
  logic [3:0][3:0]  burst_mu_preamble;
  logic [3:0][3:0]  burst_mu_data;
  logic [3:0][11:0] prev_n;
  logic [3:0]       prev_active;
  logic [3:0][15:0] prev_phase;
  logic [3:0][2:0]  prev_clip;

  logic [1:0]  carrier;
  logic [15:0] fa_start;
  logic [15:0] phase_now;
  logic [15:0] half_now;
  logic [15:0] step_now;

  assign carrier   = aggr_sym.carrier;
  assign fa_start  = acq[carrier].fa;
  assign phase_now = aggr_sym.start ? 16'd0 : nco_phase[carrier];
  assign step_now  = aggr_sym.start ? fa_start : nco_step[carrier];
  assign half_now  = phase_now + {step_now[15], step_now[15:1]};

  // Loop correction of one decided symbol (stage R2, below)
  logic        loop_valid;
  logic [1:0]  loop_carrier;
  logic [15:0] loop_kick;
  logic        loop_moves;
  logic        loop_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase         <= '0;
      nco_step          <= '0;
      loop_freq         <= '0;
      burst_tag         <= '0;
      burst_mod         <= '0;
      burst_psel        <= '0;
      burst_mu_preamble <= '0;
      burst_mu_data     <= '0;
      prev_n            <= '0;
      prev_active       <= '0;
      prev_phase        <= '0;
      prev_clip         <= '0;
    end else begin
      // Stage R2 serves carrier k three cycles after stage N has, so the
      // two never write the same carrier in one cycle.
      if (loop_valid) begin
        nco_phase[loop_carrier] <= nco_phase[loop_carrier] + loop_kick;
        if (loop_moves) begin
          loop_freq[loop_carrier] <= loop_freq[loop_carrier] + (loop_up ? 8'd1 : 8'hFF);
          nco_step[loop_carrier]  <= nco_step[loop_carrier] + (loop_up ? 16'd1 : 16'hFFFF);
        end
      end
      if (aggr_sym.valid) begin
        nco_phase[carrier]   <= phase_now + step_now;
        nco_step[carrier]    <= step_now;
        prev_n[carrier]      <= aggr_sym.n;
        prev_active[carrier] <= aggr_sym.aggr_active;
        prev_phase[carrier]  <= phase_now;
        prev_clip[carrier]   <= aggr_sym.start ? {2'b00, aggr_sym.clip} : {prev_clip[carrier][1:0], aggr_sym.clip};
        if (aggr_sym.start) begin
          loop_freq[carrier]         <= '0;
          burst_tag[carrier]         <= ~burst_tag[carrier];
          burst_mod[carrier]         <= aggr_desc.amod;
          burst_psel[carrier]        <= aggr_desc.psel;
          burst_mu_preamble[carrier] <= mu_aggr[3:0];
          burst_mu_data[carrier]     <= mu_aggr[7:4];
        end
      end
    end
  end

  // ---- decided symbol m-1 --------------------------------------------------
  // The slot of symbol m decides symbol m-1 with the parameters of the burst
  // that m-1 belongs to, so the burst registers are read before a start loads them.
  typedef struct packed {
    logic        valid;
    logic [1:0]  carrier;
    logic        start;
    logic [11:0] n;
    logic        active;
    logic        tag;
    logic [1:0]  data_mod;
    logic        training;
    logic [1:0]  training_bits;
    logic [1:0]  mod;
    logic [3:0]  mu;
    logic        frozen;
    logic [15:0] phase;
  } meta_t;

  meta_t meta_now;
  logic  window_clipped;
  logic  decided_training;

  assign window_clipped   = aggr_sym.clip | (|prev_clip[carrier]);
  assign decided_training = (prev_n[carrier] < 12'(PREAMBLE_LEN));

  always_comb begin
    meta_now.valid         = aggr_sym.valid;
    meta_now.carrier       = carrier;
    meta_now.start         = aggr_sym.start;
    meta_now.n             = prev_n[carrier];
    meta_now.active        = prev_active[carrier];
    meta_now.tag           = burst_tag[carrier];
    meta_now.data_mod      = burst_mod[carrier];
    meta_now.training      = decided_training;
    meta_now.training_bits = cci_preamble(~burst_psel[carrier], prev_n[carrier][6:0]);
    meta_now.mod           = decided_training ? MOD_QPSK : burst_mod[carrier];
    meta_now.mu            = decided_training ? burst_mu_preamble[carrier] : burst_mu_data[carrier];
    meta_now.frozen        = window_clipped | ~prev_active[carrier];
    meta_now.phase         = prev_phase[carrier];
  end

  // ---- stage N registers ---------------------------------------------------
  meta_t              meta_n;
  logic [15:0]        phase_s0;
  logic [15:0]        phase_s1;
  logic signed [7:0]  sample_n [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n      <= '0;
      phase_s0    <= '0;
      phase_s1    <= '0;
      sample_n[0] <= '0;
      sample_n[1] <= '0;
      sample_n[2] <= '0;
      sample_n[3] <= '0;
    end else begin
      meta_n      <= meta_now;
      phase_s0    <= phase_now;
      phase_s1    <= half_now;
      sample_n[0] <= aggr_sym.s0i;
      sample_n[1] <= aggr_sym.s0q;
      sample_n[2] <= aggr_sym.s1i;
      sample_n[3] <= aggr_sym.s1q;
    end
  end

  // ==========================================================================
  // Derotator (sine table, then D1 and D2)
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] cos_s0;
  logic signed [11:0] sin_s0;
  logic signed [11:0] cos_s1;
  logic signed [11:0] sin_s1;
  /* verilator lint_on UNUSEDSIGNAL */

  cci_demod_sincos u_sincos_s0 (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase_s0),
    .cos   (cos_s0),
    .sin   (sin_s0)
  );

  cci_demod_sincos u_sincos_s1 (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phase_s1),
    .cos   (cos_s1),
    .sin   (sin_s1)
  );

  // ---- align samples and burst data with the table -------------------------
  meta_t             meta_t1;
  meta_t             meta_t2;
  logic signed [7:0] sample_t1 [4];
  logic signed [7:0] sample_t2 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_t1 <= '0;
      meta_t2 <= '0;
      for (int i = 0; i < 4; i++) begin
        sample_t1[i] <= '0;
        sample_t2[i] <= '0;
      end
    end else begin
      meta_t1 <= meta_n;
      meta_t2 <= meta_t1;
      for (int i = 0; i < 4; i++) begin
        sample_t1[i] <= sample_n[i];
        sample_t2[i] <= sample_t1[i];
      end
    end
  end

  // ---- complex products with e^-j phase --------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] rot0_i;
  logic signed [18:0] rot0_q;
  logic signed [18:0] rot1_i;
  logic signed [18:0] rot1_q;
  /* verilator lint_on UNUSEDSIGNAL */

  cci_cmul #(.WIDTH_A(8), .WIDTH_B(10), .CONJUGATE(1'b1)) u_rotate_s0 (
    .clk   (clk),
    .rst_n (rst_n),
    .a_i   (sample_t2[0]),
    .a_q   (sample_t2[1]),
    .b_i   (cos_s0[10:1]),
    .b_q   (sin_s0[10:1]),
    .p_i   (rot0_i),
    .p_q   (rot0_q)
  );

  cci_cmul #(.WIDTH_A(8), .WIDTH_B(10), .CONJUGATE(1'b1)) u_rotate_s1 (
    .clk   (clk),
    .rst_n (rst_n),
    .a_i   (sample_t2[2]),
    .a_q   (sample_t2[3]),
    .b_i   (cos_s1[10:1]),
    .b_q   (sin_s1[10:1]),
    .p_i   (rot1_i),
    .p_q   (rot1_q)
  );

  meta_t meta_d1;
  meta_t meta_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_d1 <= '0;
      meta_d2 <= '0;
    end else begin
      meta_d1 <= meta_t2;
      meta_d2 <= meta_d1;
    end
  end

  // ==========================================================================
  // Delay line (stage L)
  // ==========================================================================
  // A product is at most 127 x 511 x 2 in magnitude with 1.0 = 512, so the
  // rounded sample in input steps fits 10 bits without saturation.
  function automatic logic signed [9:0] round_sample(input logic signed [18:0] product);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    rounded = product + 19'sd256;
    return rounded[18:9];
  endfunction

  logic signed [9:0] derot_i [2];
  logic signed [9:0] derot_q [2];

  assign derot_i[0] = round_sample(rot1_i);
  assign derot_q[0] = round_sample(rot1_q);
  assign derot_i[1] = round_sample(rot0_i);
  assign derot_q[1] = round_sample(rot0_q);

  meta_t meta_l;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_l <= '0;
    end else begin
      meta_l <= meta_d2;
    end
  end

  // The line rotates through four banks with the carriers, so the head bank
  // always holds the window of the carrier in F1 and needs no selection. An
  // invalid slot passes its line on unshifted. A burst start keeps only its
  // own word, so that no sample turned by an earlier burst's NCO reaches the
  // new burst.
  logic signed [7:0][9:0] window_i;
  logic signed [7:0][9:0] window_q;
  logic [2:0][5:0][9:0]   line_i;
  logic [2:0][5:0][9:0]   line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
      line_i   <= '0;
      line_q   <= '0;
    end else begin
      window_i <= {line_i[2], derot_i[1], derot_i[0]};
      window_q <= {line_q[2], derot_q[1], derot_q[0]};
      if (meta_l.valid && meta_l.start) begin
        line_i[0] <= {40'sd0, window_i[1:0]};
        line_q[0] <= {40'sd0, window_q[1:0]};
      end else begin
        line_i[0] <= meta_l.valid ? window_i[5:0] : window_i[7:2];
        line_q[0] <= meta_l.valid ? window_q[5:0] : window_q[7:2];
      end
      line_i[1] <= line_i[0];
      line_q[1] <= line_q[0];
      line_i[2] <= line_i[1];
      line_q[2] <= line_q[1];
    end
  end

  // ==========================================================================
  // Tap loop F1, F2, S, U
  // ==========================================================================
  // Every carrier's taps move one bank per cycle with its symbol. U writes the
  // updated taps into the F1 bank, which that carrier reaches again four cycles
  // later.
  logic signed [7:0][15:0] tap_f1_i;
  logic signed [7:0][15:0] tap_f1_q;
  logic signed [15:0] tap_f2_i [TAPS];
  logic signed [15:0] tap_f2_q [TAPS];
  logic signed [15:0] tap_s_i  [TAPS];
  logic signed [15:0] tap_s_q  [TAPS];
  logic signed [15:0] tap_u_i  [TAPS];
  logic signed [15:0] tap_u_q  [TAPS];

  // ---- F1 and F2: FFE ----------------------------------------------------------
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  cci_demod_ffe u_ffe (
    .clk      (clk),
    .rst_n    (rst_n),
    .tap_i    (tap_f1_i),
    .tap_q    (tap_f1_q),
    .sample_i (window_i),
    .sample_q (window_q),
    .y_i      (y_i),
    .y_q      (y_q)
  );

  meta_t           meta_f1;
  meta_t           meta_f2;
  logic [TAPS-1:0] sign_f1_i;
  logic [TAPS-1:0] sign_f1_q;
  logic [TAPS-1:0] sign_f2_i;
  logic [TAPS-1:0] sign_f2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_f1   <= '0;
      meta_f2   <= '0;
      sign_f1_i <= '0;
      sign_f1_q <= '0;
      sign_f2_i <= '0;
      sign_f2_q <= '0;
    end else begin
      meta_f1 <= meta_l;
      meta_f2 <= meta_f1;
      for (int k = 0; k < TAPS; k++) begin
        sign_f1_i[k] <= window_i[k][9];
        sign_f1_q[k] <= window_q[k][9];
      end
      sign_f2_i <= sign_f1_i;
      sign_f2_q <= sign_f1_q;
    end
  end

  // ---- S: slicer and error ---------------------------------------------------
  function automatic logic signed [3:0] slice(input logic signed [11:0] y, input logic [1:0] modulation);
    logic signed [3:0] level;
    case (modulation)
      MOD_QAM16: begin
        if (y >= 12'sd228) begin
          level = 4'sd3;
        end else if (y >= 12'sd0) begin
          level = 4'sd1;
        end else if (y >= -12'sd228) begin
          level = -4'sd1;
        end else begin
          level = -4'sd3;
        end
      end
      MOD_QAM64: begin
        if (y >= 12'sd336) begin
          level = 4'sd7;
        end else if (y >= 12'sd224) begin
          level = 4'sd5;
        end else if (y >= 12'sd112) begin
          level = 4'sd3;
        end else if (y >= 12'sd0) begin
          level = 4'sd1;
        end else if (y >= -12'sd112) begin
          level = -4'sd1;
        end else if (y >= -12'sd224) begin
          level = -4'sd3;
        end else if (y >= -12'sd336) begin
          level = -4'sd5;
        end else begin
          level = -4'sd7;
        end
      end
      default: begin
        level = y[11] ? -4'sd1 : 4'sd1;
      end
    endcase
    return level;
  endfunction

  function automatic logic signed [9:0] grid_value(input logic signed [3:0] level, input logic [1:0] modulation);
    logic signed [9:0] value;
    case (modulation)
      MOD_QAM16: value = 10'(level * 10'(SPACING_QAM16));
      MOD_QAM64: value = 10'(level * 10'(SPACING_QAM64));
      default:   value = level[3] ? -10'(SPACING_QPSK) : 10'(SPACING_QPSK);
    endcase
    return value;
  endfunction

  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic signed [9:0]  decision_i;
  logic signed [9:0]  decision_q;
  logic signed [13:0] sum_y;
  logic signed [13:0] diff_y;
  logic signed [13:0] sum_d;
  logic signed [13:0] diff_d;

  always_comb begin
    if (meta_f2.training) begin
      level_i = meta_f2.training_bits[0] ? -4'sd1 : 4'sd1;
      level_q = meta_f2.training_bits[1] ? -4'sd1 : 4'sd1;
    end else begin
      level_i = slice(y_i, meta_f2.mod);
      level_q = slice(y_q, meta_f2.mod);
    end
    decision_i = grid_value(level_i, meta_f2.mod);
    decision_q = grid_value(level_q, meta_f2.mod);
    sum_y      = 14'(y_i) + 14'(y_q);
    diff_y     = 14'(y_i) - 14'(y_q);
    sum_d      = 14'(decision_i) + 14'(decision_q);
    diff_d     = 14'(decision_i) - 14'(decision_q);
  end

  // The update needs only (e_i + e_q) and (e_i - e_q) with either sign, so
  // the four are formed here from the decision and output sums.
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t              meta_s;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] err_sum;
  logic signed [15:0] err_sum_neg;
  logic signed [15:0] err_diff;
  logic signed [15:0] err_diff_neg;
  logic [TAPS-1:0]    sign_s_i;
  logic [TAPS-1:0]    sign_s_q;
  logic signed [11:0] y_s_i;
  logic signed [11:0] y_s_q;
  logic signed [3:0]  level_s_i;
  logic signed [3:0]  level_s_q;

  // A plain arithmetic shift would floor every small negative step to -1 and
  // walk the taps, so half a step is added ahead of the shift in U. The half
  // step reaches 2^14 at a shift of 15, so the sums are two bits wider than
  // the error to hold it without overflow.
  logic signed [15:0] half_step;

  assign half_step = (meta_f2.mu == 4'd0) ? 16'sd0 : 16'(16'sd1 <<< (meta_f2.mu - 4'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_s       <= '0;
      err_sum      <= '0;
      err_sum_neg  <= '0;
      err_diff     <= '0;
      err_diff_neg <= '0;
      sign_s_i     <= '0;
      sign_s_q     <= '0;
      y_s_i        <= '0;
      y_s_q        <= '0;
      level_s_i    <= '0;
      level_s_q    <= '0;
      dec          <= '0;
    end else begin
      meta_s       <= meta_f2;
      err_sum      <= 16'(sum_d) - 16'(sum_y) + half_step;
      err_sum_neg  <= 16'(sum_y) - 16'(sum_d) + half_step;
      err_diff     <= 16'(diff_d) - 16'(diff_y) + half_step;
      err_diff_neg <= 16'(diff_y) - 16'(diff_d) + half_step;
      sign_s_i     <= sign_f2_i;
      sign_s_q     <= sign_f2_q;
      y_s_i        <= y_i;
      y_s_q        <= y_q;
      level_s_i    <= level_i;
      level_s_q    <= level_q;
      dec.valid    <= meta_f2.valid;
      dec.carrier  <= meta_f2.carrier;
      dec.active   <= meta_f2.active;
      dec.tag      <= meta_f2.tag;
      dec.n        <= meta_f2.n;
      dec.level_i  <= meta_f2.active ? level_i : 4'sd0;
      dec.level_q  <= meta_f2.active ? level_q : 4'sd0;
      dec.mod      <= meta_f2.mod;
      dec.data_mod <= meta_f2.data_mod;
      dec.phase    <= meta_f2.phase;
    end
  end

  // ---- U: sign-data update ---------------------------------------------------
  logic signed [13:0] step_sum;
  logic signed [13:0] step_sum_neg;
  logic signed [13:0] step_diff;
  logic signed [13:0] step_diff_neg;

  assign step_sum      = 14'(err_sum >>> meta_s.mu);
  assign step_sum_neg  = 14'(err_sum_neg >>> meta_s.mu);
  assign step_diff     = 14'(err_diff >>> meta_s.mu);
  assign step_diff_neg = 14'(err_diff_neg >>> meta_s.mu);

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [13:0] delta_i [TAPS];
  logic signed [13:0] delta_q [TAPS];
  logic               update;
  logic               load_start;

  assign update     = meta_s.valid & ~meta_s.frozen & ~meta_s.start;
  assign load_start = meta_s.valid & meta_s.start;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      case ({sign_s_i[k], sign_s_q[k]})
        2'b00: begin
          delta_i[k] = step_sum;
          delta_q[k] = step_diff_neg;
        end
        2'b01: begin
          delta_i[k] = step_diff;
          delta_q[k] = step_sum;
        end
        2'b10: begin
          delta_i[k] = step_diff_neg;
          delta_q[k] = step_sum_neg;
        end
        default: begin
          delta_i[k] = step_sum_neg;
          delta_q[k] = step_diff;
        end
      endcase
    end
  end

  // ---- tap banks ---------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_f1_i[k] <= '0;
        tap_f1_q[k] <= '0;
        tap_f2_i[k] <= '0;
        tap_f2_q[k] <= '0;
        tap_s_i[k]  <= '0;
        tap_s_q[k]  <= '0;
        tap_u_i[k]  <= '0;
        tap_u_q[k]  <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        tap_f2_i[k] <= tap_f1_i[k];
        tap_f2_q[k] <= tap_f1_q[k];
        tap_s_i[k]  <= tap_f2_i[k];
        tap_s_q[k]  <= tap_f2_q[k];
        tap_u_i[k]  <= tap_s_i[k];
        tap_u_q[k]  <= tap_s_q[k];
        if (load_start) begin
          tap_f1_i[k] <= (k == 3) ? acq[meta_s.carrier].ainit_i : 16'sd0;
          tap_f1_q[k] <= (k == 3) ? acq[meta_s.carrier].ainit_q : 16'sd0;
        end else if (update) begin
          tap_f1_i[k] <= saturate_16(17'(tap_u_i[k]) + 17'(delta_i[k]));
          tap_f1_q[k] <= saturate_16(17'(tap_u_q[k]) + 17'(delta_q[k]));
        end else begin
          tap_f1_i[k] <= tap_u_i[k];
          tap_f1_q[k] <= tap_u_q[k];
        end
      end
    end
  end

  // ==========================================================================
  // Carrier phase loop (U, R1, R2)
  // ==========================================================================
  // Phase detector, the sign of Im(y conj(d)) on the decision levels, with
  // the products in U and the sign in R1. A decision of an earlier burst of
  // the carrier, whose U stage can follow the next burst's start, leaves the
  // loop alone.
  logic               detect_valid;
  logic [1:0]         detect_carrier;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid   <= 1'b0;
      detect_carrier <= '0;
      product_qi     <= '0;
      product_iq     <= '0;
    end else begin
      detect_valid   <= meta_s.valid & ~meta_s.frozen & (meta_s.tag == burst_tag[meta_s.carrier]);
      detect_carrier <= meta_s.carrier;
      product_qi     <= 16'(y_s_q) * 16'(level_s_i);
      product_iq     <= 16'(y_s_i) * 16'(level_s_q);
    end
  end

  // Proportional step of 64 phase units and an integral step of one unit per
  // symbol. The integral is limited to -127..127 and is held in the NCO step.
  localparam logic [15:0] LOOP_STEP = 16'd64;

  logic signed [16:0] phase_error;
  logic               ahead;
  logic               behind;
  logic signed [7:0]  freq_now;

  assign phase_error = 17'(product_qi) - 17'(product_iq);
  assign ahead       = !phase_error[16] && (phase_error != 17'sd0);
  assign behind      = phase_error[16];
  assign freq_now    = signed'(loop_freq[detect_carrier]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid   <= 1'b0;
      loop_carrier <= '0;
      loop_kick    <= '0;
      loop_moves   <= 1'b0;
      loop_up      <= 1'b0;
    end else begin
      loop_valid   <= detect_valid;
      loop_carrier <= detect_carrier;
      loop_kick    <= ahead ? LOOP_STEP : (behind ? -LOOP_STEP : 16'd0);
      loop_moves   <= (ahead && freq_now != 8'sd127) || (behind && freq_now != -8'sd127);
      loop_up      <= ahead;
    end
  end

endmodule
