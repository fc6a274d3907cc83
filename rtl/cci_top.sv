// ============================================================================
// cci_top.sv : co-channel interference canceller top level
// ============================================================================
module cci_top
  import cci_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic [64*LANES-1:0] smp_data,
  input  logic [2*LANES-1:0]  smp_carrier,
  input  logic [LANES-1:0]    smp_valid,
  input  logic [LANES-1:0]    smp_frame,
  input  logic [2*LANES-1:0]  smp_clip,
  output logic [30*LANES-1:0] soft_data,
  output logic [2*LANES-1:0]  soft_carrier,
  output logic [LANES-1:0]    soft_last,
  output logic [LANES-1:0]    soft_valid,
  input  logic [31:0]         mac_data,
  input  logic                mac_valid,
  output logic                mac_ready,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [7:0]          reg_addr,
  input  logic [15:0]         reg_wdata,
  output logic [15:0]         reg_rdata,
  output logic                reg_ack,
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,
  input  logic                test_mode,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  logic                         core_rst_n;
  logic                         reg_rst_n;
  logic                         reg_core_rst_n;
  logic                         ready_rst_n;

  logic [4*LANES-1:0]           pend_valid;
  cci_desc_t [4*LANES-1:0]      pend_desc;
  logic [4*LANES-1:0]           next_valid;
  cci_desc_t [4*LANES-1:0]      next_desc;
  logic [4*LANES-1:0]           take;
  logic [4*LANES-1:0]           late;
  logic [4*LANES-1:0]           late_next;
  logic                         late_event;
  logic                         invalid_event;
  logic [16*LANES-1:0]          frame_num;
  logic [4*LANES-1:0]           active;
  logic [7:0]                   mu_aggr;
  logic [11:0]                  mu_recon;
  logic [11:0]                  mu_victim;

  // ---- reset synchronizers --------------------------------------------------
  cci_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cci_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The core side of the register handshake sees each reset only at clk_core
  // edges, because its enables reach flops that the other reset does not
  // clear. Both synchronizers below therefore also assert after two edges.
  cci_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reg_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_core_rst_n)
  );

  cci_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_ready_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ready_rst_n)
  );

  // ---- lanes ----------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cci_lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .smp_data     (smp_data[64*l +: 64]),
      .smp_carrier  (smp_carrier[2*l +: 2]),
      .smp_valid    (smp_valid[l]),
      .smp_frame    (smp_frame[l]),
      .smp_clip     (smp_clip[2*l +: 2]),
      .pend_valid   (pend_valid[4*l +: 4]),
      .pend_desc    (pend_desc[4*l +: 4]),
      .next_valid   (next_valid[4*l +: 4]),
      .next_desc    (next_desc[4*l +: 4]),
      .take         (take[4*l +: 4]),
      .late         (late[4*l +: 4]),
      .late_next    (late_next[4*l +: 4]),
      .frame_num    (frame_num[16*l +: 16]),
      .active       (active[4*l +: 4]),
      .mu_aggr      (mu_aggr),
      .mu_recon     (mu_recon),
      .mu_victim    (mu_victim),
      .soft_data    (soft_data[30*l +: 30]),
      .soft_carrier (soft_carrier[2*l +: 2]),
      .soft_last    (soft_last[l]),
      .soft_valid   (soft_valid[l])
    );
  end

  // ---- scheduler ------------------------------------------------------------
  cci_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .mac_data      (mac_data),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .pend_valid    (pend_valid),
    .pend_desc     (pend_desc),
    .next_valid    (next_valid),
    .next_desc     (next_desc),
    .take          (take),
    .late          (late),
    .late_next     (late_next),
    .late_event    (late_event),
    .invalid_event (invalid_event)
  );

  // ---- registers ------------------------------------------------------------
  cci_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .rst_reg_core_n (reg_core_rst_n),
    .rst_ready_n    (ready_rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .late_event     (late_event),
    .invalid_event  (invalid_event),
    .frame_num      (frame_num),
    .active         (active),
    .mu_aggr        (mu_aggr),
    .mu_recon       (mu_recon),
    .mu_victim      (mu_victim)
  );

  // ---- scan -----------------------------------------------------------------
  // Chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
