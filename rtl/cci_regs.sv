// ============================================================================
// cci_regs.sv : register port handshake between clk_reg and clk_core
// ============================================================================
module cci_regs #(
  parameter int LANES = 1
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_reg_core_n,
  input  logic                  rst_ready_n,
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic [15:0]           reg_rdata,
  output logic                  reg_ack,
  input  logic                  late_event,
  input  logic                  invalid_event,
  input  logic [16*LANES-1:0]   frame_num,
  input  logic [4*LANES-1:0]    active,
  output logic [7:0]            mu_aggr,
  output logic [11:0]           mu_recon,
  output logic [11:0]           mu_victim
);

  logic        req_port;
  logic        we_port;
  logic [7:0]  addr_port;
  logic [15:0] wdata_port;

  logic        xfer_req;
  logic        xfer_start;
  logic        ack_reg_side;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;

  logic        req_core_side;
  logic        core_ready;
  logic        core_ack;
  logic        perform;
  logic [2:0]  performed;
  logic        reload;
  logic [15:0] read_value;
  logic [15:0] read_hold;

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  // ---- port registers -------------------------------------------------------
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_port   <= 1'b0;
      we_port    <= 1'b0;
      addr_port  <= '0;
      wdata_port <= '0;
    end else begin
      req_port   <= reg_req;
      we_port    <= reg_we;
      addr_port  <= reg_addr;
      wdata_port <= reg_wdata;
    end
  end

  // ---- held request ---------------------------------------------------------
  // No reset, so that a reset of either domain cannot change the address or
  // data while the core samples them.
  assign xfer_start = req_port & !xfer_req & !reg_ack & !ack_reg_side;

  always_ff @(posedge clk_reg) begin
    if (xfer_start) begin
      hold_we    <= we_port;
      hold_addr  <= addr_port;
      hold_wdata <= wdata_port;
    end
  end

  // ---- four-phase handshake -------------------------------------------------
  cci_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (ack_reg_side)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (xfer_start) begin
        xfer_req <= 1'b1;
      end else if (reg_ack && !req_port) begin
        xfer_req <= 1'b0;
      end
      if (xfer_req && ack_reg_side && !reg_ack) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_hold;
      end else if (!xfer_req && !ack_reg_side) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  // ---- request and acknowledge ----------------------------------------------
  // The synchronizer and the acknowledge follow the register reset, not the
  // core reset, so an access already performed still completes across a core
  // reset. core_ready keeps a new access waiting until the core is out of reset.
  // rst_reg_core_n and rst_ready_n change only at clk_core edges, so no reset
  // cuts perform within a cycle.
  cci_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_reg_core_n),
    .d     (xfer_req),
    .q     (req_core_side)
  );

  always_ff @(posedge clk_core or negedge rst_ready_n) begin
    if (!rst_ready_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign perform = req_core_side & !core_ack & core_ready;

  always_ff @(posedge clk_core or negedge rst_reg_core_n) begin
    if (!rst_reg_core_n) begin
      core_ack <= 1'b0;
    end else if (perform) begin
      core_ack <= 1'b1;
    end else if (!req_core_side) begin
      core_ack <= 1'b0;
    end
  end

  // ---- read data hold -------------------------------------------------------
  // A core reset asserted in the perform cycle can catch read_value on its way
  // to the reset values. core_ready has fallen by the third edge after such a
  // perform, so read_hold is loaded again there. The register side samples
  // read_hold no earlier than two clk_reg cycles after core_ack rises.
  always_ff @(posedge clk_core or negedge rst_reg_core_n) begin
    if (!rst_reg_core_n) begin
      performed <= '0;
    end else begin
      performed <= {performed[1:0], perform};
    end
  end

  assign reload = performed[2] & !core_ready;

  always_ff @(posedge clk_core) begin
    if (perform || reload) begin
      read_hold <= read_value;
    end
  end

  // ---- register file --------------------------------------------------------
  cci_regs_file #(
    .LANES (LANES)
  ) u_file (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .access        (perform),
    .write         (hold_we),
    .addr          (hold_addr),
    .wdata         (hold_wdata),
    .read_value    (read_value),
    .late_event    (late_event),
    .invalid_event (invalid_event),
    .frame_num     (frame_num),
    .active        (active),
    .mu_aggr       (mu_aggr),
    .mu_recon      (mu_recon),
    .mu_victim     (mu_victim)
  );

endmodule
