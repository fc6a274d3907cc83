// ============================================================================
// cci_recon.sv : cross-sector estimate, subtraction and LMS
// ============================================================================
module cci_recon
  import cci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cci_sym_t             victim_sym,
  input  cci_desc_t            victim_desc,
  input  cci_dec_t             dec,
  input  cci_acq_t [3:0]       acq,
  input  logic [11:0]          mu_recon,
  /* verilator lint_on UNUSEDSIGNAL */
  output cci_clean_t           clean,
  output cci_desc_t            clean_desc
);

  // The loop works in the aggressor's own frame. Victim samples and the
  // preamble reference are turned by -phi ahead of the loop, so the error
  // there is already e^-j phi e, and the cleaned samples are turned by
  // phi - psi behind it. Within rounding this equals rotating the estimate.
  // phi comes from the aggressor's phase loop, so the frame follows the
  // aggressor's drift through the burst.

  localparam int TAPS = 4;

  // The preamble symbols lead the record, so that the older fields keep
  // their bit positions.
  typedef struct packed {
    logic [1:0]  pilot;
    logic [1:0]  pilot_next;
    logic        valid;
    logic [1:0]  carrier;
    logic        start;
    logic        last;
    logic        active;
    logic        tag;
    logic [11:0] n;
    logic        clip;
    logic        use_reference;
    logic [3:0]  mu;
  } meta_t;

  // ==========================================================================
  // Victim NCO and burst state (stage P0)
  // ==========================================================================
  logic [3:0][15:0] psi_phase;
  logic [3:0][15:0] psi_step;
  logic [3:0]       burst_psel;
  logic [3:0][3:0]  burst_mu_preamble;
  logic [3:0][3:0]  burst_mu_data;
  logic [3:0][44:0] burst_desc;
  logic [3:0]       burst_tag;

  // Phase-0 reference gains a_0, a_1 in quarter units
  logic [3:0][1:0][13:0] gain_i;
  logic [3:0][1:0][13:0] gain_q;

  // Tracking updates from stage G2
  logic                  track_valid;
  logic [1:0]            track_carrier;
  logic signed [10:0]    track_step_i [2];
  logic signed [10:0]    track_step_q [2];
  logic                  track_up;
  logic                  track_down;
  logic [15:0]           phase_adjust;
  logic [15:0]           step_adjust;

  logic [1:0]  carrier;
  logic [15:0] psi_now;
  logic [15:0] step_now;
  logic        psel_now;
  logic        preamble_now;
  logic        tag_now;

  assign carrier      = victim_sym.carrier;
  assign psi_now      = victim_sym.start ? 16'd0 : psi_phase[carrier];
  assign step_now     = victim_sym.start ? acq[carrier].fv : psi_step[carrier];
  assign psel_now     = victim_sym.start ? victim_desc.psel : burst_psel[carrier];
  assign preamble_now = (victim_sym.n < 12'(PREAMBLE_LEN));
  assign tag_now      = victim_sym.start ? ~burst_tag[carrier] : burst_tag[carrier];
  assign phase_adjust = track_up ? 16'd64 : (track_down ? -16'd64 : 16'd0);
  assign step_adjust  = track_up ? 16'd4 : (track_down ? -16'd4 : 16'd0);

  // A tracking update of symbol n lands between the reads of n+3 and n+4 of
  // its carrier, so it never meets a read of that carrier, and a burst start
  // read later overrides it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psi_phase         <= '0;
      psi_step          <= '0;
      burst_psel        <= '0;
      burst_mu_preamble <= '0;
      burst_mu_data     <= '0;
      burst_desc        <= '0;
      burst_tag         <= '0;
    end else begin
      if (track_valid) begin
        psi_phase[track_carrier] <= psi_phase[track_carrier] + phase_adjust;
        psi_step[track_carrier]  <= psi_step[track_carrier] + step_adjust;
      end
      if (victim_sym.valid) begin
        psi_phase[carrier] <= psi_now + step_now;
        psi_step[carrier]  <= step_now;
        burst_tag[carrier] <= tag_now;
        if (victim_sym.start) begin
          burst_psel[carrier]        <= victim_desc.psel;
          burst_mu_preamble[carrier] <= mu_recon[3:0];
          burst_mu_data[carrier]     <= mu_recon[11:8];
          burst_desc[carrier]        <= victim_desc;
        end
      end
    end
  end

  function automatic logic [13:0] saturate_14(input logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'sd8191;
    end else if (value < -15'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
      gain_q <= '0;
    end else begin
      if (track_valid) begin
        for (int l = 0; l < 2; l++) begin
          gain_i[track_carrier][l] <= saturate_14(15'($signed(gain_i[track_carrier][l])) + 15'(track_step_i[l]));
          gain_q[track_carrier][l] <= saturate_14(15'($signed(gain_q[track_carrier][l])) + 15'(track_step_q[l]));
        end
      end
      if (victim_sym.valid & victim_sym.start) begin
        for (int l = 0; l < 2; l++) begin
          gain_i[carrier][l] <= {acq[carrier].gv_i[l], 2'b00};
          gain_q[carrier][l] <= {acq[carrier].gv_q[l], 2'b00};
        end
      end
    end
  end

  logic [3:0] mu_now;

  assign mu_now = preamble_now ? (victim_sym.start ? mu_recon[3:0] : burst_mu_preamble[carrier])
                               : burst_mu_data[carrier];

  meta_t             meta_p0;
  logic [15:0]       psi_p0;
  logic signed [7:0] sample_p0 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_p0       <= '0;
      psi_p0        <= '0;
      for (int i = 0; i < 4; i++) begin
        sample_p0[i] <= '0;
      end
    end else begin
      meta_p0.valid     <= victim_sym.valid;
      meta_p0.carrier   <= carrier;
      meta_p0.start     <= victim_sym.start;
      meta_p0.last      <= victim_sym.last;
      meta_p0.active    <= victim_sym.active;
      meta_p0.tag       <= tag_now;
      meta_p0.n         <= victim_sym.n;
      meta_p0.clip      <= victim_sym.clip;
      meta_p0.use_reference <= preamble_now & victim_sym.active;
      meta_p0.mu        <= mu_now;
      meta_p0.pilot     <= cci_preamble(psel_now, victim_sym.n[6:0]);
      meta_p0.pilot_next <= cci_preamble(psel_now, victim_sym.n[6:0] + 7'd1);
      psi_p0            <= psi_now;
      sample_p0[0]      <= victim_sym.s0i;
      sample_p0[1]      <= victim_sym.s0q;
      sample_p0[2]      <= victim_sym.s1i;
      sample_p0[3]      <= victim_sym.s1q;
    end
  end

  // ==========================================================================
  // Aggressor phase and reference (stage P1)
  // ==========================================================================
  // The decision port carries aggressor symbol n of this carrier in this cycle,
  // because the victim stream runs VICTIM_DELAY symbols behind.
  function automatic logic signed [12:0] pilot_term(input logic [11:0] gain, input logic bit_value);
    logic signed [12:0] value;
    value = 13'($signed(gain));
    return bit_value ? -value : value;
  endfunction

  function automatic logic signed [14:0] gain_term(input logic [13:0] gain, input logic bit_value);
    logic signed [14:0] value;
    value = 15'($signed(gain));
    return bit_value ? -value : value;
  endfunction

  meta_t              meta_p1;
  logic [15:0]        phi_p1;
  logic [15:0]        theta_p1;
  logic signed [14:0] ref_i [2];
  logic signed [14:0] ref_q [2];
  logic signed [7:0]  sample_p1 [4];
  /* verilator lint_off UNUSEDSIGNAL */
  cci_acq_t           acq_p0;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0][13:0]   gain_p0_i;
  logic [1:0][13:0]   gain_p0_q;

  assign acq_p0    = acq[meta_p0.carrier];
  assign gain_p0_i = gain_i[meta_p0.carrier];
  assign gain_p0_q = gain_q[meta_p0.carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_p1  <= '0;
      phi_p1   <= '0;
      theta_p1 <= '0;
      for (int p = 0; p < 2; p++) begin
        ref_i[p] <= '0;
        ref_q[p] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        sample_p1[i] <= '0;
      end
    end else begin
      meta_p1  <= meta_p0;
      phi_p1   <= dec.phase;
      theta_p1 <= psi_p0 - dec.phase;
      // a0 x pv[n] + a1 x pv[n+1], pv components +-1
      ref_i[0] <= 15'((17'(gain_term(gain_p0_i[0], meta_p0.pilot[0]))
                     - 17'(gain_term(gain_p0_q[0], meta_p0.pilot[1]))
                     + 17'(gain_term(gain_p0_i[1], meta_p0.pilot_next[0]))
                     - 17'(gain_term(gain_p0_q[1], meta_p0.pilot_next[1]))) >>> 2);
      ref_q[0] <= 15'((17'(gain_term(gain_p0_i[0], meta_p0.pilot[1]))
                     + 17'(gain_term(gain_p0_q[0], meta_p0.pilot[0]))
                     + 17'(gain_term(gain_p0_i[1], meta_p0.pilot_next[1]))
                     + 17'(gain_term(gain_p0_q[1], meta_p0.pilot_next[0]))) >>> 2);

      // g0 x pv[n] + g1 x pv[n+1] with the phase-1 acquisition gains
      ref_i[1] <= 14'(pilot_term(acq_p0.gv_i[2], meta_p0.pilot[0]))
                - 14'(pilot_term(acq_p0.gv_q[2], meta_p0.pilot[1]))
                + 14'(pilot_term(acq_p0.gv_i[3], meta_p0.pilot_next[0]))
                - 14'(pilot_term(acq_p0.gv_q[3], meta_p0.pilot_next[1]));
      ref_q[1] <= 14'(pilot_term(acq_p0.gv_i[2], meta_p0.pilot[1]))
                + 14'(pilot_term(acq_p0.gv_q[2], meta_p0.pilot[0]))
                + 14'(pilot_term(acq_p0.gv_i[3], meta_p0.pilot_next[1]))
                + 14'(pilot_term(acq_p0.gv_q[3], meta_p0.pilot_next[0]));
      for (int i = 0; i < 4; i++) begin
        sample_p1[i] <= sample_p0[i];
      end
    end
  end

  // ==========================================================================
  // Rotations ahead of the loop (P2 to P5)
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] cos_phi;
  logic signed [11:0] sin_phi;
  logic signed [11:0] cos_theta;
  logic signed [11:0] sin_theta;
  /* verilator lint_on UNUSEDSIGNAL */

  cci_demod_sincos u_sincos_phi (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (phi_p1),
    .cos   (cos_phi),
    .sin   (sin_phi)
  );

  cci_demod_sincos u_sincos_theta (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (theta_p1),
    .cos   (cos_theta),
    .sin   (sin_theta)
  );

  function automatic logic signed [10:0] saturate_11(input logic signed [14:0] value);
    if (value > 15'sd1023) begin
      return 11'sd1023;
    end else if (value < -15'sd1024) begin
      return -11'sd1024;
    end else begin
      return value[10:0];
    end
  endfunction

  meta_t              meta_p2;
  meta_t              meta_p3;
  logic signed [7:0]  sample_p2 [4];
  logic signed [7:0]  sample_p3 [4];
  logic signed [10:0] ref_p2_i [2];
  logic signed [10:0] ref_p2_q [2];
  logic signed [10:0] ref_p3_i [2];
  logic signed [10:0] ref_p3_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_p2 <= '0;
      meta_p3 <= '0;
      for (int i = 0; i < 4; i++) begin
        sample_p2[i] <= '0;
        sample_p3[i] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        ref_p2_i[p] <= '0;
        ref_p2_q[p] <= '0;
        ref_p3_i[p] <= '0;
        ref_p3_q[p] <= '0;
      end
    end else begin
      meta_p2 <= meta_p1;
      meta_p3 <= meta_p2;
      for (int i = 0; i < 4; i++) begin
        sample_p2[i] <= sample_p1[i];
        sample_p3[i] <= sample_p2[i];
      end
      for (int p = 0; p < 2; p++) begin
        ref_p2_i[p] <= meta_p1.use_reference ? saturate_11(ref_i[p]) : 11'sd0;
        ref_p2_q[p] <= meta_p1.use_reference ? saturate_11(ref_q[p]) : 11'sd0;
        ref_p3_i[p] <= ref_p2_i[p];
        ref_p3_q[p] <= ref_p2_q[p];
      end
    end
  end

  // ---- victim samples by e^-j phi, reference by e^j theta --------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] victim_rot_i [2];
  logic signed [18:0] victim_rot_q [2];
  logic signed [21:0] ref_rot_i [2];
  logic signed [21:0] ref_rot_q [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : g_phase
    cci_cmul #(.WIDTH_A(8), .WIDTH_B(10), .CONJUGATE(1'b1)) u_victim_rotate (
      .clk   (clk),
      .rst_n (rst_n),
      .a_i   (sample_p3[2*p]),
      .a_q   (sample_p3[2*p+1]),
      .b_i   (cos_phi[10:1]),
      .b_q   (sin_phi[10:1]),
      .p_i   (victim_rot_i[p]),
      .p_q   (victim_rot_q[p])
    );

    cci_cmul #(.WIDTH_A(11), .WIDTH_B(10), .CONJUGATE(1'b0)) u_reference_rotate (
      .clk   (clk),
      .rst_n (rst_n),
      .a_i   (ref_p3_i[p]),
      .a_q   (ref_p3_q[p]),
      .b_i   (cos_theta[10:1]),
      .b_q   (sin_theta[10:1]),
      .p_i   (ref_rot_i[p]),
      .p_q   (ref_rot_q[p])
    );
  end

  meta_t              meta_p4;
  meta_t              meta_p5;
  logic signed [9:0]  cos_theta_p4;
  logic signed [9:0]  sin_theta_p4;
  logic signed [9:0]  cos_theta_p5;
  logic signed [9:0]  sin_theta_p5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_p4      <= '0;
      meta_p5      <= '0;
      cos_theta_p4 <= '0;
      sin_theta_p4 <= '0;
      cos_theta_p5 <= '0;
      sin_theta_p5 <= '0;
    end else begin
      meta_p4      <= meta_p3;
      meta_p5      <= meta_p4;
      cos_theta_p4 <= cos_theta[10:1];
      sin_theta_p4 <= sin_theta[10:1];
      cos_theta_p5 <= cos_theta_p4;
      sin_theta_p5 <= sin_theta_p4;
    end
  end

  // ==========================================================================
  // Decision history
  // ==========================================================================
  // Taps are kept per level step of the data grid, so a product with a
  // decision is two shifted rows. A decision is stored as four times its level
  // (4, 12, 20, 28). The preamble point 256 is 2.25 steps of 16-QAM and about
  // 4.5 steps of 64-QAM, stored as 9 and 18.
  typedef struct packed {
    logic       active;
    logic       tag;
    logic       neg_i;
    logic [2:0] code_i;
    logic       neg_q;
    logic [2:0] code_q;
  } grid_t;

  localparam logic [2:0] CODE_ZERO = 3'd0;
  localparam logic [2:0] CODE_4    = 3'd1;
  localparam logic [2:0] CODE_12   = 3'd2;
  localparam logic [2:0] CODE_20   = 3'd3;
  localparam logic [2:0] CODE_28   = 3'd4;
  localparam logic [2:0] CODE_9    = 3'd5;
  localparam logic [2:0] CODE_18   = 3'd6;

  function automatic logic [2:0] grid_code(input logic signed [3:0] level,
                                           input logic              preamble,
                                           input logic [1:0]        data_mod);
    logic [2:0] magnitude;
    logic [2:0] code;
    magnitude = level[3] ? 3'(-level) : level[2:0];
    if (preamble) begin
      case (data_mod)
        MOD_QAM16: code = CODE_9;
        MOD_QAM64: code = CODE_18;
        default:   code = CODE_4;
      endcase
    end else begin
      case (magnitude)
        3'd7:    code = CODE_28;
        3'd5:    code = CODE_20;
        3'd3:    code = CODE_12;
        default: code = CODE_4;
      endcase
    end
    return (level == 4'sd0) ? CODE_ZERO : code;
  endfunction

  logic [3:0][1:0] burst_amod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_amod <= '0;
    end else if (victim_sym.valid & victim_sym.start) begin
      burst_amod[carrier] <= victim_desc.amod;
    end
  end

  // A decision is coded with the modulation of its own burst, because the
  // first decisions of the next burst arrive while the victim stream is
  // still in the previous one.
  grid_t dec_grid;
  logic  dec_preamble;

  assign dec_preamble = (dec.n < 12'(PREAMBLE_LEN));

  always_comb begin
    dec_grid.active = dec.active;
    dec_grid.tag    = dec.tag;
    dec_grid.neg_i  = dec.level_i[3];
    dec_grid.code_i = grid_code(dec.level_i, dec_preamble, dec.data_mod);
    dec_grid.neg_q  = dec.level_q[3];
    dec_grid.code_q = grid_code(dec.level_q, dec_preamble, dec.data_mod);
  end

  // history[k][j] holds d[m-j] of carrier k, m the newest decision
  grid_t [3:0][TAPS-1:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (dec.valid) begin
      history[dec.carrier] <= {history[dec.carrier][TAPS-2:0], dec_grid};
    end
  end

  // ---- window of the next X1 carrier ----------------------------------------
  // The window is selected one cycle ahead, with a decision of the same
  // carrier written through, so that X1 starts from flops. The four-way
  // select ahead of the products missed setup after routing.
  grid_t [TAPS-1:0] window_next;
  grid_t [TAPS-1:0] window_p5;

  // Decisions of another aggressor burst than the victim's own are cleared,
  // at both ends of a burst that follows or precedes another on the carrier.
  always_comb begin
    window_next = history[meta_p4.carrier];
    if (dec.valid && dec.carrier == meta_p4.carrier) begin
      window_next = {history[dec.carrier][TAPS-2:0], dec_grid};
    end
    for (int k = 0; k < TAPS; k++) begin
      if (window_next[k].tag != meta_p4.tag) begin
        window_next[k] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_p5 <= '0;
    end else begin
      window_p5 <= window_next;
    end
  end

  // ---- product with a stored decision --------------------------------------
  // Two rows, negated by inversion with a carry of one, so that a sum of
  // products stays one addition.
  function automatic logic signed [23:0] grid_product(input logic signed [15:0] x,
                                                      input logic [2:0]         code,
                                                      input logic               negate);
    logic signed [23:0] wide;
    logic signed [23:0] row_a;
    logic signed [23:0] row_b;
    logic               neg_b;
    wide  = 24'(x);
    neg_b = 1'b0;
    case (code)
      CODE_4: begin
        row_a = wide <<< 2;
        row_b = '0;
      end
      CODE_12: begin
        row_a = wide <<< 3;
        row_b = wide <<< 2;
      end
      CODE_20: begin
        row_a = wide <<< 4;
        row_b = wide <<< 2;
      end
      CODE_28: begin
        row_a = wide <<< 5;
        row_b = wide <<< 2;
        neg_b = 1'b1;
      end
      CODE_9: begin
        row_a = wide <<< 3;
        row_b = wide;
      end
      CODE_18: begin
        row_a = wide <<< 4;
        row_b = wide <<< 1;
      end
      default: begin
        row_a = '0;
        row_b = '0;
      end
    endcase
    if (negate) begin
      row_a = ~row_a;
    end
    if (negate ^ neg_b) begin
      row_b = ~row_b;
    end
    return row_a + row_b + 24'(negate) + 24'(negate ^ neg_b);
  endfunction

  // ==========================================================================
  // Loop X1, X2, X3, X4
  // ==========================================================================
  // The taps of every carrier move one bank per cycle with its symbol; X4
  // writes the X1 bank, reached again by the same carrier four cycles later.
  logic signed [15:0] h_x1_i [2][TAPS];
  logic signed [15:0] h_x1_q [2][TAPS];
  logic signed [15:0] h_x2_i [2][TAPS];
  logic signed [15:0] h_x2_q [2][TAPS];
  logic signed [15:0] h_x3_i [2][TAPS];
  logic signed [15:0] h_x3_q [2][TAPS];
  logic signed [15:0] h_x4_i [2][TAPS];
  logic signed [15:0] h_x4_q [2][TAPS];

  // ---- X1: estimate ----------------------------------------------------------
  grid_t [TAPS-1:0]   window;
  logic signed [23:0] estimate_i [2];
  logic signed [23:0] estimate_q [2];

  assign window = window_p5;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      estimate_i[p] = '0;
      estimate_q[p] = '0;
      for (int k = 0; k < TAPS; k++) begin
        estimate_i[p] = estimate_i[p]
                      + grid_product(h_x1_i[p][k], window[k].code_i, window[k].neg_i)
                      + grid_product(h_x1_q[p][k], window[k].code_q, ~window[k].neg_q);
        estimate_q[p] = estimate_q[p]
                      + grid_product(h_x1_i[p][k], window[k].code_q, window[k].neg_q)
                      + grid_product(h_x1_q[p][k], window[k].code_i, window[k].neg_i);
      end
    end
  end

  function automatic logic signed [12:0] saturate_13(input logic signed [17:0] value);
    if (value > 18'sd4095) begin
      return 13'sd4095;
    end else if (value < -18'sd4096) begin
      return -13'sd4096;
    end else begin
      return value[12:0];
    end
  endfunction

  meta_t              meta_x1;
  grid_t [TAPS-1:0]   window_x1;
  logic [1:0]         amod_x1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] estimate_x1_i [2];
  logic signed [23:0] estimate_x1_q [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] victim_x1_i [2];
  logic signed [12:0] victim_x1_q [2];
  logic signed [12:0] target_x1_i [2];
  logic signed [12:0] target_x1_q [2];
  logic signed [9:0]  cos_theta_x1;
  logic signed [9:0]  sin_theta_x1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_x1      <= '0;
      window_x1    <= '0;
      amod_x1      <= '0;
      cos_theta_x1 <= '0;
      sin_theta_x1 <= '0;
      for (int p = 0; p < 2; p++) begin
        estimate_x1_i[p] <= '0;
        estimate_x1_q[p] <= '0;
        victim_x1_i[p]   <= '0;
        victim_x1_q[p]   <= '0;
        target_x1_i[p]   <= '0;
        target_x1_q[p]   <= '0;
      end
    end else begin
      meta_x1      <= meta_p5;
      window_x1    <= window;
      amod_x1      <= burst_amod[meta_p5.carrier];
      cos_theta_x1 <= cos_theta_p5;
      sin_theta_x1 <= sin_theta_p5;
      for (int p = 0; p < 2; p++) begin
        estimate_x1_i[p] <= estimate_i[p];
        estimate_x1_q[p] <= estimate_q[p];
        victim_x1_i[p]   <= saturate_13(18'(victim_rot_i[p] >>> 7));
        victim_x1_q[p]   <= saturate_13(18'(victim_rot_q[p] >>> 7));
        target_x1_i[p]   <= saturate_13(18'(victim_rot_i[p] >>> 7) - 18'(ref_rot_i[p] >>> 9));
        target_x1_q[p]   <= saturate_13(18'(victim_rot_q[p] >>> 7) - 18'(ref_rot_q[p] >>> 9));
      end
    end
  end

  // ---- X2: residual and error ------------------------------------------------
  // The estimate carries five fraction bits of the taps and the factor of four
  // of the stored decisions.
  logic [4:0] shift_x1;

  always_comb begin
    case (amod_x1)
      MOD_QAM16: shift_x1 = 5'(meta_x1.mu) + 5'd1;
      MOD_QAM64: shift_x1 = 5'(meta_x1.mu) + 5'd2;
      default:   shift_x1 = 5'(meta_x1.mu);
    endcase
  end

  // The error keeps three fraction bits of the estimate, and half a step is
  // added ahead of the shift so that small errors do not all floor to -1.
  function automatic logic signed [15:0] saturate_16e(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [21:0] half_step;
  logic signed [15:0] error_full_i [2];
  logic signed [15:0] error_full_q [2];

  assign half_step = (shift_x1 == 5'd0) ? 22'sd0 : 22'(22'sd1 <<< (shift_x1 - 5'd1));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      error_full_i[p] = saturate_16e((22'(target_x1_i[p]) <<< 3) + half_step - 22'($signed(estimate_x1_i[p][23:4])));
      error_full_q[p] = saturate_16e((22'(target_x1_q[p]) <<< 3) + half_step - 22'($signed(estimate_x1_q[p][23:4])));
    end
  end

  meta_t              meta_x2;
  grid_t [TAPS-1:0]   window_x2;
  logic signed [15:0] error_i [2];
  logic signed [15:0] error_q [2];
  logic signed [12:0] residual_i [2];
  logic signed [12:0] residual_q [2];
  logic signed [9:0]  cos_theta_x2;
  logic signed [9:0]  sin_theta_x2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_x2      <= '0;
      window_x2    <= '0;
      cos_theta_x2 <= '0;
      sin_theta_x2 <= '0;
      for (int p = 0; p < 2; p++) begin
        error_i[p]    <= '0;
        error_q[p]    <= '0;
        residual_i[p] <= '0;
        residual_q[p] <= '0;
      end
    end else begin
      meta_x2      <= meta_x1;
      window_x2    <= window_x1;
      cos_theta_x2 <= cos_theta_x1;
      sin_theta_x2 <= sin_theta_x1;
      for (int p = 0; p < 2; p++) begin
        error_i[p]    <= error_full_i[p] >>> shift_x1;
        error_q[p]    <= error_full_q[p] >>> shift_x1;
        residual_i[p] <= saturate_13(18'(victim_x1_i[p]) - $signed(estimate_x1_i[p][23:7]));
        residual_q[p] <= saturate_13(18'(victim_x1_q[p]) - $signed(estimate_x1_q[p][23:7]));
      end
    end
  end

  // ---- X3: sign-data step terms ---------------------------------------------
  // The step of a tap is e times the conjugate of the sign of its decision, so
  // it is one of four sums, chosen in X4 by the two signs.
  logic signed [16:0] err_sum [2];
  logic signed [16:0] err_sum_neg [2];
  logic signed [16:0] err_diff [2];
  logic signed [16:0] err_diff_neg [2];
  logic [TAPS-1:0]    sign_x3_i;
  logic [TAPS-1:0]    sign_x3_q;
  logic [TAPS-1:0]    zero_x3;
  logic               update_x3;
  logic               update_x2;

  // The phase-1 reference of the last preamble symbol holds pv[64], which the
  // burst may not carry, so that symbol does not update the taps.
  assign update_x2 = meta_x2.valid & meta_x2.active & ~meta_x2.clip & window_x2[1].active
                   & (meta_x2.n != 12'(PREAMBLE_LEN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_x3 <= 1'b0;
      sign_x3_i <= '0;
      sign_x3_q <= '0;
      zero_x3   <= '0;
      for (int p = 0; p < 2; p++) begin
        err_sum[p]      <= '0;
        err_sum_neg[p]  <= '0;
        err_diff[p]     <= '0;
        err_diff_neg[p] <= '0;
      end
    end else begin
      update_x3 <= update_x2;
      for (int k = 0; k < TAPS; k++) begin
        sign_x3_i[k] <= window_x2[k].neg_i;
        sign_x3_q[k] <= window_x2[k].neg_q;
        zero_x3[k]   <= (window_x2[k].code_i == CODE_ZERO);
      end
      for (int p = 0; p < 2; p++) begin
        err_sum[p]      <= 17'(error_i[p]) + 17'(error_q[p]);
        err_sum_neg[p]  <= -17'(error_i[p]) - 17'(error_q[p]);
        err_diff[p]     <= 17'(error_i[p]) - 17'(error_q[p]);
        err_diff_neg[p] <= 17'(error_q[p]) - 17'(error_i[p]);
      end
    end
  end

  logic signed [16:0] step_i [2][TAPS];
  logic signed [16:0] step_q [2][TAPS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        case ({sign_x3_i[k], sign_x3_q[k]})
          2'b00: begin
            step_i[p][k] = err_sum[p];
            step_q[p][k] = err_diff_neg[p];
          end
          2'b01: begin
            step_i[p][k] = err_diff[p];
            step_q[p][k] = err_sum[p];
          end
          2'b10: begin
            step_i[p][k] = err_diff_neg[p];
            step_q[p][k] = err_sum_neg[p];
          end
          default: begin
            step_i[p][k] = err_sum_neg[p];
            step_q[p][k] = err_diff[p];
          end
        endcase
        if (zero_x3[k]) begin
          step_i[p][k] = '0;
          step_q[p][k] = '0;
        end
      end
    end
  end

  // ---- X4: tap update and banks ----------------------------------------------
  function automatic logic signed [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // A burst start in P4 clears the bank that its first symbol reads in X1
  // one cycle later.
  logic clear_x4;

  assign clear_x4 = meta_p4.valid & meta_p4.start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          h_x1_i[p][k] <= '0;
          h_x1_q[p][k] <= '0;
          h_x2_i[p][k] <= '0;
          h_x2_q[p][k] <= '0;
          h_x3_i[p][k] <= '0;
          h_x3_q[p][k] <= '0;
          h_x4_i[p][k] <= '0;
          h_x4_q[p][k] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          h_x2_i[p][k] <= h_x1_i[p][k];
          h_x2_q[p][k] <= h_x1_q[p][k];
          h_x3_i[p][k] <= h_x2_i[p][k];
          h_x3_q[p][k] <= h_x2_q[p][k];
          h_x4_i[p][k] <= h_x3_i[p][k];
          h_x4_q[p][k] <= h_x3_q[p][k];
          if (clear_x4) begin
            h_x1_i[p][k] <= '0;
            h_x1_q[p][k] <= '0;
          end else if (update_x3) begin
            h_x1_i[p][k] <= saturate_16(19'(h_x4_i[p][k]) + 19'(step_i[p][k]));
            h_x1_q[p][k] <= saturate_16(19'(h_x4_q[p][k]) + 19'(step_q[p][k]));
          end else begin
            h_x1_i[p][k] <= h_x4_i[p][k];
            h_x1_q[p][k] <= h_x4_q[p][k];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output rotation by e^-j theta
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] clean_rot_i [2];
  logic signed [23:0] clean_rot_q [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : g_output
    cci_cmul #(.WIDTH_A(13), .WIDTH_B(10), .CONJUGATE(1'b1)) u_clean_rotate (
      .clk   (clk),
      .rst_n (rst_n),
      .a_i   (residual_i[p]),
      .a_q   (residual_q[p]),
      .b_i   (cos_theta_x2),
      .b_q   (sin_theta_x2),
      .p_i   (clean_rot_i[p]),
      .p_q   (clean_rot_q[p])
    );
  end

  meta_t meta_o1;
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t meta_o2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_o1 <= '0;
      meta_o2 <= '0;
    end else begin
      meta_o1 <= meta_x2;
      meta_o2 <= meta_o1;
    end
  end

  function automatic logic signed [11:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end else if (value < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean      <= '0;
      clean_desc <= '0;
    end else begin
      clean.valid   <= meta_o2.valid;
      clean.carrier <= meta_o2.carrier;
      clean.start   <= meta_o2.start;
      clean.last    <= meta_o2.last;
      clean.active  <= meta_o2.active;
      clean.n       <= meta_o2.n;
      clean.clip    <= meta_o2.clip;
      clean.c0i     <= saturate_12(clean_rot_i[0][23:9]);
      clean.c0q     <= saturate_12(clean_rot_q[0][23:9]);
      clean.c1i     <= saturate_12(clean_rot_i[1][23:9]);
      clean.c1q     <= saturate_12(clean_rot_q[1][23:9]);
      if (meta_o2.valid & meta_o2.start) begin
        clean_desc <= burst_desc[meta_o2.carrier];
      end
    end
  end

  // ==========================================================================
  // Preamble tracking G1, G2
  // ==========================================================================
  // The phase-0 reference and preamble symbols of a symbol reach the output
  // register together with its cleaned sample.
  localparam int REF_DELAY = 7;

  logic signed [10:0] ref_line_i [REF_DELAY];
  logic signed [10:0] ref_line_q [REF_DELAY];
  logic [1:0]         pilot_out [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REF_DELAY; k++) begin
        ref_line_i[k] <= '0;
        ref_line_q[k] <= '0;
      end
      pilot_out[0] <= '0;
      pilot_out[1] <= '0;
    end else begin
      ref_line_i[0] <= ref_p3_i[0];
      ref_line_q[0] <= ref_p3_q[0];
      for (int k = 1; k < REF_DELAY; k++) begin
        ref_line_i[k] <= ref_line_i[k-1];
        ref_line_q[k] <= ref_line_q[k-1];
      end
      pilot_out[0] <= meta_o2.pilot;
      pilot_out[1] <= meta_o2.pilot_next;
    end
  end

  // ---- G1: error against the reference ---------------------------------------
  logic               track_out;
  logic               valid_g1;
  logic [1:0]         carrier_g1;
  logic signed [12:0] ref_error_g1_i;
  logic signed [12:0] ref_error_g1_q;
  logic               ref_neg_g1_i;
  logic               ref_neg_g1_q;
  logic [1:0]         pilot_g1 [2];

  // Symbol 63 is left out, because its pv[64] may lie outside the burst.
  assign track_out = clean.valid & clean.active & ~clean.clip & (clean.n < 12'(PREAMBLE_LEN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g1       <= 1'b0;
      carrier_g1     <= '0;
      ref_error_g1_i <= '0;
      ref_error_g1_q <= '0;
      ref_neg_g1_i   <= 1'b0;
      ref_neg_g1_q   <= 1'b0;
      pilot_g1[0]    <= '0;
      pilot_g1[1]    <= '0;
    end else begin
      valid_g1       <= track_out;
      carrier_g1     <= clean.carrier;
      ref_error_g1_i <= 13'($signed(clean.c0i)) - 13'(ref_line_i[REF_DELAY-1]);
      ref_error_g1_q <= 13'($signed(clean.c0q)) - 13'(ref_line_q[REF_DELAY-1]);
      ref_neg_g1_i   <= ref_line_i[REF_DELAY-1][10];
      ref_neg_g1_q   <= ref_line_q[REF_DELAY-1][10];
      pilot_g1[0]    <= pilot_out[0];
      pilot_g1[1]    <= pilot_out[1];
    end
  end

  // ---- G2: gain steps and phase detector -------------------------------------
  function automatic logic signed [13:0] signed_term(input logic signed [12:0] value, input logic negate);
    return negate ? -14'(value) : 14'(value);
  endfunction

  // d x conj(pv[n+l]), pv components +-1
  logic signed [13:0] product_i [2];
  logic signed [13:0] product_q [2];
  logic signed [14:0] detector;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      product_i[l] = signed_term(ref_error_g1_i, pilot_g1[l][0]) + signed_term(ref_error_g1_q, pilot_g1[l][1]);
      product_q[l] = signed_term(ref_error_g1_q, pilot_g1[l][0]) + signed_term(ref_error_g1_i, ~pilot_g1[l][1]);
    end
    detector = 15'(signed_term(ref_error_g1_q, ref_neg_g1_i)) + 15'(signed_term(ref_error_g1_i, ~ref_neg_g1_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid   <= 1'b0;
      track_carrier <= '0;
      track_up      <= 1'b0;
      track_down    <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        track_step_i[l] <= '0;
        track_step_q[l] <= '0;
      end
    end else begin
      track_valid   <= valid_g1;
      track_carrier <= carrier_g1;
      track_up      <= (detector > 15'sd0);
      track_down    <= (detector < 15'sd0);
      for (int l = 0; l < 2; l++) begin
        track_step_i[l] <= 11'((15'(product_i[l]) + 15'sd4) >>> 3);
        track_step_q[l] <= 11'((15'(product_q[l]) + 15'sd4) >>> 3);
      end
    end
  end

endmodule
