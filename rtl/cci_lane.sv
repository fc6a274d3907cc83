// ============================================================================
// cci_lane.sv : one lane of four interleaved carriers
// ============================================================================
module cci_lane
  import cci_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [63:0]     smp_data,
  input  logic [1:0]      smp_carrier,
  input  logic            smp_valid,
  input  logic            smp_frame,
  input  logic [1:0]      smp_clip,
  input  logic [3:0]      pend_valid,
  input  cci_desc_t [3:0] pend_desc,
  input  logic [3:0]      next_valid,
  input  cci_desc_t [3:0] next_desc,
  output logic [3:0]      take,
  output logic [3:0]      late,
  output logic [3:0]      late_next,
  output logic [15:0]     frame_num,
  output logic [3:0]      active,
  input  logic [7:0]      mu_aggr,
  input  logic [11:0]     mu_recon,
  input  logic [11:0]     mu_victim,
  output logic [29:0]     soft_data,
  output logic [1:0]      soft_carrier,
  output logic            soft_last,
  output logic            soft_valid
);

  // Victim stream lag behind the aggressor stream, in symbols. It must equal
  // the reconstruction's decision latency.
  localparam int VICTIM_DELAY = 3;

  logic                   in_valid;
  logic [1:0]             in_carrier;
  logic [31:0]            in_victim;
  logic [31:0]            in_aggr;
  logic                   in_start;
  cci_desc_t              in_desc;

  cci_sym_t               aggr_sym;
  cci_desc_t              aggr_desc;
  cci_sym_t               victim_sym;
  cci_desc_t              victim_desc;
  logic                   busy;
  cci_acq_t [3:0]         acq;

  cci_dec_t               dec;
  cci_clean_t             clean;
  cci_desc_t              clean_desc;

  logic                   pk_valid;
  logic [1:0]             pk_carrier;
  logic [29:0]            pk_data;
  logic                   pk_last;

  logic [6:0]             drain_count;
  logic                   gate_enable;
  logic                   gclk;

  // ---- input and buffers ----------------------------------------------------
  cci_lane_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_carrier (smp_carrier),
    .smp_valid   (smp_valid),
    .smp_frame   (smp_frame),
    .smp_clip    (smp_clip),
    .pend_valid  (pend_valid),
    .pend_desc   (pend_desc),
    .next_valid  (next_valid),
    .next_desc   (next_desc),
    .take        (take),
    .late        (late),
    .late_next   (late_next),
    .in_valid    (in_valid),
    .in_carrier  (in_carrier),
    .in_victim   (in_victim),
    .in_aggr     (in_aggr),
    .in_start    (in_start),
    .in_desc     (in_desc),
    .frame_num   (frame_num)
  );

  cci_burst_buffer #(
    .VICTIM_DELAY (VICTIM_DELAY)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_carrier  (in_carrier),
    .in_victim   (in_victim),
    .in_aggr     (in_aggr),
    .in_start    (in_start),
    .in_desc     (in_desc),
    .aggr_sym    (aggr_sym),
    .aggr_desc   (aggr_desc),
    .victim_sym  (victim_sym),
    .victim_desc (victim_desc),
    .busy        (busy),
    .active      (active)
  );

  cci_acquire u_acquire (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_carrier (in_carrier),
    .in_victim  (in_victim),
    .in_aggr    (in_aggr),
    .in_start   (in_start),
    .in_desc    (in_desc),
    .acq        (acq)
  );

  // ---- lane clock gate ------------------------------------------------------
  // The gate stays open for DRAIN_CYCLES after the buffer goes idle, so the
  // last symbols of a burst leave the pipeline before the clock stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (busy) begin
      drain_count <= 7'(DRAIN_CYCLES);
    end else if (drain_count != 7'd0) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  assign gate_enable = busy | (drain_count != 7'd0);

  cci_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // ---- demodulation and cancellation ----------------------------------------
  cci_aggr_demod u_demod (
    .clk       (gclk),
    .rst_n     (rst_n),
    .aggr_sym  (aggr_sym),
    .aggr_desc (aggr_desc),
    .acq       (acq),
    .mu_aggr   (mu_aggr),
    .dec       (dec)
  );

  cci_recon u_recon (
    .clk         (gclk),
    .rst_n       (rst_n),
    .victim_sym  (victim_sym),
    .victim_desc (victim_desc),
    .dec         (dec),
    .acq         (acq),
    .mu_recon    (mu_recon),
    .clean       (clean),
    .clean_desc  (clean_desc)
  );

  cci_victim_eq u_victim (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clean      (clean),
    .clean_desc (clean_desc),
    .acq        (acq),
    .mu_victim  (mu_victim),
    .pk_valid   (pk_valid),
    .pk_carrier (pk_carrier),
    .pk_data    (pk_data),
    .pk_last    (pk_last)
  );

  // ---- soft output ----------------------------------------------------------
  cci_out_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .pk_valid     (pk_valid),
    .pk_carrier   (pk_carrier),
    .pk_data      (pk_data),
    .pk_last      (pk_last),
    .soft_data    (soft_data),
    .soft_carrier (soft_carrier),
    .soft_last    (soft_last),
    .soft_valid   (soft_valid)
  );

endmodule
