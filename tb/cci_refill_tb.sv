// ============================================================================
// cci_refill_tb.sv : queue refills behind late descriptors at a frame start
// ============================================================================
// Checks the refill bounds of the interface specification, section 3.4, for
// a start behind k late descriptors, in every column that the build's lane
// count gives:
//
//   alone  one queue refills, no other queue of the block does (column 1)
//   lane   the four queues of one lane refill together, the other queues
//          of the block refill nothing (column 2)
//   block  the eight queues of two lanes refill together (column 3, LANES = 2)
//   burst  two late descriptors, and every other queue of the block refills
//          after starting a burst on its word (the sentence after the table)
//   pair   every queue of the block loses two descriptors and holds a start
//          at the same offset (measuring run only; the worked example below
//          checks it at the bound)
//
// Each case runs with carrier orders and lane phases drawn from a fixed
// seed, and with the queue under test drawn among the refilling queues. The
// other refilling queues each lose two descriptors and refill two, the most
// that the statement allows them. The two cases of the section's worked
// example follow: two late descriptors on every queue of the block ahead of
// a start at the bound (pair), and full queues ahead of a start that the
// block's refill rate reaches (full).
//
// With +measure the bench finds, for each case and order, the earliest
// start that is kept, and prints the latest of these over the orders drawn.
// With +probe +kind=K +k=N +orders=M +order_seed=S it runs one case in M
// orders, one word before the bound and, where that start is lost, at the
// bound, which must keep it.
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
  localparam int QUEUES       = CARRIERS * LANES;
  localparam int QUEUE_DEPTH  = 18;
  localparam int MAX_PLAN     = 24;
  localparam int ACK_TIMEOUT  = 64;
  localparam int DRAIN_EDGES  = 1500;
  localparam int VMOD_64QAM   = 2;

  // Orders drawn for each case in the checking run and in the measuring run
  localparam int CHECK_ORDERS   = 8;
  localparam int MEASURE_ORDERS = 48;
  localparam int MEASURE_LIMIT  = 16;

  // Bounds of section 3.4 for k = 1 to 4 late descriptors, in words after w
  localparam int BOUND_ALONE [4] = '{0, 2, 2, 4};
  localparam int BOUND_LANE  [4] = '{0, 3, 5, 6};
  localparam int BOUND_BLOCK [4] = '{0, 5, 7, 9};
  localparam int BOUND_BURST     = 2;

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
  int failures      = 0;
  int case_failures = 0;
  int cases_run     = 0;
  bit measuring     = 1'b0;

  // In a measuring search a lost start is the expected outcome of a start
  // below the earliest kept one, so it is counted, not reported.
  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      case_failures++;
      if (!measuring) begin
        failures++;
        $error("REFILL FAIL %s", what);
      end
    end
  endfunction

  initial begin
    #200ms;
    failures++;
    $error("REFILL FAIL run did not end");
    $finish;
  end

  // ==========================================================================
  // Sample stream and MAC link
  // ==========================================================================
  // Every lane takes a word in every cycle. Lane l presents carrier
  // order[l][(e - phase[l]) mod 4] at edge e, and smp_frame marks the words
  // whose edge and lane are listed in frame_at.
  int          edge_index = 0;
  int          order [LANES][CARRIERS];
  int          phase [LANES];
  bit          frame_at [int];
  logic [31:0] mac_words [$];

  function automatic int slot_of(input int lane, input int at_edge);
    return ((at_edge - phase[lane]) % CARRIERS + CARRIERS) % CARRIERS;
  endfunction

  always @(posedge clk_core) begin : drive
    edge_index++;

    if (mac_valid && mac_ready) void'(mac_words.pop_front());
    mac_valid <= (mac_words.size() > 0);
    mac_data  <= (mac_words.size() > 0) ? mac_words[0] : 32'h0;

    for (int l = 0; l < LANES; l++) begin
      smp_data[64*l +: 64]  <= {$urandom, $urandom};
      smp_carrier[2*l +: 2] <= 2'(order[l][slot_of(l, edge_index + 1)]);
      smp_valid[l]          <= 1'b1;
      smp_frame[l]          <= frame_at.exists((edge_index + 1) * LANES + l);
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
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("REFILL FAIL no reg_ack for address 0x%02h", address);
    end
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
  // The carrier order and the lanes' phases change only while the core is
  // in reset, so that each carrier's words stay four cycles apart while the
  // stream runs (section 2.2).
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
    for (int l = 0; l < LANES; l++) begin
      phase[l] = 0;
      for (int c = 0; c < CARRIERS; c++) order[l][c] = c;
    end
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (12) @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Carrier orders
  // ==========================================================================
  // Order 0 is the plain rotation 0, 1, 2, 3 in both lanes, in phase. Every
  // further order draws a carrier order for each lane and a phase of 0 to 3
  // cycles for lane 1, so that the lanes' frame starts need not line up.
  int unsigned order_seed = 1;

  // A linear congruential generator of its own, so that the orders do not
  // depend on the simulator's random streams
  function automatic int draw(input int range);
    order_seed = order_seed * 32'd1103515245 + 32'd12345;
    return int'((order_seed >> 16) % range);
  endfunction

  task automatic choose_order(input int number);
    int pick;
    int held;
    for (int l = 0; l < LANES; l++) begin
      phase[l] = 0;
      for (int c = 0; c < CARRIERS; c++) order[l][c] = c;
    end
    if (number > 0) begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = CARRIERS - 1; c > 0; c--) begin
          pick        = draw(c + 1);
          held        = order[l][c];
          order[l][c] = order[l][pick];
          order[l][pick] = held;
        end
        if (l > 0) begin
          phase[l] = draw(CARRIERS);
        end
      end
    end
  endtask

  function automatic string order_text();
    string text = "";
    for (int l = 0; l < LANES; l++) begin
      text = {text, $sformatf("%slane %0d order %0d%0d%0d%0d phase %0d", (l > 0) ? ", " : "", l,
                              order[l][0], order[l][1], order[l][2], order[l][3], phase[l])};
    end
    return text;
  endfunction

  // ==========================================================================
  // Descriptor plans
  // ==========================================================================
  // Each queue gets a list of descriptors. Frame 0 descriptors start beyond
  // the frame's last symbol, so they are late at count 0 of frame 1 (w = 0).
  int plan_frame [QUEUES][MAX_PLAN];
  int plan_start [QUEUES][MAX_PLAN];
  int plan_vlen  [QUEUES][MAX_PLAN];
  int plan_count [QUEUES];

  function automatic void plan_clear();
    for (int q = 0; q < QUEUES; q++) plan_count[q] = 0;
  endfunction

  function automatic void plan_add(input int queue, input int frame, input int start, input int vlen);
    plan_frame[queue][plan_count[queue]] = frame;
    plan_start[queue][plan_count[queue]] = start;
    plan_vlen[queue][plan_count[queue]]  = vlen;
    plan_count[queue]++;
  endfunction

  // Descriptors go out in turns over the queues, in plan order within each.
  task automatic send_plan();
    int most = 0;
    for (int q = 0; q < QUEUES; q++) if (plan_count[q] > most) most = plan_count[q];
    for (int n = 0; n < most; n++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (n < plan_count[q]) send(q / CARRIERS, q % CARRIERS, plan_frame[q][n], plan_start[q][n], plan_vlen[q][n]);
      end
    end
  endtask

  // ==========================================================================
  // Frame starts
  // ==========================================================================
  // Frames 0 and 1 of lane l start on the four edges from first + phase[l]
  // on, one rotation of the lane's order. Frame 0 begins a few edges after
  // the call.
  int frame_edge;

  task automatic start_frames(input int frame_words);
    frame_edge = edge_index + 8;
    while (frame_edge % CARRIERS != 0) frame_edge++;
    for (int f = 0; f < 2; f++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < CARRIERS; s++) begin
          frame_at[(frame_edge + f * CARRIERS * frame_words + phase[l] + s) * LANES + l] = 1'b1;
        end
      end
    end
  endtask

  // Every frame 1 descriptor of the plan must give one whole burst, and
  // LATE_COUNT must hold the frame 0 descriptors alone.
  task automatic check_plan(input string name);
    int words;
    int bursts;
    int late = 0;
    for (int q = 0; q < QUEUES; q++) begin
      words  = 0;
      bursts = 0;
      for (int n = 0; n < plan_count[q]; n++) begin
        if (plan_frame[q][n] == 1) begin
          words += burst_words(plan_vlen[q][n]);
          bursts++;
        end else begin
          late++;
        end
      end
      check(word_count[q / CARRIERS][q % CARRIERS] == words && last_count[q / CARRIERS][q % CARRIERS] == bursts,
            $sformatf("%s: lane %0d carrier %0d gives %0d of %0d soft words and %0d of %0d last words (%s)",
                      name, q / CARRIERS, q % CARRIERS, word_count[q / CARRIERS][q % CARRIERS], words,
                      last_count[q / CARRIERS][q % CARRIERS], bursts, order_text()));
    end
    reg_expect(REG_LATE_COUNT, 16'(late), $sformatf("%s: LATE_COUNT (%s)", name, order_text()));
    reg_expect(REG_INVALID_COUNT, 16'h0000, $sformatf("%s: INVALID_COUNT", name));
    reg_expect(REG_STATUS, (late > 0) ? 16'h0001 : 16'h0000, $sformatf("%s: STATUS", name));
  endtask

  // Runs the plan from a core reset and returns whether every start was kept
  task automatic run_plan(input string name, input int frame_words, output bit kept);
    int last_start = 0;
    int longest    = 0;
    core_reset();
    send_plan();
    wait_link();
    start_frames(frame_words);
    for (int q = 0; q < QUEUES; q++) begin
      for (int n = 0; n < plan_count[q]; n++) begin
        if (plan_frame[q][n] == 1 && plan_start[q][n] > last_start) last_start = plan_start[q][n];
        if (plan_vlen[q][n] > longest) longest = plan_vlen[q][n];
      end
    end
    wait_edge(frame_edge + CARRIERS * (frame_words + last_start + longest + 1) + DRAIN_EDGES);
    case_failures = 0;
    check_plan(name);
    kept = (case_failures == 0);
    cases_run++;
  endtask

  // ==========================================================================
  // Cases of the bound table
  // ==========================================================================
  localparam int SHORT_FRAME = 100;
  localparam int CASE_VLEN   = 128;
  localparam int OTHER_FIRST = 40;
  localparam int OTHER_NEXT  = 180;

  typedef enum int {ALONE, LANE, BLOCK, BURST, PAIR} kind_t;

  function automatic string kind_name(input kind_t kind);
    case (kind)
      ALONE:   return "alone";
      LANE:    return "lane";
      BLOCK:   return "block";
      BURST:   return "burst";
      default: return "pair";
    endcase
  endfunction

  // The queue under test loses k descriptors and then holds the start at
  // w + offset. In the lane and block cases each other refilling queue loses
  // two and refills two; in the burst case each other queue of the block
  // starts a burst at w and refills one.
  function automatic void plan_case(input kind_t kind, input int k, input int offset, input int test_queue);
    int busy_lane = test_queue / CARRIERS;
    plan_clear();
    for (int q = 0; q < QUEUES; q++) begin
      if (kind == PAIR) begin
        plan_add(q, 0, SHORT_FRAME + 10, CASE_VLEN);
        plan_add(q, 0, SHORT_FRAME + 11, CASE_VLEN);
        plan_add(q, 1, offset, CASE_VLEN);
      end else if (q == test_queue) begin
        for (int n = 0; n < k; n++) plan_add(q, 0, SHORT_FRAME + 10 + n, CASE_VLEN);
        plan_add(q, 1, offset, CASE_VLEN);
      end else if (kind == BURST) begin
        plan_add(q, 1, 0, CASE_VLEN);
        plan_add(q, 1, OTHER_NEXT, CASE_VLEN);
        plan_add(q, 1, OTHER_NEXT + CASE_VLEN + 10, CASE_VLEN);
      end else if (kind == BLOCK || (kind == LANE && q / CARRIERS == busy_lane)) begin
        plan_add(q, 0, SHORT_FRAME + 10, CASE_VLEN);
        plan_add(q, 0, SHORT_FRAME + 11, CASE_VLEN);
        plan_add(q, 1, OTHER_FIRST, CASE_VLEN);
        plan_add(q, 1, OTHER_NEXT, CASE_VLEN);
      end
    end
  endfunction

  function automatic int bound_of(input kind_t kind, input int k);
    case (kind)
      ALONE:   return BOUND_ALONE[k-1];
      LANE:    return BOUND_LANE[k-1];
      BLOCK:   return BOUND_BLOCK[k-1];
      BURST:   return BOUND_BURST;
      default: return (LANES == 1) ? BOUND_LANE[1] : BOUND_BLOCK[1];
    endcase
  endfunction

  // The queue under test is drawn among the queues that refill: any queue
  // of the block for the alone, block and burst cases, any queue of the
  // lane drawn for the lane case.
  function automatic int draw_queue();
    return draw(QUEUES);
  endfunction

  task automatic check_case(input kind_t kind, input int k);
    bit kept;
    int test_queue;
    int lost = 0;
    for (int number = 0; number < CHECK_ORDERS; number++) begin
      choose_order(number);
      test_queue = (number == 0) ? 0 : draw_queue();
      plan_case(kind, k, bound_of(kind, k), test_queue);
      run_plan($sformatf("%s k=%0d at w+%0d, queue %0d", kind_name(kind), k, bound_of(kind, k), test_queue),
               SHORT_FRAME, kept);
      if (!kept) lost++;
    end
    $display("%s k=%0d: start at w+%0d kept in %0d of %0d orders", kind_name(kind), k, bound_of(kind, k),
             CHECK_ORDERS - lost, CHECK_ORDERS);
  endtask

  // Earliest kept start for each order drawn, and the latest of these
  task automatic measure_case(input kind_t kind, input int k);
    bit kept;
    int test_queue;
    int offset;
    int worst = 0;
    int first = 0;
    for (int number = 0; number < MEASURE_ORDERS; number++) begin
      choose_order(number);
      test_queue = (number == 0) ? 0 : draw_queue();
      for (offset = 0; offset <= MEASURE_LIMIT; offset++) begin
        plan_case(kind, k, offset, test_queue);
        run_plan("measure", SHORT_FRAME, kept);
        if (kept) break;
      end
      if (number == 0) first = offset;
      if (offset > worst) worst = offset;
    end
    $display("measure %s k=%0d: earliest kept start w+%0d in order 0, latest over %0d orders w+%0d%s (bound w+%0d)",
             kind_name(kind), k, first, MEASURE_ORDERS, worst, (worst > MEASURE_LIMIT) ? " or later" : "",
             bound_of(kind, k));
  endtask

  // Probe of one bound over many orders: each order runs one word before the
  // bound, and where that start is lost, at the bound, which must keep it.
  task automatic probe_case(input kind_t kind, input int k, input int orders);
    bit kept;
    int test_queue;
    int early_kept = 0;
    int bound_kept = 0;
    int bound_runs = 0;
    for (int number = 1; number <= orders; number++) begin
      choose_order(number);
      test_queue = draw_queue();
      measuring = 1'b1;
      plan_case(kind, k, bound_of(kind, k) - 1, test_queue);
      run_plan("probe", SHORT_FRAME, kept);
      if (kept) begin
        early_kept++;
      end else begin
        measuring = 1'b0;
        plan_case(kind, k, bound_of(kind, k), test_queue);
        run_plan($sformatf("probe %s k=%0d at w+%0d, queue %0d", kind_name(kind), k, bound_of(kind, k), test_queue),
                 SHORT_FRAME, kept);
        bound_runs++;
        if (kept) bound_kept++;
      end
    end
    measuring = 1'b0;
    $display("probe %s k=%0d: %0d orders, start at w+%0d kept in %0d, the other %0d kept at w+%0d in %0d",
             kind_name(kind), k, orders, bound_of(kind, k) - 1, early_kept, bound_runs, bound_of(kind, k), bound_kept);
  endtask

  // ==========================================================================
  // Worked example: two late descriptors on every queue of the block
  // ==========================================================================
  // Frames of 400 words. Every queue of every lane finds two late
  // descriptors at count 0 of frame 1, so all queues of the block refill
  // together, and the start behind them lies at the bound of the column for
  // the build: w + 3 with one lane, w + 5 with two.
  localparam int PAIR_FRAME = 400;
  localparam int PAIR_VLEN  = 128;
  localparam int PAIR_START = (LANES == 1) ? BOUND_LANE[1] : BOUND_BLOCK[1];

  task automatic pair_case();
    bit kept;
    choose_order(0);
    plan_clear();
    for (int q = 0; q < QUEUES; q++) begin
      plan_add(q, 0, PAIR_FRAME + 10, PAIR_VLEN);
      plan_add(q, 0, PAIR_FRAME + 11, PAIR_VLEN);
      plan_add(q, 1, PAIR_START, PAIR_VLEN);
    end
    run_plan("pair", PAIR_FRAME, kept);
    $display("pair: %0d lane(s), %0d late descriptors, start at w+%0d %0s", LANES, 2 * QUEUES, PAIR_START,
             kept ? "kept on every carrier" : "lost");
  endtask

  // ==========================================================================
  // Full queues ahead of a start
  // ==========================================================================
  // Every queue holds 18 descriptors of frame 0 beyond its end, all late at
  // frame 1. The new start is sent at frame 1 and waits in the link until
  // its queue has room. With one lane the 64 refills from the table and the
  // four new descriptors take 136 table words, and the start lies at count
  // 60. The block's refill rate is shared by all its queues, so with two
  // lanes each takes twice as long and the start lies at count 120.
  localparam int FULL_FRAME = 400;
  localparam int FULL_START = 60 * LANES;
  localparam int FULL_VLEN  = 200;

  task automatic full_case();
    int words;
    choose_order(0);
    core_reset();
    for (int n = 0; n < QUEUE_DEPTH; n++) begin
      for (int q = 0; q < QUEUES; q++) send(q / CARRIERS, q % CARRIERS, 0, FULL_FRAME + n, 128);
    end
    wait_link();

    start_frames(FULL_FRAME);
    wait_edge(frame_edge + CARRIERS * FULL_FRAME);
    for (int q = 0; q < QUEUES; q++) send(q / CARRIERS, q % CARRIERS, 1, FULL_START, FULL_VLEN);
    wait_edge(frame_edge + CARRIERS * (FULL_FRAME + FULL_START + FULL_VLEN) + DRAIN_EDGES);
    case_failures = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        check(word_count[l][c] == burst_words(FULL_VLEN) && last_count[l][c] == 1,
              $sformatf("full: lane %0d carrier %0d gives %0d of %0d soft words and %0d last words", l, c,
                        word_count[l][c], burst_words(FULL_VLEN), last_count[l][c]));
      end
    end
    reg_expect(REG_LATE_COUNT, 16'(QUEUE_DEPTH * QUEUES), "full: LATE_COUNT");
    reg_expect(REG_INVALID_COUNT, 16'h0000, "full: INVALID_COUNT");
    reg_expect(REG_STATUS, 16'h0001, "full: STATUS");
    $display("full: %0d lane(s), %0d late descriptors, start at count %0d %0s", LANES, QUEUE_DEPTH * QUEUES,
             FULL_START, (case_failures == 0) ? "kept on every carrier" : "lost");
    cases_run++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string only;
    power_on();
    if ($test$plusargs("probe")) begin
      int probe_k;
      int probe_orders;
      if (!$value$plusargs("kind=%s", only)) only = "block";
      if (!$value$plusargs("k=%d", probe_k)) probe_k = 3;
      if (!$value$plusargs("orders=%d", probe_orders)) probe_orders = 100;
      if (!$value$plusargs("order_seed=%d", order_seed)) order_seed = 1;
      for (int kind = ALONE; kind <= BURST; kind++) begin
        if (only == kind_name(kind_t'(kind))) probe_case(kind_t'(kind), probe_k, probe_orders);
      end
      if (failures == 0) $display("REFILL PROBED %0d lane(s), %0d runs", LANES, cases_run);
      else $display("REFILL FAIL %0d lane(s), %0d errors", LANES, failures);
    end else if ($test$plusargs("measure")) begin
      measuring = 1'b1;
      if (!$value$plusargs("kind=%s", only)) only = "";
      for (int kind = ALONE; kind <= PAIR; kind++) begin
        if (kind_t'(kind) == BLOCK && LANES == 1) continue;
        if (only != "" && only != kind_name(kind_t'(kind))) continue;
        if (kind_t'(kind) == BURST || kind_t'(kind) == PAIR) measure_case(kind_t'(kind), 2);
        else for (int k = 1; k <= 4; k++) measure_case(kind_t'(kind), k);
      end
      $display("REFILL MEASURED %0d lane(s), %0d runs", LANES, cases_run);
    end else begin
      for (int kind = ALONE; kind <= BURST; kind++) begin
        if (kind_t'(kind) == BLOCK && LANES == 1) continue;
        if (kind_t'(kind) == BURST) check_case(BURST, 2);
        else for (int k = 1; k <= 4; k++) check_case(kind_t'(kind), k);
      end
      pair_case();
      full_case();
      if (failures == 0) $display("REFILL PASS %0d lane(s), %0d cases", LANES, cases_run);
      else $display("REFILL FAIL %0d lane(s), %0d errors", LANES, failures);
    end
    $finish;
  end

endmodule

// ---- two-lane top -----------------------------------------------------------
module cci_refill_two_lanes_tb;

  cci_refill_tb #(
    .LANES (2)
  ) bench ();

endmodule
