// ============================================================================
// cci_acquire.sv : preamble correlation, gain and frequency estimates
// ============================================================================
module cci_acquire
  import cci_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [1:0]      in_carrier,
  input  logic [31:0]     in_victim,
  input  logic [31:0]     in_aggr,
  input  logic            in_start,
  input  cci_desc_t       in_desc,
  output cci_acq_t [3:0]  acq
);

  // Correlation terms, in this order everywhere: victim C(0,0), C(0,1),
  // C(1,0), C(1,1), then the aggressor. First-half sums are kept for C(0,0)
  // and the aggressor only, and the second half is the total less the first.
  localparam int TERMS      = 5;
  localparam int TERM_AGGR  = 4;
  localparam int ITERATIONS = 12;

  // --------------------------------------------------------------------------
  // Preamble position per carrier
  // --------------------------------------------------------------------------
  logic [3:0]      preamble_run;
  logic [3:0][5:0] preamble_index;
  logic [3:0]      preamble_psel;

  logic            word_used;
  logic [5:0]      word_index;
  logic            word_psel;

  assign word_used  = in_valid && (in_start || preamble_run[in_carrier]);
  assign word_index = in_start ? 6'd0 : preamble_index[in_carrier];
  assign word_psel  = in_start ? in_desc.psel : preamble_psel[in_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_run   <= '0;
      preamble_index <= '0;
      preamble_psel  <= '0;
    end else if (in_valid) begin
      if (in_start) begin
        preamble_run[in_carrier]   <= 1'b1;
        preamble_index[in_carrier] <= 6'd1;
        preamble_psel[in_carrier]  <= in_desc.psel;
      end else if (preamble_run[in_carrier]) begin
        preamble_index[in_carrier] <= preamble_index[in_carrier] + 6'd1;
        if (preamble_index[in_carrier] == 6'd63) begin
          preamble_run[in_carrier] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------
  // The preamble symbols are looked up here, a cycle ahead of the sums, to
  // keep the table out of the accumulator path.
  logic        entry_valid;
  logic [1:0]  entry_carrier;
  logic        entry_first;
  logic        entry_middle;
  logic        entry_last;
  logic [31:0] entry_victim;
  logic [15:0] entry_aggr;
  logic [1:0]  entry_victim_now;
  logic [1:0]  entry_victim_next;
  logic [1:0]  entry_aggr_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid       <= 1'b0;
      entry_carrier     <= '0;
      entry_first       <= 1'b0;
      entry_middle      <= 1'b0;
      entry_last        <= 1'b0;
      entry_victim      <= '0;
      entry_aggr        <= '0;
      entry_victim_now  <= '0;
      entry_victim_next <= '0;
      entry_aggr_now    <= '0;
    end else begin
      entry_valid       <= word_used;
      entry_carrier     <= in_carrier;
      entry_first       <= (word_index == 6'd0);
      entry_middle      <= (word_index == 6'd31);
      entry_last        <= (word_index == 6'd63);
      entry_victim      <= 32'(cci_clip_decode(in_victim));
      entry_aggr        <= 16'(cci_clip_decode(in_aggr));
      entry_victim_now  <= cci_preamble(word_psel, {1'b0, word_index});
      entry_victim_next <= cci_preamble(word_psel, {1'b0, word_index} + 7'd1);
      entry_aggr_now    <= cci_preamble(!word_psel, {1'b0, word_index});
    end
  end

  // --------------------------------------------------------------------------
  // Products with the conjugate preamble
  // --------------------------------------------------------------------------
  // y conj(p) with p = (+-1, +-1): each part is a sum of two signed samples.
  function automatic logic [19:0] times_conj(input logic [15:0] sample, input logic [1:0] bits);
    logic signed [9:0] real_i;
    logic signed [9:0] real_q;
    logic signed [9:0] imag_q;
    logic signed [9:0] imag_i;
    real_i = bits[0] ? -10'(signed'(sample[7:0])) : 10'(signed'(sample[7:0]));
    real_q = bits[1] ? -10'(signed'(sample[15:8])) : 10'(signed'(sample[15:8]));
    imag_q = bits[0] ? -10'(signed'(sample[15:8])) : 10'(signed'(sample[15:8]));
    imag_i = bits[1] ? 10'(signed'(sample[7:0])) : -10'(signed'(sample[7:0]));
    return {imag_q + imag_i, real_i + real_q};
  endfunction

  logic [TERMS-1:0][19:0] term;

  assign term[0] = times_conj(entry_victim[15:0], entry_victim_now);
  assign term[1] = times_conj(entry_victim[15:0], entry_victim_next);
  assign term[2] = times_conj(entry_victim[31:16], entry_victim_now);
  assign term[3] = times_conj(entry_victim[31:16], entry_victim_next);
  assign term[4] = times_conj(entry_aggr, entry_aggr_now);

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // Sixty-four terms of at most 254 fit 15 bits, thirty-two fit 14. The first
  // half is a copy of the running sum after symbol 31.
  logic [3:0][TERMS-1:0][14:0] total_re;
  logic [3:0][TERMS-1:0][14:0] total_im;
  logic [3:0][1:0][13:0]       half_re;
  logic [3:0][1:0][13:0]       half_im;
  logic [3:0]                  pending;
  logic [3:0]                  job_taken;

  logic [TERMS-1:0][14:0] sum_re;
  logic [TERMS-1:0][14:0] sum_im;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      sum_re[t] = (entry_first ? 15'd0 : total_re[entry_carrier][t]) + 15'(signed'(term[t][9:0]));
      sum_im[t] = (entry_first ? 15'd0 : total_im[entry_carrier][t]) + 15'(signed'(term[t][19:10]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_re <= '0;
      total_im <= '0;
      half_re  <= '0;
      half_im  <= '0;
      pending  <= '0;
    end else begin
      if (entry_valid) begin
        total_re[entry_carrier] <= sum_re;
        total_im[entry_carrier] <= sum_im;
        if (entry_middle) begin
          half_re[entry_carrier][0] <= sum_re[0][13:0];
          half_im[entry_carrier][0] <= sum_im[0][13:0];
          half_re[entry_carrier][1] <= sum_re[TERM_AGGR][13:0];
          half_im[entry_carrier][1] <= sum_im[TERM_AGGR][13:0];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (entry_valid && entry_last && entry_carrier == 2'(k)) begin
          pending[k] <= 1'b1;
        end else if (job_taken[k]) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Angle sequencer
  // --------------------------------------------------------------------------
  // Two vectoring engines, one per stream, find the angles of the totals, of
  // the first halves and of the second halves in three rounds of 14 cycles
  // (operand, load, twelve steps). The products for a job then run while the
  // engines take the next one.
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RUN,
    ENGINE_DELTA,
    ENGINE_HAND
  } engine_state_t;

  engine_state_t engine_state;
  logic [1:0]    engine_round;
  logic          engine_prepare;
  logic          engine_load;
  logic [3:0]    engine_shift;
  logic [1:0]    job_carrier;
  logic          multiply_busy;
  logic          hand_over;

  logic [1:0] next_job;

  always_comb begin
    next_job = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k]) begin
        next_job = 2'(k);
      end
    end
  end

  always_comb begin
    job_taken = '0;
    if (engine_state == ENGINE_IDLE && pending != 4'd0) begin
      job_taken[next_job] = 1'b1;
    end
  end

  assign hand_over = (engine_state == ENGINE_HAND) && !multiply_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_round   <= '0;
      engine_prepare <= 1'b0;
      engine_load    <= 1'b0;
      engine_shift   <= '0;
      job_carrier    <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (pending != 4'd0) begin
            job_carrier    <= next_job;
            engine_round   <= 2'd0;
            engine_prepare <= 1'b1;
            engine_state   <= ENGINE_RUN;
          end
        end
        ENGINE_RUN: begin
          engine_prepare <= 1'b0;
          engine_load    <= engine_prepare;
          if (engine_load) begin
            engine_shift <= 4'd0;
          end else if (!engine_prepare) begin
            engine_shift <= engine_shift + 4'd1;
            if (engine_shift == 4'(ITERATIONS - 1)) begin
              engine_round   <= engine_round + 2'd1;
              engine_prepare <= (engine_round != 2'd2);
              if (engine_round == 2'd2) begin
                engine_state <= ENGINE_DELTA;
              end
            end
          end
        end
        ENGINE_DELTA: engine_state <= ENGINE_HAND;
        ENGINE_HAND: begin
          if (!multiply_busy) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Engine operands
  // --------------------------------------------------------------------------
  logic [TERMS-1:0][14:0] job_total_re;
  logic [TERMS-1:0][14:0] job_total_im;
  logic [1:0][13:0]       job_half_re;
  logic [1:0][13:0]       job_half_im;

  assign job_total_re = total_re[job_carrier];
  assign job_total_im = total_im[job_carrier];
  assign job_half_re  = half_re[job_carrier];
  assign job_half_im  = half_im[job_carrier];

  logic [1:0][14:0] operand_re;
  logic [1:0][14:0] operand_im;
  logic [1:0][14:0] engine_in_re;
  logic [1:0][14:0] engine_in_im;

  always_comb begin
    case (engine_round)
      2'd0: begin
        operand_re[0] = job_total_re[0];
        operand_im[0] = job_total_im[0];
        operand_re[1] = job_total_re[TERM_AGGR];
        operand_im[1] = job_total_im[TERM_AGGR];
      end
      2'd1: begin
        operand_re[0] = 15'(signed'(job_half_re[0]));
        operand_im[0] = 15'(signed'(job_half_im[0]));
        operand_re[1] = 15'(signed'(job_half_re[1]));
        operand_im[1] = 15'(signed'(job_half_im[1]));
      end
      default: begin
        operand_re[0] = job_total_re[0] - 15'(signed'(job_half_re[0]));
        operand_im[0] = job_total_im[0] - 15'(signed'(job_half_im[0]));
        operand_re[1] = job_total_re[TERM_AGGR] - 15'(signed'(job_half_re[1]));
        operand_im[1] = job_total_im[TERM_AGGR] - 15'(signed'(job_half_im[1]));
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_in_re <= '0;
      engine_in_im <= '0;
    end else if (engine_prepare) begin
      engine_in_re <= operand_re;
      engine_in_im <= operand_im;
    end
  end

  // --------------------------------------------------------------------------
  // Vectoring engines
  // --------------------------------------------------------------------------
  // atan(2^-i) in phase units (2^16 = 2 pi)
  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  logic engine_iterate;

  assign engine_iterate = (engine_state == ENGINE_RUN) && !engine_prepare && !engine_load;

  logic [1:0][18:0] engine_x;
  logic [1:0][15:0] engine_z;

  for (genvar lane = 0; lane < 2; lane++) begin : g_engine
    cci_acq_cordic u_cordic (
      .clk     (clk),
      .rst_n   (rst_n),
      .load    (engine_load),
      .iterate (engine_iterate),
      .shift   (engine_shift),
      .angle   (arctangent(engine_shift)),
      .load_x  (engine_in_re[lane]),
      .load_y  (engine_in_im[lane]),
      .x       (engine_x[lane]),
      .z       (engine_z[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Angles and reciprocals
  // --------------------------------------------------------------------------
  // Index 0 is the victim, 1 the aggressor.
  logic [1:0][15:0] total_angle;
  logic [1:0][15:0] first_angle;
  logic [1:0][15:0] delta;
  logic             divisor_load;
  logic             divide_start;

  assign divisor_load = engine_load && (engine_round == 2'd1);
  assign divide_start = hand_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_angle <= '0;
      first_angle <= '0;
      delta       <= '0;
    end else begin
      if (engine_load && engine_round == 2'd1) begin
        total_angle <= engine_z;
      end
      if (engine_load && engine_round == 2'd2) begin
        first_angle <= engine_z;
      end
      if (engine_state == ENGINE_DELTA) begin
        delta[0] <= engine_z[0] - first_angle[0];
        delta[1] <= engine_z[1] - first_angle[1];
      end
    end
  end

  // Without derotation the magnitude of the aggressor's 64-term sum falls
  // with its frequency, and its dividend falls with it, so that the quotient
  // follows the signal and not the sum. Steps of 128 in |delta| keep the
  // quotient within 0.3% up to 420 units per symbol, and wider offsets take
  // the last step. The victim keeps the fixed dividend, because its loss is
  // at most 0.24% over its 40 units.
  function automatic logic [26:0] aggressor_dividend(input logic [15:0] value);
    logic [15:0] magnitude;
    magnitude = value[15] ? -value : value;
    case (magnitude[15:7])
      9'd0:   return 27'd110511513;
      9'd1:   return 27'd110505967;
      9'd2:   return 27'd110494875;
      9'd3:   return 27'd110478238;
      9'd4:   return 27'd110456058;
      9'd5:   return 27'd110428337;
      9'd6:   return 27'd110395078;
      9'd7:   return 27'd110356283;
      9'd8:   return 27'd110311955;
      9'd9:   return 27'd110262099;
      9'd10:  return 27'd110206720;
      9'd11:  return 27'd110145822;
      9'd12:  return 27'd110079411;
      9'd13:  return 27'd110007493;
      9'd14:  return 27'd109930074;
      9'd15:  return 27'd109847161;
      9'd16:  return 27'd109758762;
      9'd17:  return 27'd109664885;
      9'd18:  return 27'd109565538;
      9'd19:  return 27'd109460731;
      9'd20:  return 27'd109350472;
      9'd21:  return 27'd109234771;
      9'd22:  return 27'd109113640;
      9'd23:  return 27'd108987088;
      9'd24:  return 27'd108855128;
      9'd25:  return 27'd108717771;
      9'd26:  return 27'd108575030;
      9'd27:  return 27'd108426918;
      9'd28:  return 27'd108273447;
      9'd29:  return 27'd108114632;
      9'd30:  return 27'd107950487;
      9'd31:  return 27'd107781026;
      9'd32:  return 27'd107606266;
      9'd33:  return 27'd107426221;
      9'd34:  return 27'd107240909;
      9'd35:  return 27'd107050345;
      9'd36:  return 27'd106854547;
      9'd37:  return 27'd106653532;
      9'd38:  return 27'd106447319;
      9'd39:  return 27'd106235926;
      9'd40:  return 27'd106019372;
      9'd41:  return 27'd105797677;
      9'd42:  return 27'd105570860;
      9'd43:  return 27'd105338942;
      9'd44:  return 27'd105101943;
      9'd45:  return 27'd104859885;
      9'd46:  return 27'd104612791;
      9'd47:  return 27'd104360680;
      9'd48:  return 27'd104103578;
      9'd49:  return 27'd103841506;
      9'd50:  return 27'd103574488;
      9'd51:  return 27'd103302548;
      9'd52:  return 27'd103025710;
      9'd53:  return 27'd102744000;
      9'd54:  return 27'd102457441;
      9'd55:  return 27'd102166061;
      9'd56:  return 27'd101869885;
      9'd57:  return 27'd101568940;
      9'd58:  return 27'd101263252;
      9'd59:  return 27'd100952849;
      9'd60:  return 27'd100637759;
      9'd61:  return 27'd100318009;
      9'd62:  return 27'd99993629;
      9'd63:  return 27'd99664647;
      9'd64:  return 27'd99331093;
      9'd65:  return 27'd98992996;
      9'd66:  return 27'd98650387;
      9'd67:  return 27'd98303295;
      9'd68:  return 27'd97951753;
      9'd69:  return 27'd97595792;
      9'd70:  return 27'd97235442;
      9'd71:  return 27'd96870736;
      9'd72:  return 27'd96501707;
      9'd73:  return 27'd96128388;
      9'd74:  return 27'd95750810;
      9'd75:  return 27'd95369009;
      9'd76:  return 27'd94983018;
      9'd77:  return 27'd94592872;
      9'd78:  return 27'd94198604;
      9'd79:  return 27'd93800250;
      9'd80:  return 27'd93397845;
      9'd81:  return 27'd92991425;
      9'd82:  return 27'd92581026;
      9'd83:  return 27'd92166683;
      9'd84:  return 27'd91748435;
      9'd85:  return 27'd91326317;
      9'd86:  return 27'd90900367;
      9'd87:  return 27'd90470623;
      9'd88:  return 27'd90037122;
      9'd89:  return 27'd89599903;
      9'd90:  return 27'd89159004;
      9'd91:  return 27'd88714465;
      9'd92:  return 27'd88266323;
      9'd93:  return 27'd87814620;
      9'd94:  return 27'd87359393;
      9'd95:  return 27'd86900684;
      9'd96:  return 27'd86438533;
      9'd97:  return 27'd85972981;
      9'd98:  return 27'd85504067;
      9'd99:  return 27'd85031833;
      9'd100: return 27'd84556321;
      9'd101: return 27'd84077573;
      9'd102: return 27'd83595629;
      9'd103: return 27'd83110532;
      9'd104: return 27'd82622325;
      default: return 27'd82131051;
    endcase
  endfunction

  // The division starts with the hand-over, once delta is known, and runs
  // beside the gain products. Its 15 steps end before the next job loads a
  // magnitude, 17 cycles after the hand-over, and the quotient holds until
  // the tap products have read it.
  logic [1:0][26:0] dividend;
  logic [1:0][15:0] quotient;

  assign dividend[0] = 27'd110512206;
  assign dividend[1] = aggressor_dividend(delta[1]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_divider
    cci_acq_divider u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (divisor_load),
      .divisor  (engine_x[lane]),
      .start    (divide_start),
      .dividend (dividend[lane]),
      .quotient (quotient[lane])
    );
  end

  // Referring the gain to symbol 0 turns it by rho = -31.5 f = -(63/64) delta.
  // The initial tap turns by phi = -(angle of the total + rho).
  logic [1:0][15:0] rho;
  logic [1:0][15:0] phi;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rho[s] = 16'($signed(delta[s]) >>> 6) - delta[s];
      phi[s] = delta[s] - 16'($signed(delta[s]) >>> 6) - total_angle[s];
    end
  end

  function automatic logic [15:0] frequency(input logic [15:0] value);
    logic [16:0] rounded;
    rounded = {value[15], value} + 17'd16;
    return 16'($signed(rounded) >>> 5);
  endfunction

  // --------------------------------------------------------------------------
  // Product sequencer
  // --------------------------------------------------------------------------
  // Cycles 0 to 3 look up the rotations (rho victim, rho aggressor, phi
  // victim, phi aggressor). Operations 0 to 19 then form the five gains, two
  // products per part, and operations 20 to 23 the initial taps.
  localparam logic [5:0] FIRST_OPERATION = 6'd6;
  localparam logic [5:0] LAST_CYCLE      = 6'd34;

  logic [1:0]       multiply_carrier;
  logic [5:0]       multiply_cycle;
  logic [3:0][15:0] rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy    <= 1'b0;
      multiply_carrier <= '0;
      multiply_cycle   <= '0;
      rotation         <= '0;
    end else begin
      if (hand_over) begin
        multiply_busy    <= 1'b1;
        multiply_carrier <= job_carrier;
        multiply_cycle   <= '0;
        rotation         <= {phi[1], phi[0], rho[1], rho[0]};
      end else if (multiply_busy) begin
        multiply_cycle <= multiply_cycle + 6'd1;
        if (multiply_cycle == LAST_CYCLE) begin
          multiply_busy <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation phasors
  // --------------------------------------------------------------------------
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  cci_sincos u_sincos (
    .clk   (clk),
    .rst_n (rst_n),
    .phase (rotation[multiply_cycle[1:0]]),
    .cos   (table_cos),
    .sin   (table_sin)
  );

  logic [3:0][11:0] phasor_cos;
  logic [3:0][11:0] phasor_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_cos <= '0;
      phasor_sin <= '0;
    end else if (multiply_busy && multiply_cycle >= 6'd2 && multiply_cycle <= 6'd5) begin
      phasor_cos[multiply_cycle[1:0] - 2'd2] <= table_cos;
      phasor_sin[multiply_cycle[1:0] - 2'd2] <= table_sin;
    end
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------
  logic       operation_on;
  logic [4:0] operation;
  logic [2:0] operation_term;
  logic [1:0] operation_part;

  assign operation_on   = multiply_busy && (multiply_cycle >= FIRST_OPERATION) &&
                          (multiply_cycle < FIRST_OPERATION + 6'd24);
  assign operation      = 5'(multiply_cycle - FIRST_OPERATION);
  assign operation_term = operation[4:2];
  assign operation_part = operation[1:0];

  logic [14:0] gain_component;
  logic [1:0]  phasor_index;
  logic        take_sine;

  // Operation terms past the last sum belong to the tap products, which
  // take no gain component, so those indexes read zero.
  logic [TERMS-1:0][14:0] carrier_im;
  logic [TERMS-1:0][14:0] carrier_re;

  assign carrier_im = total_im[multiply_carrier];
  assign carrier_re = total_re[multiply_carrier];

  always_comb begin
    gain_component = 15'd0;
    for (int t = 0; t < TERMS; t++) begin
      if (operation_term == 3'(t)) begin
        gain_component = operation_part[0] ? carrier_im[t] : carrier_re[t];
      end
    end
    take_sine = (operation_part == 2'd1) || (operation_part == 2'd2);
    phasor_index = (operation_term == 3'(TERM_AGGR)) ? 2'd1 : 2'd0;
    if (operation[4:2] >= 3'd5) begin
      take_sine    = operation_part[0];
      phasor_index = {1'b1, operation_part[1]};
    end
  end

  logic               factor_valid;
  logic [4:0]         factor_operation;
  logic signed [15:0] factor_a;
  logic signed [11:0] factor_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid     <= 1'b0;
      factor_operation <= '0;
      factor_a         <= '0;
      factor_b         <= '0;
    end else begin
      factor_valid     <= operation_on;
      factor_operation <= operation;
      if (operation[4:2] >= 3'd5) begin
        factor_a <= signed'(quotient[operation_part[1]]);
      end else begin
        factor_a <= 16'(signed'(gain_component));
      end
      factor_b <= take_sine ? phasor_sin[phasor_index] : phasor_cos[phasor_index];
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier and pair sum
  // --------------------------------------------------------------------------
  // The product is split at bit 6 of the phasor and summed in a second stage,
  // because a 16 x 12 array does not fit one cycle.
  logic               partial_valid;
  logic [4:0]         partial_operation;
  logic signed [21:0] partial_high;
  logic signed [22:0] partial_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid     <= 1'b0;
      partial_operation <= '0;
      partial_high      <= '0;
      partial_low       <= '0;
    end else begin
      partial_valid     <= factor_valid;
      partial_operation <= factor_operation;
      partial_high      <= factor_a * signed'(factor_b[11:6]);
      partial_low       <= factor_a * signed'({1'b0, factor_b[5:0]});
    end
  end

  logic               product_valid;
  logic [4:0]         product_operation;
  logic signed [27:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid     <= 1'b0;
      product_operation <= '0;
      product           <= '0;
    end else begin
      product_valid     <= partial_valid;
      product_operation <= partial_operation;
      product           <= (28'(partial_high) <<< 6) + 28'(partial_low);
    end
  end

  // A gain part is the difference (real) or sum (imaginary) of two products.
  logic signed [27:0] held_product;
  logic               pair_valid;
  logic [4:0]         pair_operation;
  logic signed [27:0] pair_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_product   <= '0;
      pair_valid     <= 1'b0;
      pair_operation <= '0;
      pair_sum       <= '0;
    end else begin
      held_product   <= product;
      pair_valid     <= product_valid && (product_operation[0] || product_operation[4:2] >= 3'd5);
      pair_operation <= product_operation;
      if (product_operation[4:2] >= 3'd5) begin
        pair_sum <= product;
      end else if (product_operation[1]) begin
        pair_sum <= held_product + product;
      end else begin
        pair_sum <= held_product - product;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [11:0] gain_value;
  logic [15:0] tap_value;

  assign gain_value = 12'((pair_sum + 28'sd16384) >>> 15);
  assign tap_value  = 16'((pair_sum + 28'sd512) >>> 10);

  cci_acq_t [3:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (in_valid && in_start && in_carrier == 2'(k)) begin
          result[k].valid <= 1'b0;
        end else if (pair_valid && pair_operation == 5'd23 && multiply_carrier == 2'(k)) begin
          result[k].valid <= 1'b1;
        end
        if (hand_over && job_carrier == 2'(k)) begin
          result[k].fv <= frequency(delta[0]);
          result[k].fa <= frequency(delta[1]);
        end
        if (pair_valid && multiply_carrier == 2'(k)) begin
          case (pair_operation)
            5'd1:  result[k].gv_i[0] <= gain_value;
            5'd3:  result[k].gv_q[0] <= gain_value;
            5'd5:  result[k].gv_i[1] <= gain_value;
            5'd7:  result[k].gv_q[1] <= gain_value;
            5'd9:  result[k].gv_i[2] <= gain_value;
            5'd11: result[k].gv_q[2] <= gain_value;
            5'd13: result[k].gv_i[3] <= gain_value;
            5'd15: result[k].gv_q[3] <= gain_value;
            5'd17: result[k].ga_i    <= gain_value;
            5'd19: result[k].ga_q    <= gain_value;
            5'd20: result[k].vinit_i <= tap_value;
            5'd21: result[k].vinit_q <= tap_value;
            5'd22: result[k].ainit_i <= tap_value;
            5'd23: result[k].ainit_q <= tap_value;
            default: ;
          endcase
        end
      end
    end
  end

  assign acq = result;

endmodule
