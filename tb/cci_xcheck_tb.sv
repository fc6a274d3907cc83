// ============================================================================
// cci_xcheck_tb.sv : unknown outputs after reset, four-state run
// ============================================================================
module cci_xcheck_tb;

  localparam int  LANES          = 1;
  localparam real CORE_PERIOD_NS = 6.25;
  localparam real REG_PERIOD_NS  = 25.0;
  localparam real REG_OFFSET_NS  = 3.3;
  localparam real CORE_RESET_NS  = 4 * CORE_PERIOD_NS;
  localparam real REG_RESET_NS   = 4 * REG_PERIOD_NS;
  localparam int  SETTLE_EDGES   = 4;
  localparam int  CORE_WINDOW    = 400;
  localparam int  REG_WINDOW     = 100;
  localparam int  READ_AT        = 40;
  localparam int  ACK_TIMEOUT    = 16;
  localparam int  REPORT_LIMIT   = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;

  logic [64*LANES-1:0] smp_data    = '0;
  logic [2*LANES-1:0]  smp_carrier = '0;
  logic [LANES-1:0]    smp_valid   = '0;
  logic [LANES-1:0]    smp_frame   = '0;
  logic [2*LANES-1:0]  smp_clip    = '0;
  logic [30*LANES-1:0] soft_data;
  logic [2*LANES-1:0]  soft_carrier;
  logic [LANES-1:0]    soft_last;
  logic [LANES-1:0]    soft_valid;
  logic [31:0]         mac_data    = '0;
  logic                mac_valid   = 1'b0;
  logic                mac_ready;
  logic                reg_req     = 1'b0;
  logic                reg_we      = 1'b0;
  logic [7:0]          reg_addr    = '0;
  logic [15:0]         reg_wdata   = '0;
  logic [15:0]         reg_rdata;
  logic                reg_ack;
  logic                test_mode   = 1'b0;
  logic                scan_en     = 1'b0;
  logic [15:0]         scan_in     = '0;
  logic [15:0]         scan_out;

  cci_top #(
    .LANES (LANES)
  ) dut (
    .smp_data     (smp_data),
    .smp_carrier  (smp_carrier),
    .smp_valid    (smp_valid),
    .smp_frame    (smp_frame),
    .smp_clip     (smp_clip),
    .soft_data    (soft_data),
    .soft_carrier (soft_carrier),
    .soft_last    (soft_last),
    .soft_valid   (soft_valid),
    .mac_data     (mac_data),
    .mac_valid    (mac_valid),
    .mac_ready    (mac_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  initial begin : core_clock
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : reg_clock
    #(REG_OFFSET_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  bit start_unknown = 1'b0;

  // The clocks run for a while first, so every flop is still unknown when
  // the resets fall. Each reset is then held for its minimum length.
  initial begin : resets
    repeat (2) @(posedge clk_reg);
    #1.0;
    start_unknown = $isunknown({mac_ready, soft_valid, soft_last, soft_carrier, reg_ack});
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(REG_RESET_NS) rst_reg_n = 1'b1;
    join
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $error("XCHECK %s at %0.3f ns", message, $realtime);
  endfunction

  int reset_failures = 0;
  int after_failures = 0;

  function automatic void judge(input string name, input bit good, input logic [63:0] value,
                                input bit in_reset);
    if (good) return;
    if (in_reset) reset_failures++;
    else          after_failures++;
    fail($sformatf("%s is %0h %s", name, value, in_reset ? "in reset" : "after reset"));
  endfunction

  function automatic void expect_known(input string name, input logic [63:0] value, input bit in_reset);
    judge(name, !$isunknown(value), value, in_reset);
  endfunction

  // ==========================================================================
  // Core domain checks
  // ==========================================================================
  // During the reset mac_ready and soft_valid must be low. From SETTLE_EDGES
  // edges after the release every control output must be known, and
  // soft_data only on a lane's words.
  bit core_reset_seen = 1'b0;
  int core_edges      = 0;
  int core_checked    = 0;
  int core_in_reset   = 0;
  int soft_data_idle_unknown = 0;

  function automatic void check_core(input bit in_reset);
    if (in_reset) begin
      judge("mac_ready", mac_ready === 1'b0, 64'(mac_ready), in_reset);
      judge("soft_valid", soft_valid === '0, 64'(soft_valid), in_reset);
    end else begin
      expect_known("mac_ready", 64'(mac_ready), in_reset);
      expect_known("soft_valid", 64'(soft_valid), in_reset);
    end
    expect_known("soft_last", 64'(soft_last), in_reset);
    expect_known("soft_carrier", 64'(soft_carrier), in_reset);
    for (int l = 0; l < LANES; l++) begin
      if (soft_valid[l] === 1'b1) begin
        expect_known($sformatf("soft_data lane %0d", l), 64'(soft_data[30*l +: 30]), in_reset);
      end else if ($isunknown(soft_data[30*l +: 30])) begin
        soft_data_idle_unknown++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen = 1'b1;
      core_edges      = 0;
      core_in_reset++;
      check_core(1'b1);
    end else if (core_reset_seen) begin
      core_edges++;
      if (core_edges > SETTLE_EDGES && core_checked < CORE_WINDOW) begin
        core_checked++;
        check_core(1'b0);
      end
    end
  end

  // ==========================================================================
  // Register domain checks
  // ==========================================================================
  // reg_rdata is defined only while reg_ack is high, so one read of ID is
  // made inside the window to have it checked at all.
  bit reg_reset_seen = 1'b0;
  int reg_edges      = 0;
  int reg_checked    = 0;
  int reg_in_reset   = 0;
  int rdata_checked  = 0;

  function automatic void check_reg(input bit in_reset);
    expect_known("reg_ack", 64'(reg_ack), in_reset);
    if (reg_ack === 1'b1) begin
      rdata_checked++;
      expect_known("reg_rdata", 64'(reg_rdata), in_reset);
    end
  endfunction

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_seen = 1'b1;
      reg_edges      = 0;
      reg_in_reset++;
      check_reg(1'b1);
    end else if (reg_reset_seen) begin
      reg_edges++;
      if (reg_edges > SETTLE_EDGES && reg_checked < REG_WINDOW) begin
        reg_checked++;
        check_reg(1'b0);
      end
    end
  end

  // ---- register read --------------------------------------------------------
  // The host drives on the falling edge, half a cycle clear of the port flops.
  bit read_done = 1'b0;

  task automatic read_id();
    int waited;
    @(negedge clk_reg);
    reg_addr = 8'h00;
    reg_we   = 1'b0;
    reg_req  = 1'b1;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_TIMEOUT);
    if (reg_ack !== 1'b1) fail("no reg_ack for a read of ID");
    if (reg_rdata !== 16'hCC12) fail($sformatf("ID reads 0x%04h", reg_rdata));
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after a read of ID");
    read_done = 1'b1;
  endtask

  initial begin : host
    wait (reg_checked >= READ_AT);
    read_id();
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin : finish_run
    fork
      wait (core_checked >= CORE_WINDOW && reg_checked >= REG_WINDOW && read_done);
      #(10us) fail("run did not reach the end of its windows");
    join_any

    // A run that starts from known values would prove nothing.
    if (!start_unknown) fail("outputs are known before the reset, so the run is not four-state");
    if (core_in_reset == 0 || reg_in_reset == 0 || rdata_checked == 0) begin
      fail($sformatf("checks did not run (%0d, %0d, %0d)", core_in_reset, reg_in_reset, rdata_checked));
    end
    $display("                     in reset   after reset");
    $display("core cycles          %8d   %11d", core_in_reset, core_checked);
    $display("register cycles      %8d   %11d", reg_in_reset, reg_checked);
    $display("failed checks        %8d   %11d", reset_failures, after_failures);
    $display("reg_rdata cycles checked        %0d", rdata_checked);
    $display("soft_data unknown, not judged   %0d lane cycles", soft_data_idle_unknown);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
