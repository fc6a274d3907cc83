// ============================================================================
// cci_interface_tb.sv : late counts, STATUS clears and step writes
// ============================================================================
module cci_interface_tb #(
  parameter int LANES = 1
);

  // ==========================================================================
  // Registers and stated values
  // ==========================================================================
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_LATE_COUNT    = 8'h03;
  localparam logic [7:0] REG_INVALID_COUNT = 8'h04;
  localparam logic [7:0] REG_MU_AGGR       = 8'h05;
  localparam logic [7:0] REG_MU_RECON      = 8'h06;
  localparam logic [7:0] REG_MU_VICTIM     = 8'h07;

  localparam int CARRIERS    = 4;
  localparam int QUEUE_DEPTH = 18;
  localparam int ACK_TIMEOUT = 64;

  // Edges from the one that takes a burst's first word at the sample port to
  // the one at which each unit takes its step register, when the buffer's
  // read rotation serves the carrier at once. The rotation restarts at the
  // end of a core reset and can add up to three edges.
  localparam int TAKE_AGGR   = 516;
  localparam int TAKE_RECON  = 528;
  localparam int TAKE_VICTIM = 539;

  // Step registers, their reset values and the values written near a start
  localparam logic [7:0]  STEP_REG   [3] = '{REG_MU_AGGR, REG_MU_RECON, REG_MU_VICTIM};
  localparam logic [15:0] STEP_RESET [3] = '{16'h0086, 16'h0C03, 16'h0B33};
  localparam logic [15:0] STEP_NEW   [3] = '{16'h0079, 16'h0A05, 16'h0A44};
  localparam int          STEP_TAKE  [3] = '{TAKE_AGGR, TAKE_RECON, TAKE_VICTIM};
  localparam string       STEP_NAME  [3] = '{"MU_AGGR", "MU_RECON", "MU_VICTIM"};

  // ==========================================================================
  // Clocks and ports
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // 160 MHz core and 40 MHz register clock, at a fixed offset
  initial forever #3.125 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever begin
      clk_reg = ~clk_reg;
      #12.5;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $error("INTERFACE FAIL %s", what);
    end
  endfunction

  initial begin
    #2ms;
    check(1'b0, "run did not end");
    $finish;
  end

  // ==========================================================================
  // Sample stream and MAC link
  // ==========================================================================
  // Every lane takes a word in every cycle, carrier e mod 4 at edge e, and
  // smp_frame marks the words at the edges listed in frame_at.
  int          edge_index = 0;
  bit          frame_at [int];
  logic [31:0] mac_words [$];

  always @(posedge clk_core) begin : drive
    edge_index++;

    if (mac_valid && mac_ready) void'(mac_words.pop_front());
    mac_valid <= (mac_words.size() > 0);
    mac_data  <= (mac_words.size() > 0) ? mac_words[0] : 32'h0;

    for (int l = 0; l < LANES; l++) begin
      smp_data[64*l +: 64]  <= {$urandom, $urandom};
      smp_carrier[2*l +: 2] <= 2'(edge_index + 1);
      smp_valid[l]          <= 1'b1;
      smp_frame[l]          <= frame_at.exists(edge_index + 1);
    end
  end

  function automatic logic [31:0] word0(input int lane, input int carrier, input logic [3:0] frame,
                                        input int start, input int vlen);
    return {1'b0, 1'(lane), 2'(carrier), frame, 12'(start), 12'(vlen)};
  endfunction

  function automatic logic [31:0] word1(input int alen);
    return {1'b1, 1'b0, 2'd0, 2'd0, 12'(alen), 14'd0};
  endfunction

  // Frame 8 lies half the frame count ahead, so the descriptor is late on the
  // first word of its carrier after time zero.
  task automatic send_late(input int lane, input int carrier);
    mac_words.push_back(word0(lane, carrier, 4'd8, 0, 128));
    mac_words.push_back(word1(0));
  endtask

  task automatic wait_link();
    while (mac_words.size() > 0) @(negedge clk_core);
    repeat (40) @(negedge clk_core);
  endtask

  task automatic wait_edge(input int target);
    while (edge_index < target) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Observation points
  // ==========================================================================
  // Hierarchical reads only, to place the performed access and each count on
  // an edge. Sampled mid-cycle, so perform high means the access takes effect
  // at the next edge.
  bit          observing    = 1'b0;
  int          perform_lag  = -1;
  int          count_lag    = -1;
  int          perform_edge = -1;
  int          count_edges [$];
  logic [15:0] count_seen   = '0;

  always @(negedge clk_core) begin : observe
    logic [15:0] count;
    count = dut.u_regs.u_file.late_count;
    if (observing) begin
      if (dut.u_regs.perform === 1'b1) perform_edge = edge_index + 1;
      if (count !== count_seen) begin
        if (count !== 16'h0000) begin
          check(count === count_seen + 16'd1,
                $sformatf("LATE_COUNT stepped from %0d to %0d at edge %0d", count_seen, count, edge_index));
          count_edges.push_back(edge_index);
        end
        count_seen = count;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The host raises reg_req on a falling clk_reg edge, at or after the core
  // edge request_at, and remembers the edge in request_edge.
  int reg_phase    = -1;
  int request_edge = -1;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                            input int request_at, output logic [15:0] read_value);
    int waited;
    do @(negedge clk_reg); while (edge_index < request_at);
    request_edge = edge_index;
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = value;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    check(reg_ack === 1'b1, $sformatf("no reg_ack for address 0x%02h", address));
    read_value = reg_rdata;
    reg_req    = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    check(reg_ack === 1'b0, $sformatf("reg_ack stays high after address 0x%02h", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_access(1'b0, address, 16'h0000, 0, value);
    check(value === expected, $sformatf("%s reads 0x%04h, expected 0x%04h", what, value, expected));
  endtask

  // First edge at or after from on which the host can raise reg_req
  function automatic int request_slot(input int from);
    int slot;
    slot = from;
    while (slot % 4 != reg_phase) slot++;
    return slot;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The reset ends at the second core edge after the pin rises.
  int reset_end = 0;

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mac_words.delete();
    frame_at.delete();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_end  = edge_index + 2;
    repeat (6) @(negedge clk_core);
    count_edges.delete();
    perform_edge = -1;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (12) @(negedge clk_reg);
    @(negedge clk_reg);
    reg_phase = edge_index % 4;
    count_seen = '0;
    observing  = 1'b1;
  endtask

  // ==========================================================================
  // Late descriptors at one frame start
  // ==========================================================================
  // Every queue of every lane is filled with late descriptors, and each
  // carrier of each lane reaches time zero on the same edges.
  task automatic late_case();
    int total;
    int frame_edge;
    int rotation_counts;
    int trail;
    int gaps;

    core_reset();
    total = 0;
    for (int n = 0; n < QUEUE_DEPTH; n++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          send_late(l, c);
          total++;
        end
      end
    end
    wait_link();

    frame_edge = edge_index + 8;
    while (frame_edge % 4 != 0) frame_edge++;
    for (int c = 0; c < CARRIERS; c++) frame_at[frame_edge + c] = 1'b1;
    wait_edge(frame_edge + 1200);

    check(count_edges.size() == total,
          $sformatf("%0d late descriptors, %0d counts", total, count_edges.size()));
    reg_expect(REG_LATE_COUNT, 16'(total), "LATE_COUNT after the frame start");
    reg_expect(REG_STATUS, 16'h0001, "STATUS after the frame start");
    reg_expect(REG_INVALID_COUNT, 16'h0000, "INVALID_COUNT after the frame start");

    // The first rotation finds two late descriptors on each of its words.
    // Their counts follow one per edge, the first on the usual edge after
    // its word, the last trailing the last word by 8 * LANES - 4 edges.
    rotation_counts = 2 * CARRIERS * LANES;
    if (count_edges.size() < rotation_counts) return;
    for (int i = 0; i < rotation_counts; i++) begin
      check(count_edges[i] == frame_edge + count_lag + i,
            $sformatf("count %0d of the first rotation on edge %0d after time zero, expected %0d", i,
                      count_edges[i] - frame_edge, count_lag + i));
    end
    trail = count_edges[rotation_counts - 1] - (frame_edge + CARRIERS - 1 + count_lag);
    gaps  = 0;
    for (int i = 1; i < count_edges.size(); i++) begin
      if (count_edges[i] != count_edges[i - 1] + 1) gaps++;
    end
    $display("late: %0d lane(s), %0d descriptors counted on edges %0d to %0d after time zero, %0d gaps",
             LANES, total, count_edges[0] - frame_edge, count_edges[$] - frame_edge, gaps);
    $display("late: last count of the first rotation %0d edges behind the usual edge of its word", trail);
  endtask

  // ==========================================================================
  // STATUS clear against a late count
  // ==========================================================================
  // Each carrier holds one late descriptor, and only the word at the chosen
  // edge carries smp_frame, so exactly one count is made.
  task automatic clear_trial(input int offset, input bit calibrate);
    int request_at;
    int frame_edge;
    int measured;
    logic [15:0] unused;

    core_reset();
    for (int c = 0; c < CARRIERS; c++) send_late(0, c);
    wait_link();

    request_at = request_slot(edge_index + 40);
    frame_edge = calibrate ? request_at - 30 : request_at + perform_lag + offset - count_lag;
    frame_at[frame_edge] = 1'b1;
    reg_access(1'b1, REG_STATUS, 16'h0001, request_at, unused);
    wait_edge(frame_edge + 40);

    check(count_edges.size() == 1, $sformatf("clear trial %0d: %0d counts", offset, count_edges.size()));
    if (count_edges.size() == 0) return;
    if (calibrate) begin
      perform_lag = perform_edge - request_edge;
      count_lag   = count_edges[0] - frame_edge;
      $display("clear: access performed %0d edges after reg_req, count %0d edges after the word",
               perform_lag, count_lag);
    end
    measured = count_edges[0] - perform_edge;
    if (!calibrate) begin
      check(measured == offset, $sformatf("clear trial %0d: count lands %0d edges from the clear", offset,
                                          measured));
    end
    reg_expect(REG_LATE_COUNT, 16'h0001, $sformatf("LATE_COUNT, count %0d edges from the clear", measured));
    reg_expect(REG_STATUS, (measured >= 0) ? 16'h0001 : 16'h0000,
               $sformatf("STATUS, count %0d edges from the clear", measured));
    $display("clear: count %2d edges from the clear, STATUS[0] %0d", measured, measured >= 0);
  endtask

  task automatic clear_case();
    for (int offset = -2; offset <= 2; offset++) clear_trial(offset, 1'b0);
  endtask

  // ==========================================================================
  // Step register written around a burst start
  // ==========================================================================
  // The unit's own copy of the step fields, read for one carrier
  function automatic logic [11:0] step_taken(input int unit, input int carrier);
    case (unit)
      0: return {4'h0, dut.g_lane[0].u_lane.u_demod.burst_mu_data[carrier],
                 dut.g_lane[0].u_lane.u_demod.burst_mu_preamble[carrier]};
      1: return {dut.g_lane[0].u_lane.u_recon.burst_mu_data[carrier], 4'h0,
                 dut.g_lane[0].u_lane.u_recon.burst_mu_preamble[carrier]};
      default: return dut.g_lane[0].u_lane.u_victim.ctx_mu[carrier];
    endcase
  endfunction

  function automatic logic [11:0] step_fields(input int unit, input logic [15:0] value);
    case (unit)
      0: return {4'h0, value[7:0]};
      1: return {value[11:8], 4'h0, value[3:0]};
      default: return value[11:0];
    endcase
  endfunction

  // The buffer reads each carrier once in four edges, in a rotation that
  // restarts at the end of a core reset, so a first word that just misses
  // its carrier's read waits up to three edges more.
  function automatic int take_edge(input int unit, input int start_edge);
    int carrier;
    carrier = start_edge % CARRIERS;
    return start_edge + STEP_TAKE[unit] + ((reset_end + 1 + carrier - start_edge) % 4 + 4) % 4;
  endfunction

  // offset places the write's edge from the first word at the sample port,
  // or with from_take from the edge at which the unit takes the register.
  task automatic step_trial(input int unit, input bit from_take, input int offset);
    int start_edge;
    int request_at;
    int carrier;
    int take;
    logic [11:0] taken;
    logic [11:0] old_value;
    logic [11:0] new_value;
    logic [11:0] expected;
    logic [15:0] unused;
    string       used;

    core_reset();
    start_edge = edge_index + 60;
    request_at = (from_take ? take_edge(unit, start_edge) : start_edge) + offset - perform_lag;
    while (request_at % 4 != reg_phase) begin
      start_edge++;
      request_at++;
    end
    carrier = start_edge % CARRIERS;
    take    = take_edge(unit, start_edge);
    mac_words.push_back(word0(0, carrier, 4'd0, 0, 128));
    mac_words.push_back(word1(128));
    frame_at[start_edge] = 1'b1;

    reg_access(1'b1, STEP_REG[unit], STEP_NEW[unit], request_at, unused);
    check(perform_edge == request_at + perform_lag,
          $sformatf("%s write performed on edge %0d, planned %0d", STEP_NAME[unit], perform_edge,
                    request_at + perform_lag));
    wait_edge(start_edge + TAKE_VICTIM + 40);

    taken     = step_taken(unit, carrier);
    old_value = step_fields(unit, STEP_RESET[unit]);
    new_value = step_fields(unit, STEP_NEW[unit]);
    expected  = (perform_edge < take) ? new_value : old_value;
    check(taken === expected,
          $sformatf("%s written %0d edges from the first word, %0d from its take: uses 0x%03h, expected 0x%03h",
                    STEP_NAME[unit], perform_edge - start_edge, perform_edge - take, taken, expected));
    used = (taken === new_value) ? "new" : (taken === old_value) ? "old" : "mixed";
    $display("step: %s written %0d edges from the first word, %0d from its take, burst uses the %s value",
             STEP_NAME[unit], perform_edge - start_edge, perform_edge - take, used);
  endtask

  task automatic step_case();
    for (int unit = 0; unit < 3; unit++) begin
      for (int offset = -1; offset <= 1; offset++) step_trial(unit, 1'b0, offset);
      for (int offset = -1; offset <= 1; offset++) step_trial(unit, 1'b1, offset);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  string run_case = "all";

  initial begin
    void'($value$plusargs("case=%s", run_case));
    power_on();
    clear_trial(0, 1'b1);
    if (run_case == "all" || run_case == "late") late_case();
    if (run_case == "all" || run_case == "clear") clear_case();
    if (run_case == "all" || run_case == "step") step_case();
    if (failures == 0) $display("INTERFACE PASS %s, %0d lane(s)", run_case, LANES);
    else $display("INTERFACE FAIL %s, %0d errors", run_case, failures);
    $finish;
  end

endmodule

// ---- two-lane top -----------------------------------------------------------
module cci_interface_two_lanes_tb;

  cci_interface_tb #(
    .LANES (2)
  ) bench ();

endmodule
