// ============================================================================
// cci_refill_tb.sv : queue refills at a frame start, all lanes
// ============================================================================
module cci_refill_tb #(
  parameter int LANES = 1
);

  // ==========================================================================
  // Registers and stated values
  // ==========================================================================
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_LATE_COUNT    = 8'h03;
  localparam logic [7:0] REG_INVALID_COUNT = 8'h04;

  localparam int CARRIERS     = 4;
  localparam int QUEUE_DEPTH  = 18;
  localparam int FRAME_WORDS  = 400;
  localparam int FRAME_EDGES  = CARRIERS * FRAME_WORDS;
  localparam int ACK_TIMEOUT  = 64;
  localparam int DRAIN_EDGES  = 1500;
  localparam int VMOD_64QAM   = 2;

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

  // 160 MHz core and 40 MHz register clock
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
  int case_failures = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      case_failures++;
      $error("REFILL FAIL %s", what);
    end
  endfunction

  initial begin
    #1ms;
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

  task automatic send(input int lane, input int carrier, input int frame, input int start, input int vlen);
    mac_words.push_back({1'b0, 1'(lane), 2'(carrier), 4'(frame), 12'(start), 12'(vlen)});
    mac_words.push_back({1'b1, 1'b0, 2'(VMOD_64QAM), 2'd0, 12'd0, 14'd0});
  endtask

  task automatic wait_link();
    while (mac_words.size() > 0) @(negedge clk_core);
    repeat (40) @(negedge clk_core);
  endtask

  task automatic wait_edge(input int target);
    while (edge_index < target) @(negedge clk_core);
  endtask

  // A 64-QAM burst gives one soft word per data symbol
  function automatic int burst_words(input int vlen);
    return vlen - 64;
  endfunction

  // ==========================================================================
  // Soft output
  // ==========================================================================
  int word_count [LANES][CARRIERS];
  int last_count [LANES][CARRIERS];

  always @(negedge clk_core) begin : observe
    for (int l = 0; l < LANES; l++) begin
      if (soft_valid[l] === 1'b1) begin
        word_count[l][soft_carrier[2*l +: 2]]++;
        if (soft_last[l] === 1'b1) last_count[l][soft_carrier[2*l +: 2]]++;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic reg_read(input logic [7:0] address, output logic [15:0] read_value);
    int waited;
    @(negedge clk_reg);
    reg_addr  = address;
    reg_we    = 1'b0;
    reg_wdata = '0;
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
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mac_words.delete();
    frame_at.delete();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        word_count[l][c] = 0;
        last_count[l][c] = 0;
      end
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (12) @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Frame starts
  // ==========================================================================
  // Frames 0 and 1 start on the same edges in every lane, carrier c on edge
  // first + c. Frame 0 begins a few edges after the call.
  int frame_edge;

  task automatic start_frames();
    frame_edge = edge_index + 8;
    while (frame_edge % CARRIERS != 0) frame_edge++;
    for (int f = 0; f < 2; f++) begin
      for (int c = 0; c < CARRIERS; c++) frame_at[frame_edge + f * FRAME_EDGES + c] = 1'b1;
    end
  endtask

  // Every carrier of every lane must give one whole burst, and LATE_COUNT
  // must hold the late descriptors alone.
  task automatic check_case(input string name, input int late, input int vlen);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        check(word_count[l][c] == burst_words(vlen) && last_count[l][c] == 1,
              $sformatf("%s: lane %0d carrier %0d gives %0d of %0d soft words and %0d last words", name, l, c,
                        word_count[l][c], burst_words(vlen), last_count[l][c]));
        $display("%s: lane %0d carrier %0d, %0d of %0d soft words", name, l, c, word_count[l][c],
                 burst_words(vlen));
      end
    end
    reg_expect(REG_LATE_COUNT, 16'(late), $sformatf("%s: LATE_COUNT", name));
    reg_expect(REG_INVALID_COUNT, 16'h0000, $sformatf("%s: INVALID_COUNT", name));
    reg_expect(REG_STATUS, 16'h0001, $sformatf("%s: STATUS", name));
    $display("%s: %0d lane(s), %0d late descriptors, %0s", name, LANES, late,
             (case_failures == 0) ? "every start kept" : "starts lost");
    case_failures = 0;
  endtask

  // ==========================================================================
  // Two late descriptors ahead of a start at count 3
  // ==========================================================================
  // Both pending descriptors of every queue are late at count 0 of frame 1,
  // so all four queues of each lane refill together and the start behind
  // them lies at w + 3.
  localparam int PAIR_START = 3;
  localparam int PAIR_VLEN  = 128;

  task automatic pair_case();
    core_reset();
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        send(l, c, 0, FRAME_WORDS + 10, PAIR_VLEN);
        send(l, c, 0, FRAME_WORDS + 11, PAIR_VLEN);
        send(l, c, 1, PAIR_START, PAIR_VLEN);
      end
    end
    wait_link();

    start_frames();
    wait_edge(frame_edge + FRAME_EDGES + CARRIERS * (PAIR_START + PAIR_VLEN) + DRAIN_EDGES);
    check_case("pair", 2 * CARRIERS * LANES, PAIR_VLEN);
  endtask

  // ==========================================================================
  // Full queues ahead of a start at count 60
  // ==========================================================================
  // Every queue holds 18 descriptors of frame 0 beyond its end, all late at
  // frame 1. The start at count 60 is sent at frame 1 and waits in the link
  // until its queue has room.
  localparam int FULL_START = 60;
  localparam int FULL_VLEN  = 200;

  task automatic full_case();
    core_reset();
    for (int n = 0; n < QUEUE_DEPTH; n++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CARRIERS; c++) send(l, c, 0, FRAME_WORDS + n, 128);
      end
    end
    wait_link();

    start_frames();
    wait_edge(frame_edge + FRAME_EDGES);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CARRIERS; c++) send(l, c, 1, FULL_START, FULL_VLEN);
    end
    wait_edge(frame_edge + FRAME_EDGES + CARRIERS * (FULL_START + FULL_VLEN) + DRAIN_EDGES);
    check_case("full", QUEUE_DEPTH * CARRIERS * LANES, FULL_VLEN);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    power_on();
    pair_case();
    full_case();
    if (failures == 0) $display("REFILL PASS %0d lane(s)", LANES);
    else $display("REFILL FAIL %0d lane(s), %0d errors", LANES, failures);
    $finish;
  end

endmodule

// ---- two-lane top -----------------------------------------------------------
module cci_refill_two_lanes_tb;

  cci_refill_tb #(
    .LANES (2)
  ) bench ();

endmodule
