// ============================================================================
// cci_regs_file.sv : control and status registers in clk_core
// ============================================================================
module cci_regs_file #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  access,
  input  logic                  write,
  input  logic [7:0]            addr,
  input  logic [15:0]           wdata,
  output logic [15:0]           read_value,
  input  logic                  late_event,
  input  logic                  invalid_event,
  input  logic [16*LANES-1:0]   frame_num,
  input  logic [4*LANES-1:0]    active,
  output logic [7:0]            mu_aggr,
  output logic [11:0]           mu_recon,
  output logic [11:0]           mu_victim
);

  // ---- addresses ------------------------------------------------------------
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_LATE_COUNT    = 8'h03;
  localparam logic [7:0] ADDR_INVALID_COUNT = 8'h04;
  localparam logic [7:0] ADDR_MU_AGGR       = 8'h05;
  localparam logic [7:0] ADDR_MU_RECON      = 8'h06;
  localparam logic [7:0] ADDR_MU_VICTIM     = 8'h07;
  localparam logic [7:0] ADDR_FRAME0        = 8'h08;
  localparam logic [7:0] ADDR_FRAME1        = 8'h09;
  localparam logic [7:0] ADDR_ACTIVE        = 8'h0A;

  localparam logic [15:0] ID_VALUE = 16'hCC12;

  logic [15:0] scratch;
  logic [3:0]  mu_recon_preamble;
  logic [3:0]  mu_recon_data;
  logic [1:0]  status;
  logic [15:0] late_count;
  logic [15:0] invalid_count;
  logic        write_scratch;
  logic        write_status;
  logic        write_mu_aggr;
  logic        write_mu_recon;
  logic        write_mu_victim;
  logic [31:0] frame_all;
  logic [7:0]  active_all;

  // ---- write decode ---------------------------------------------------------
  assign write_scratch   = access & write & (addr == ADDR_SCRATCH);
  assign write_status    = access & write & (addr == ADDR_STATUS);
  assign write_mu_aggr   = access & write & (addr == ADDR_MU_AGGR);
  assign write_mu_recon  = access & write & (addr == ADDR_MU_RECON);
  assign write_mu_victim = access & write & (addr == ADDR_MU_VICTIM);

  // ---- control registers ----------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch           <= 16'h0000;
      mu_aggr           <= 8'h86;
      mu_recon_preamble <= 4'h3;
      mu_recon_data     <= 4'hC;
      mu_victim         <= 12'hB33;
    end else begin
      if (write_scratch) begin
        scratch <= wdata;
      end
      if (write_mu_aggr) begin
        mu_aggr <= wdata[7:0];
      end
      if (write_mu_recon) begin
        mu_recon_preamble <= wdata[3:0];
        mu_recon_data     <= wdata[11:8];
      end
      if (write_mu_victim) begin
        mu_victim <= wdata[11:0];
      end
    end
  end

  assign mu_recon = {mu_recon_data, 4'h0, mu_recon_preamble};

  // ---- status and event counters --------------------------------------------
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status        <= '0;
      late_count    <= '0;
      invalid_count <= '0;
    end else begin
      status[0] <= late_event | (status[0] & !(write_status & wdata[0]));
      status[1] <= invalid_event | (status[1] & !(write_status & wdata[1]));
      if (late_event && (late_count != 16'hFFFF)) begin
        late_count <= late_count + 16'd1;
      end
      if (invalid_event && (invalid_count != 16'hFFFF)) begin
        invalid_count <= invalid_count + 16'd1;
      end
    end
  end

  // ---- read multiplexer -----------------------------------------------------
  assign frame_all  = 32'(frame_num);
  assign active_all = 8'(active);

  always_comb begin
    case (addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_SCRATCH:       read_value = scratch;
      ADDR_STATUS:        read_value = {14'd0, status};
      ADDR_LATE_COUNT:    read_value = late_count;
      ADDR_INVALID_COUNT: read_value = invalid_count;
      ADDR_MU_AGGR:       read_value = {8'd0, mu_aggr};
      ADDR_MU_RECON:      read_value = {4'd0, mu_recon};
      ADDR_MU_VICTIM:     read_value = {4'd0, mu_victim};
      ADDR_FRAME0:        read_value = frame_all[15:0];
      ADDR_FRAME1:        read_value = frame_all[31:16];
      ADDR_ACTIVE:        read_value = {8'd0, active_all};
      default:            read_value = 16'h0000;
    endcase
  end

endmodule
