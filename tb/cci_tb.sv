// ============================================================================
// cci_tb.sv : self-checking top-level testbench of the canceller
// ============================================================================
module cci_tb;

  import cci_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real period_ns = 6.25;

  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;

  logic [64*LANES-1:0] smp_data     = '0;
  logic [2*LANES-1:0]  smp_carrier  = '0;
  logic [LANES-1:0]    smp_valid    = '0;
  logic [LANES-1:0]    smp_frame    = '0;
  logic [2*LANES-1:0]  smp_clip     = '0;
  logic [30*LANES-1:0] soft_data;
  logic [2*LANES-1:0]  soft_carrier;
  logic [LANES-1:0]    soft_last;
  logic [LANES-1:0]    soft_valid;
  logic [31:0]         mac_data     = '0;
  logic                mac_valid    = 1'b0;
  logic                mac_ready;
  logic                reg_req      = 1'b0;
  logic                reg_we       = 1'b0;
  logic [7:0]          reg_addr     = '0;
  logic [15:0]         reg_wdata    = '0;
  logic [15:0]         reg_rdata;
  logic                reg_ack;
  logic                test_mode    = 1'b0;
  logic                scan_en      = 1'b0;
  logic [15:0]         scan_in      = '0;
  logic [15:0]         scan_out;

  cci_top dut (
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

  // The register clock keeps an odd offset to the core clock, so transfers
  // meet the core edges at a phase that no run fixes by construction. A held
  // clock finishes its high phase and stays low until it is let go.
  bit clocks_held = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever begin
      #(period_ns / 2.0);
      if (!clocks_held || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin : reg_clock
    #(CLK_REG_OFFSET);
    forever begin
      if (!clocks_held || clk_reg) clk_reg = ~clk_reg;
      #(CLK_REG_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  string test_name = "workload";
  string case_dir  = "tests/cases";
  int    failures  = 0;
  bit    verbose   = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 12) $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  always @(posedge clk_core) begin
    if (failures >= 12) finish_run();
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================
  // Each memory is one hex digit wider than its lines and filled with ones
  // first, so a set top digit marks an entry that the file did not give.
  logic [STIM_BITS+3:0] stim_memory [STIM_DEPTH];
  logic [67:0]  mac_memory    [MAC_DEPTH];
  logic [59:0]  burst_memory  [BURST_DEPTH];
  logic [95:0]  expect_memory [EXPECT_DEPTH];
  logic [195:0] run_memory    [1];

  int total_cycles     = 0;
  int core_reset_cycle = 0;
  int core_reset_len   = 0;
  int reg_reset_cycle  = 0;
  int reg_reset_len    = 0;
  int run_error_limit  = 0;
  int stim_lines       = 0;
  int mac_count        = 0;
  int burst_count      = 0;
  int expect_count     = 0;

  int          burst_lane    [BURST_DEPTH];
  int          burst_carrier [BURST_DEPTH];
  logic [7:0]  burst_id      [BURST_DEPTH];
  int          burst_words   [BURST_DEPTH];
  int          burst_limit   [BURST_DEPTH];
  bit          burst_must    [BURST_DEPTH];
  logic [1:0]  burst_vmod    [BURST_DEPTH];
  int          burst_first   [BURST_DEPTH];
  int          stream_queue  [STREAMS][$];

  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    int index;
    int line;
    int stream;

    foreach (stim_memory[i]) stim_memory[i] = '1;
    foreach (mac_memory[i]) mac_memory[i] = '1;
    foreach (burst_memory[i]) burst_memory[i] = '1;
    foreach (expect_memory[i]) expect_memory[i] = '1;
    run_memory[0] = '1;

    foreach (stream_queue[s]) stream_queue[s].delete();
    if (!file_present(case_file("run.hex")) || !file_present(case_file("stim.hex"))
        || !file_present(case_file("mac.hex")) || !file_present(case_file("bursts.hex"))
        || !file_present(case_file("expect.hex"))) begin
      fail({"vector files missing in ", case_dir, "/", test_name});
      finish_run();
    end
    $readmemh(case_file("run.hex"), run_memory);
    $readmemh(case_file("stim.hex"), stim_memory);
    $readmemh(case_file("mac.hex"), mac_memory);
    $readmemh(case_file("bursts.hex"), burst_memory);
    $readmemh(case_file("expect.hex"), expect_memory);

    // run description
    if (run_memory[0][195:192] != 4'h0) begin
      fail("run.hex is empty");
      finish_run();
    end
    total_cycles     = int'(run_memory[0][191:160]);
    core_reset_cycle = int'(run_memory[0][159:128]);
    core_reset_len   = int'(run_memory[0][127:96]);
    reg_reset_cycle  = int'(run_memory[0][95:64]);
    reg_reset_len    = int'(run_memory[0][63:32]);
    run_error_limit  = int'(run_memory[0][31:0]);

    while (stim_lines < STIM_DEPTH && stim_memory[stim_lines][STIM_BITS +: 4] == 4'h0) stim_lines++;
    while (mac_count < MAC_DEPTH && mac_memory[mac_count][67:64] == 4'h0) mac_count++;
    while (burst_count < BURST_DEPTH && burst_memory[burst_count][59:56] == 4'h0) burst_count++;
    while (expect_count < EXPECT_DEPTH && expect_memory[expect_count][95:92] == 4'h0) expect_count++;
    if (total_cycles == 0 || total_cycles > STIM_DEPTH || stim_lines < total_cycles) begin
      fail($sformatf("stim.hex holds %0d lines for %0d cycles", stim_lines, total_cycles));
      finish_run();
    end

    // bursts and their expected words, grouped in file order
    line = 0;
    for (index = 0; index < burst_count; index++) begin
      burst_lane[index]    = int'(burst_memory[index][55:52]);
      burst_carrier[index] = int'(burst_memory[index][51:48]);
      burst_id[index]      = burst_memory[index][47:40];
      burst_words[index]   = int'(burst_memory[index][39:24]);
      burst_limit[index]   = int'(burst_memory[index][23:8]);
      burst_must[index]    = burst_memory[index][7:4] != 4'h0;
      burst_vmod[index]    = burst_memory[index][1:0];
      burst_first[index]   = line;
      while (line < expect_count && expect_memory[line][91:84] == burst_id[index]
             && line - burst_first[index] < burst_words[index]) line++;
      if (line - burst_first[index] != burst_words[index]
          || burst_lane[index] >= LANES || burst_carrier[index] >= CARRIERS) begin
        fail($sformatf("burst %0d of bursts.hex disagrees with expect.hex", index));
        finish_run();
      end
      stream = burst_lane[index] * CARRIERS + burst_carrier[index];
      stream_queue[stream].push_back(index);
    end
    if (line != expect_count) begin
      fail($sformatf("expect.hex holds %0d words beyond its bursts", expect_count - line));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Sample stream and MAC link
  // ==========================================================================
  bit    stream_request = 1'b0;
  bit    stream_done    = 1'b0;
  bit    mac_probe      = 1'b0;
  bit    random_drive   = 1'b0;
  int    stream_cycle   = -1;
  int    mac_index      = 0;
  int    first_valid    = -1;
  int    last_valid     = -1;
  longint symbols_in    = 0;
  bit    mac_stalled    = 1'b0;

  // descriptor bookkeeping since the last core reset
  bit          have_word0    = 1'b0;
  logic [31:0] held_word0    = '0;
  int          valid_pairs   = 0;
  int          invalid_pairs = 0;

  // frame numbers per lane and carrier, as the input stage counts them
  logic [3:0] frame_number [LANES][CARRIERS];
  bit         frame_seen   [LANES][CARRIERS];

  initial begin
    foreach (frame_number[l, k]) begin
      frame_number[l][k] = 4'h0;
      frame_seen[l][k]   = 1'b0;
    end
  end

  // A frame register of a lane that is not built reads 0.
  function automatic logic [15:0] frame_register(input int lane);
    logic [15:0] value;
    value = '0;
    if (lane < LANES) begin
      for (int k = 0; k < CARRIERS; k++) value[4*k +: 4] = frame_number[lane][k];
    end
    return value;
  endfunction

  function automatic void accept_mac_word(input logic [31:0] word);
    if (!word[31]) begin
      if (have_word0) invalid_pairs++;
      have_word0 = 1'b1;
      held_word0 = word;
    end else begin
      if (!have_word0) invalid_pairs++;
      else if (descriptor_valid(held_word0, word)) valid_pairs++;
      else invalid_pairs++;
      have_word0 = 1'b0;
    end
  endfunction

  // A core reset that the bench moves later takes the words offered after it
  // along, so the first word after the release still meets its first cycle.
  int reset_delay = 0;
  bit reset_done  = 1'b0;

  function automatic int mac_offer_cycle(input int index);
    int cycle;
    cycle = int'(mac_memory[index][63:32]);
    if (core_reset_len == 0 || cycle < core_reset_cycle) return cycle;
    if (!reset_done) return total_cycles + 1;
    return cycle + reset_delay;
  endfunction

  task automatic drive_line(input logic [STIM_BITS-1:0] line);
    for (int l = 0; l < LANES; l++) begin
      smp_data[64*l +: 64]   <= line[LANE_BITS*l +: 64];
      smp_carrier[2*l +: 2]  <= line[LANE_BITS*l+64 +: 2];
      smp_valid[l]           <= line[LANE_BITS*l+66];
      smp_clip[2*l +: 2]     <= line[LANE_BITS*l+67 +: 2];
      smp_frame[l]           <= line[LANE_BITS*l+69];
    end
  endtask

  always @(posedge clk_core) begin : stream_driver
    int next;
    logic [STIM_BITS-1:0] line;

    // line that the edge just sampled
    if (stream_cycle >= 0 && stream_cycle < total_cycles) begin
      line = stim_memory[stream_cycle][STIM_BITS-1:0];
      if (rst_core_n) begin
        for (int l = 0; l < LANES; l++) begin
          if (line[LANE_BITS*l+66]) begin
            symbols_in++;
            if (first_valid < 0) first_valid = stream_cycle;
            last_valid = stream_cycle;
            if (line[LANE_BITS*l+69]) begin
              if (frame_seen[l][line[LANE_BITS*l+64 +: 2]]) begin
                frame_number[l][line[LANE_BITS*l+64 +: 2]] = frame_number[l][line[LANE_BITS*l+64 +: 2]] + 4'd1;
              end else begin
                frame_number[l][line[LANE_BITS*l+64 +: 2]] = 4'h0;
                frame_seen[l][line[LANE_BITS*l+64 +: 2]] = 1'b1;
              end
            end
          end
        end
      end
    end

    // MAC word taken at this edge
    if (mac_valid && mac_ready) begin
      if (!rst_core_n) fail("MAC word accepted during core reset");
      if (stream_request && mac_index < mac_count) begin
        accept_mac_word(mac_memory[mac_index][31:0]);
        mac_index++;
      end
    end else if (mac_valid && rst_core_n && stream_request) begin
      mac_stalled = 1'b1;
    end

    // next line
    if (stream_request) begin
      next = stream_cycle + 1;
      stream_cycle = next;
      if (next < total_cycles) drive_line(stim_memory[next][STIM_BITS-1:0]);
      else begin
        drive_line('0);
        stream_done = 1'b1;
      end
      if (mac_index < mac_count && mac_offer_cycle(mac_index) <= next) begin
        mac_valid <= 1'b1;
        mac_data  <= mac_memory[mac_index][31:0];
      end else begin
        mac_valid <= 1'b0;
        mac_data  <= '0;
      end
    end else if (random_drive) begin
      smp_data    <= (64*LANES)'({$urandom, $urandom, $urandom, $urandom});
      smp_carrier <= (2*LANES)'($urandom);
      smp_valid   <= LANES'($urandom);
      smp_frame   <= LANES'($urandom);
      smp_clip    <= (2*LANES)'($urandom);
      mac_valid   <= 1'($urandom);
      mac_data    <= $urandom;
    end else begin
      drive_line('0);
      mac_valid <= mac_probe && mac_count > 0;
      mac_data  <= mac_count > 0 ? mac_memory[0][31:0] : '0;
    end
  end

  // Counts and frame numbers follow the core reset, as the register file does.
  always @(negedge rst_core_n) begin
    have_word0    = 1'b0;
    valid_pairs   = 0;
    invalid_pairs = 0;
    foreach (frame_seen[l, k]) begin
      frame_seen[l][k]   = 1'b0;
      frame_number[l][k] = 4'h0;
    end
  end

  // ==========================================================================
  // Soft output checking
  // ==========================================================================
  localparam int PREAMBLE_SYMBOLS = 64;

  bit          checker_armed   = 1'b0;
  bit          cut_block       = 1'b0;
  int          quiet_until     = -1;
  bit          in_core_reset   = 1'b0;
  int          queue_position  [STREAMS];
  int          burst_word      [STREAMS];
  int          burst_errors    [STREAMS];
  logic [14:0] component_held  [STREAMS];
  int          component_fill  [STREAMS];
  int          block_length    [LANES];
  int          block_carrier   [LANES];
  longint      block_ready     [LANES];
  int          bursts_judged   = 0;
  int          words_seen      = 0;
  int          words_compared  = 0;
  int          word_mismatches = 0;
  int          components_seen = 0;
  longint      errors_seen     = 0;
  longint      care_bits_seen  = 0;

  initial begin
    foreach (queue_position[s]) begin
      queue_position[s] = 0;
      burst_word[s]     = 0;
      burst_errors[s]   = 0;
      component_held[s] = '0;
      component_fill[s] = 0;
    end
    foreach (block_length[l]) begin
      block_length[l]  = 0;
      block_carrier[l] = 0;
      block_ready[l]   = -1;
    end
  end

  function automatic void judge_burst(input int stream, input int burst);
    if (verbose) begin
      $display("burst %0d (carrier %0d): %0d words, %0d sign errors, limit %0d", burst, burst_carrier[burst],
               burst_word[stream], burst_errors[stream], burst_limit[burst]);
    end
    if (burst_errors[stream] > burst_limit[burst]) begin
      fail($sformatf("burst %0d (lane %0d carrier %0d) has %0d sign errors, limit %0d",
                     burst, burst_lane[burst], burst_carrier[burst], burst_errors[stream],
                     burst_limit[burst]));
    end
    bursts_judged++;
  endfunction

  // After a core reset every stream restarts at its first burst that must
  // complete and has not yet shown a word.
  function automatic void resync_streams();
    int burst;
    for (int s = 0; s < STREAMS; s++) begin
      if (burst_word[s] > 0) begin
        burst = stream_queue[s][queue_position[s]];
        if (burst_must[burst]) begin
          fail($sformatf("burst %0d cut by core reset after %0d of %0d words", burst,
                         burst_word[s], burst_words[burst]));
        end
        judge_burst(s, burst);
        queue_position[s]++;
      end
      while (queue_position[s] < stream_queue[s].size()
             && !burst_must[stream_queue[s][queue_position[s]]]) queue_position[s]++;
      burst_word[s]     = 0;
      burst_errors[s]   = 0;
      component_held[s] = '0;
      component_fill[s] = 0;
    end
    foreach (block_length[l]) block_length[l] = 0;
  endfunction

  // The LLRs of one component must all come from one equalizer output value,
  // as the demapper formulas give them.
  function automatic void check_components(input int stream, input int burst, input logic [29:0] data,
                                           input logic [7:0] care);
    int per_component;
    per_component = llrs_per_component(burst_vmod[burst]);
    for (int j = 0; j < 6; j++) begin
      if (care[j]) begin
        component_held[stream][14 - 5 * component_fill[stream] -: 5] = data[5*j +: 5];
        component_fill[stream]++;
        if (component_fill[stream] == per_component) begin
          components_seen++;
          if (!component_consistent(component_held[stream], burst_vmod[burst])) begin
            fail($sformatf("LLRs 0x%04h of burst %0d fit no equalizer output", component_held[stream], burst));
          end
          component_held[stream] = '0;
          component_fill[stream] = 0;
        end
      end
    end
  endfunction

  function automatic void check_word(input int lane);
    int          carrier;
    int          stream;
    int          burst;
    int          word;
    bit          expect_last;
    logic [95:0] entry;
    logic [29:0] data;

    carrier = int'(soft_carrier[2*lane +: 2]);
    stream  = lane * CARRIERS + carrier;
    data    = soft_data[30*lane +: 30];
    words_seen++;

    // block structure
    if (block_length[lane] == 0) begin
      block_carrier[lane] = carrier;
    end else if (carrier != block_carrier[lane]) begin
      fail($sformatf("lane %0d block of carrier %0d continues on carrier %0d", lane,
                     block_carrier[lane], carrier));
    end

    // word against its burst
    if (queue_position[stream] >= stream_queue[stream].size()) begin
      fail($sformatf("extra word on lane %0d carrier %0d", lane, carrier));
    end else begin
      burst       = stream_queue[stream][queue_position[stream]];
      word        = burst_word[stream];
      entry       = expect_memory[burst_first[burst] + word];
      expect_last = word == burst_words[burst] - 1;
      if (block_length[lane] == 0 && word % BLOCK_WORDS != 0) begin
        fail($sformatf("lane %0d block starts at word %0d of burst %0d", lane, word, burst));
      end

      // Blocks leave in the order in which the model's packer completes them.
      if (block_length[lane] == 0) begin
        if (longint'(entry[63:32]) <= block_ready[lane]) begin
          fail($sformatf("lane %0d block at word %0d of burst %0d out of order (slot %0d, the one before %0d)",
                         lane, word, burst, entry[63:32], block_ready[lane]));
        end
        block_ready[lane] = longint'(entry[63:32]);
      end
      check_components(stream, burst, data, entry[79:72]);
      burst_errors[stream] += sign_errors(data, entry[79:72], entry[71:64]);
      errors_seen          += sign_errors(data, entry[79:72], entry[71:64]);
      care_bits_seen       += $countones(entry[79:72]);

      // exact word of the reference model
      words_compared++;
      if (data !== entry[29:0]) begin
        word_mismatches++;
        fail($sformatf("burst %0d carrier %0d symbol %0d (word %0d): soft_data 0x%08h, model 0x%08h", burst,
                       carrier, PREAMBLE_SYMBOLS + 3 * word / (int'(burst_vmod[burst]) + 1), word, data,
                       entry[29:0]));
      end
      if (soft_last[lane] != expect_last) begin
        fail($sformatf("soft_last %0b on word %0d of %0d of burst %0d", soft_last[lane], word,
                       burst_words[burst], burst));
      end
      if (expect_last && !padding_clear(data, entry[79:72])) begin
        fail($sformatf("padding of burst %0d is not zero", burst));
      end
      burst_word[stream]++;
      if (soft_last[lane] || expect_last) begin
        judge_burst(stream, burst);
        queue_position[stream]++;
        burst_word[stream]     = 0;
        burst_errors[stream]   = 0;
        component_held[stream] = '0;
        component_fill[stream] = 0;
      end
    end

    block_length[lane]++;
    if (soft_last[lane] || block_length[lane] == BLOCK_WORDS) block_length[lane] = 0;
  endfunction

  always @(posedge clk_core) begin : output_checker
    if (!rst_core_n) begin
      checker_armed = 1'b1;
      if (soft_valid !== '0) fail("soft_valid high during core reset");
      if (mac_ready !== 1'b0) fail("mac_ready high during core reset");
      if (!in_core_reset && stream_request) resync_streams();
      in_core_reset = 1'b1;
    end else begin
      in_core_reset = 1'b0;
      if (checker_armed) begin
        if ($isunknown({soft_valid, soft_last, soft_carrier, mac_ready})) begin
          fail("unknown control output after reset");
        end
        // No burst starts before the next smp_frame after a core reset, and
        // its first data symbol leaves the buffer 192 symbols after that.
        if (soft_valid !== '0 && stream_cycle < quiet_until) begin
          fail($sformatf("soft_valid 0x%0h at stream cycle %0d, before any burst after the core reset can have data",
                         soft_valid, stream_cycle));
        end
        for (int l = 0; l < LANES; l++) begin
          if (soft_valid[l]) check_word(l);
          else if (block_length[l] != 0) begin
            fail($sformatf("lane %0d block breaks off after %0d words", l, block_length[l]));
            block_length[l] = 0;
          end
        end
      end
    end
  end

  function automatic bit blocks_leaving();
    for (int l = 0; l < LANES; l++) begin
      if (block_length[l] <= 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outputs_complete();
    for (int s = 0; s < STREAMS; s++) begin
      if (burst_word[s] > 0) return 1'b0;
      for (int p = queue_position[s]; p < stream_queue[s].size(); p++) begin
        if (burst_must[stream_queue[s][p]]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_outputs_complete();
    int burst;
    for (int s = 0; s < STREAMS; s++) begin
      if (burst_word[s] > 0) begin
        burst = stream_queue[s][queue_position[s]];
        if (burst_must[burst]) begin
          fail($sformatf("burst %0d stopped after %0d of %0d words", burst, burst_word[s],
                         burst_words[burst]));
        end
      end
      for (int p = queue_position[s] + (burst_word[s] > 0 ? 1 : 0); p < stream_queue[s].size(); p++) begin
        if (burst_must[stream_queue[s][p]]) fail($sformatf("burst %0d never delivered", stream_queue[s][p]));
      end
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit reg_armed = 1'b0;
  int transfer_cycles = 48;

  always @(posedge clk_reg) begin : reg_monitor
    if (!rst_reg_n) begin
      reg_armed = 1'b1;
      if (reg_ack !== 1'b0) fail("reg_ack high during register reset");
    end else if (reg_armed && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after reset");
    end
  end

  // The host drives and samples on the falling edge of clk_reg, half a cycle
  // clear of the port flops. A register reset abandons the transfer, as the
  // host in that domain would.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                            output logic [15:0] read_value, output bit completed);
    int waited;
    completed  = 1'b0;
    read_value = '0;
    @(negedge clk_reg);
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = value;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address 0x%02h", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_reg);
      if (!rst_reg_n) return;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after address 0x%02h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    completed = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    bit completed;
    reg_access(1'b0, address, 16'h0000, value, completed);
    if (!completed) fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    bit completed;
    reg_access(1'b1, address, value, unused, completed);
    if (!completed) fail($sformatf("write of 0x%02h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads 0x%04h, expected 0x%04h", what, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  event core_release;
  event reg_release;

  task automatic power_on_reset();
    mac_probe  = 1'b1;
    #(RESET_SKEW);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (16) @(posedge clk_core);
    mac_probe = 1'b0;
    repeat (8) @(posedge clk_core);
    #(RESET_SKEW);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  endtask

  // Both resets together at their minimum lengths, released apart.
  task automatic both_resets();
    fork
      begin
        rst_core_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(RESET_SKEW);
        rst_core_n = 1'b1;
      end
      begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic random_start();
    random_drive = 1'b1;
    repeat (40) @(posedge clk_core);
    random_drive = 1'b0;
    @(posedge clk_core);
    #(RESET_SKEW);
    both_resets();
  endtask

  // Mid-stream resets at the cycles that run.hex gives, asserted between edges.
  // A core reset alone waits, for up to RESET_SEARCH cycles, until every lane
  // is inside an output block, so that it cuts a block that is leaving.
  task automatic stream_resets();
    int first;
    int waited;
    first = core_reset_len > 0 ? core_reset_cycle : reg_reset_cycle;
    if (core_reset_len == 0 && reg_reset_len == 0) return;
    do @(negedge clk_core); while (stream_cycle < first - 1);
    if (core_reset_len > 0 && reg_reset_len == 0) begin
      waited = 0;
      while (waited < RESET_SEARCH && !blocks_leaving()) begin
        @(negedge clk_core);
        waited++;
      end
      reset_delay = waited;
      if (waited < RESET_SEARCH) begin
        cut_block = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          $display("core reset cuts a block of %0d words on lane %0d at stream cycle %0d", block_length[l], l,
                   stream_cycle);
        end
      end
    end
    @(posedge clk_core);
    #(RESET_SKEW);
    if (test_name == "reset_core") held_core_reset();
    if (test_name == "reset_reg") held_reg_reset();
    fork
      if (core_reset_len > 0) begin
        rst_core_n = 1'b0;
        repeat (core_reset_len) @(posedge clk_core);
        #(RESET_SKEW);
        rst_core_n = 1'b1;
        quiet_until = stream_cycle + RESET_QUIET;
        reset_done  = 1'b1;
        -> core_release;
      end
      if (reg_reset_len > 0) begin
        if (core_reset_len > 0 && reg_reset_cycle != core_reset_cycle) begin
          repeat (reg_reset_cycle - core_reset_cycle) @(posedge clk_core);
          #(RESET_SKEW);
        end
        rst_reg_n = 1'b0;
        repeat (reg_reset_len) @(posedge clk_core);
        #(RESET_SKEW);
        rst_reg_n = 1'b1;
        -> reg_release;
      end
    join
  endtask

  // ==========================================================================
  // Resets with the clocks stopped
  // ==========================================================================
  localparam real HELD_RESET_NS    = 30.0;
  localparam int  TEST_MODE_CYCLES = 8;

  bit clocks_stopped = 1'b0;
  int stopped_edges  = 0;

  always @(posedge clk_core or posedge clk_reg) begin
    if (clocks_stopped) stopped_edges++;
  end

  task automatic stop_clocks();
    clocks_held = 1'b1;
    wait (!clk_core && !clk_reg);
    clocks_stopped = 1'b1;
    stopped_edges  = 0;
  endtask

  task automatic start_clocks(input string what);
    if (stopped_edges != 0) fail($sformatf("%0d clock edges during %s with the clocks stopped", stopped_edges, what));
    clocks_stopped = 1'b0;
    clocks_held    = 1'b0;
  endtask

  function automatic logic [35:0] core_outputs();
    return {soft_data, soft_carrier, soft_last, soft_valid, mac_ready};
  endfunction

  function automatic logic [16:0] reg_outputs();
    return {reg_rdata, reg_ack};
  endfunction

  function automatic void expect_reset_outputs(input string what, input bit core, input bit register);
    if (core && core_outputs() !== '0) begin
      fail($sformatf("%s: soft_data 0x%08h, soft_carrier %0d, soft_last %b, soft_valid %b, mac_ready %b before a clock edge",
                     what, soft_data, soft_carrier, soft_last, soft_valid, mac_ready));
    end
    if (register && reg_outputs() !== '0) begin
      fail($sformatf("%s: reg_rdata 0x%04h, reg_ack %b before a clock edge", what, reg_rdata, reg_ack));
    end
  endfunction

  // The core reset is asserted and released with both clocks stopped, in test
  // mode so that the release skips the synchronizer and no edge falls inside
  // the reset. A control flop without its reset then keeps its old value.
  task automatic held_core_reset();
    logic [16:0] register_side;
    stop_clocks();
    test_mode = 1'b1;
    #(RESET_SKEW);
    register_side = reg_outputs();
    rst_core_n = 1'b0;
    #(RESET_SKEW);
    expect_reset_outputs("core reset", 1'b1, 1'b0);
    if (reg_outputs() !== register_side) fail("register port changed by a core reset");
    if (stream_request) resync_streams();
    #(HELD_RESET_NS);
    rst_core_n = 1'b1;
    #(RESET_SKEW);
    start_clocks("a core reset");
    quiet_until = stream_cycle + RESET_QUIET;
    repeat (TEST_MODE_CYCLES) @(posedge clk_core);
    #(RESET_SKEW);

    // back to functional mode, with the synchronizer already released
    stop_clocks();
    test_mode = 1'b0;
    #(RESET_SKEW);
    start_clocks("the change of test_mode");
  endtask

  // The register reset is asserted with both clocks stopped while a read
  // holds reg_ack high, and the clocks restart with the reset still asserted.
  task automatic held_reg_reset();
    logic [35:0] core_side;
    int waited;
    @(negedge clk_reg);
    reg_addr = REG_ID;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
      fail($sformatf("read of ID before the register reset: reg_ack %b, reg_rdata 0x%04h", reg_ack, reg_rdata));
    end
    stop_clocks();
    core_side = core_outputs();
    rst_reg_n = 1'b0;
    #(RESET_SKEW);
    expect_reset_outputs("register reset", 1'b0, 1'b1);
    if (core_outputs() !== core_side) fail("core ports changed by a register reset");
    reg_req = 1'b0;
    start_clocks("a register reset");
  endtask

  // Every read-write register away from its reset value, then a core reset
  // with the clocks stopped, then every register read back. STATUS, the two
  // counts and ACTIVE are already 0 here, so for them the read-back shows only
  // that the reset leaves them there.
  task automatic held_core_defaults();
    reg_write(REG_SCRATCH, 16'hC3A5);
    reg_write(REG_MU_AGGR, ~MU_AGGR_RESET & MU_AGGR_FIELDS);
    reg_write(REG_MU_RECON, ~MU_RECON_RESET & MU_RECON_FIELDS);
    reg_write(REG_MU_VICTIM, ~MU_VICTIM_RESET & MU_VICTIM_FIELDS);
    reg_expect(REG_FRAME0, frame_register(0), "FRAME0 before the held-clock reset");
    held_core_reset();
    reg_expect(REG_ID, ID_VALUE, "ID after the held-clock reset");
    reg_expect(REG_SCRATCH, 16'h0000, "SCRATCH after the held-clock reset");
    reg_expect(REG_STATUS, 16'h0000, "STATUS after the held-clock reset");
    reg_expect(REG_LATE_COUNT, 16'h0000, "LATE_COUNT after the held-clock reset");
    reg_expect(REG_INVALID_COUNT, 16'h0000, "INVALID_COUNT after the held-clock reset");
    reg_expect(REG_MU_AGGR, MU_AGGR_RESET, "MU_AGGR after the held-clock reset");
    reg_expect(REG_MU_RECON, MU_RECON_RESET, "MU_RECON after the held-clock reset");
    reg_expect(REG_MU_VICTIM, MU_VICTIM_RESET, "MU_VICTIM after the held-clock reset");
    reg_expect(REG_FRAME0, 16'h0000, "FRAME0 after the held-clock reset");
    reg_expect(REG_FRAME1, 16'h0000, "FRAME1 after the held-clock reset");
    reg_expect(REG_ACTIVE, 16'h0000, "ACTIVE after the held-clock reset");
  endtask

  // Between words soft_data and soft_carrier hold and soft_last is low. They
  // are 0 from a core reset until the first word after it.
  logic [31:0] soft_held  [LANES];
  bit          idle_armed = 1'b0;

  always @(negedge rst_core_n) begin
    idle_armed = 1'b1;
    foreach (soft_held[l]) soft_held[l] = '0;
  end

  always @(posedge clk_core) begin : idle_output_checker
    for (int l = 0; l < LANES; l++) begin
      if (!idle_armed) break;
      if (soft_valid[l] === 1'b1) begin
        soft_held[l] = {soft_carrier[2*l +: 2], soft_data[30*l +: 30]};
      end else if ({soft_carrier[2*l +: 2], soft_data[30*l +: 30]} !== soft_held[l] || soft_last[l] !== 1'b0) begin
        fail($sformatf("lane %0d soft_data 0x%08h, soft_carrier %0d, soft_last %b between words, held 0x%08h",
                       l, soft_data[30*l +: 30], soft_carrier[2*l +: 2], soft_last[l], soft_held[l]));
        soft_held[l] = {soft_carrier[2*l +: 2], soft_data[30*l +: 30]};
      end
    end
  end

  // ==========================================================================
  // Register sequences
  // ==========================================================================
  logic [15:0] scratch_value = 16'h0000;

  task automatic measure_transfer();
    realtime started;
    started = $realtime;
    reg_expect(REG_ID, ID_VALUE, "ID");
    transfer_cycles = int'(($realtime - started) / period_ns) + 1;
  endtask

  task automatic check_reset_values();
    logic [15:0] value;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 16'h0000, "SCRATCH after reset");
    reg_expect(REG_STATUS, 16'h0000, "STATUS after reset");
    reg_expect(REG_LATE_COUNT, 16'h0000, "LATE_COUNT after reset");
    reg_expect(REG_INVALID_COUNT, 16'h0000, "INVALID_COUNT after reset");
    reg_expect(REG_MU_AGGR, MU_AGGR_RESET, "MU_AGGR after reset");
    reg_expect(REG_MU_RECON, MU_RECON_RESET, "MU_RECON after reset");
    reg_expect(REG_MU_VICTIM, MU_VICTIM_RESET, "MU_VICTIM after reset");
    reg_expect(REG_FRAME0, 16'h0000, "FRAME0 after reset");
    reg_expect(REG_FRAME1, 16'h0000, "FRAME1 after reset");
    reg_expect(REG_ACTIVE, 16'h0000, "ACTIVE after reset");

    // writes to read-only and unlisted addresses
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_LATE_COUNT, 16'hFFFF);
    reg_expect(REG_LATE_COUNT, 16'h0000, "LATE_COUNT after a write");
    reg_write(8'h0B, 16'hFFFF);
    reg_expect(8'h0B, 16'h0000, "unlisted address 0x0B");
    reg_expect(8'hFF, 16'h0000, "unlisted address 0xFF");

    // step sizes hold what is written, and go back before the first burst
    reg_write(REG_MU_AGGR, 16'h0053 & MU_AGGR_FIELDS);
    reg_write(REG_MU_RECON, 16'h0507 & MU_RECON_FIELDS);
    reg_write(REG_MU_VICTIM, 16'h0749 & MU_VICTIM_FIELDS);
    reg_expect(REG_MU_AGGR, 16'h0053, "MU_AGGR");
    reg_expect(REG_MU_RECON, 16'h0507, "MU_RECON");
    reg_expect(REG_MU_VICTIM, 16'h0749, "MU_VICTIM");
    reg_write(REG_MU_AGGR, MU_AGGR_RESET);
    reg_write(REG_MU_RECON, MU_RECON_RESET);
    reg_write(REG_MU_VICTIM, MU_VICTIM_RESET);
    reg_read(REG_MU_VICTIM, value);
    if (value !== MU_VICTIM_RESET) fail("MU_VICTIM not restored");
  endtask

  // Accesses of every kind during traffic
  task automatic traffic_accesses();
    logic [15:0] value;
    logic [15:0] pattern;
    logic [15:0] frame_before [2];
    logic [15:0] late_before;
    logic [15:0] invalid_before;
    logic [15:0] status_before;
    int round;

    late_before    = 16'h0000;
    invalid_before = 16'h0000;
    status_before  = 16'h0000;
    round = 0;
    while (!stream_done) begin
      pattern = 16'($urandom);
      reg_write(REG_SCRATCH, pattern);
      reg_expect(REG_SCRATCH, pattern, "SCRATCH during traffic");
      reg_expect(REG_ID, ID_VALUE, "ID during traffic");

      for (int l = 0; l < 2; l++) begin
        frame_before[l] = frame_register(l);
        reg_read(l == 0 ? REG_FRAME0 : REG_FRAME1, value);
        if (value !== frame_before[l] && value !== frame_register(l)) begin
          fail($sformatf("FRAME%0d reads 0x%04h, expected 0x%04h", l, value, frame_register(l)));
        end
      end

      reg_read(REG_LATE_COUNT, value);
      if (value < late_before) fail("LATE_COUNT went down");
      late_before = value;
      reg_read(REG_INVALID_COUNT, value);
      if (value < invalid_before) fail("INVALID_COUNT went down");
      invalid_before = value;
      reg_read(REG_STATUS, value);
      if ((value & status_before) != status_before) fail("STATUS bit cleared without a write");
      status_before = value;

      case (round % 3)
        0: begin
          reg_expect(REG_MU_AGGR, MU_AGGR_RESET, "MU_AGGR during traffic");
          reg_write(REG_MU_AGGR, MU_AGGR_RESET);
        end
        1: begin
          reg_expect(REG_MU_RECON, MU_RECON_RESET, "MU_RECON during traffic");
          reg_write(REG_MU_RECON, MU_RECON_RESET);
        end
        default: begin
          reg_expect(REG_MU_VICTIM, MU_VICTIM_RESET, "MU_VICTIM during traffic");
          reg_write(REG_MU_VICTIM, MU_VICTIM_RESET);
        end
      endcase
      repeat ($urandom_range(0, 12)) @(posedge clk_reg);
      round++;
    end
    $display("register rounds during traffic: %0d", round);
  endtask

  // Counts after the stream, when every descriptor has been used or dropped
  task automatic check_counts(input bit with_late);
    logic [15:0] value;
    logic [15:0] status;
    int late;
    late = valid_pairs - burst_count;
    reg_expect(REG_INVALID_COUNT, 16'(invalid_pairs), "INVALID_COUNT");
    if (!with_late) return;
    reg_expect(REG_LATE_COUNT, 16'(late), "LATE_COUNT");
    status = {14'd0, invalid_pairs > 0, late > 0};
    reg_expect(REG_STATUS, status, "STATUS");
    reg_write(REG_STATUS, 16'h0000);
    reg_expect(REG_STATUS, status, "STATUS after writing zero");
    reg_write(REG_STATUS, 16'h0001);
    reg_expect(REG_STATUS, status & 16'h0002, "STATUS after clearing bit 0");
    reg_write(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0000, "STATUS after clearing bit 1");
    reg_read(REG_LATE_COUNT, value);
    if (value !== 16'(late)) fail("LATE_COUNT changed by clearing STATUS");
    $display("descriptors: %0d valid, %0d invalid, %0d late", valid_pairs, invalid_pairs, late);
  endtask

  // Register reset in each core cycle of a write transfer, during traffic.
  // SCRATCH must then hold the old or the new value, never a mix.
  task automatic reg_reset_sweep();
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    bit completed;
    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      old_value = scratch_value;
      new_value = ~old_value;
      fork
        reg_access(1'b1, REG_SCRATCH, new_value, value, completed);
        begin
          @(negedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(RESET_SKEW);
          rst_reg_n = 1'b0;
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
        end
      join
      reg_read(REG_SCRATCH, value);
      if (value !== old_value && value !== new_value) begin
        fail($sformatf("register reset at offset %0d leaves SCRATCH 0x%04h, not 0x%04h or 0x%04h",
                       offset, value, old_value, new_value));
      end
      scratch_value = value;
      reg_expect(REG_ID, ID_VALUE, "ID after register reset");
    end
  endtask

  // Core reset in each core cycle of a transfer, after the stream. A transfer
  // always completes, with its result from before or after the reset.
  task automatic core_reset_sweep();
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] after;
    bit completed;
    bit write;
    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      old_value = 16'h1DE7 ^ 16'(offset * 16'h0101);
      new_value = ~old_value;
      write     = offset % 2 == 0;
      reg_write(REG_SCRATCH, old_value);
      fork
        reg_access(write, REG_SCRATCH, new_value, value, completed);
        begin
          @(negedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(RESET_SKEW);
          rst_core_n = 1'b0;
          repeat (CORE_RESET_MIN) @(posedge clk_core);
          #(RESET_SKEW);
          rst_core_n = 1'b1;
        end
      join
      if (!completed) fail($sformatf("transfer lost to a core reset at offset %0d", offset));
      if (write) begin
        reg_read(REG_SCRATCH, after);
        if (after !== 16'h0000 && after !== new_value) begin
          fail($sformatf("core reset at offset %0d leaves SCRATCH 0x%04h after a write", offset, after));
        end
      end else if (value !== old_value && value !== 16'h0000) begin
        fail($sformatf("core reset at offset %0d gives read data 0x%04h", offset, value));
      end
    end
  endtask

  // Every read-write register returns to its reset value at a core reset,
  // whichever register the last write went to.
  task automatic core_reset_defaults();
    logic [7:0] last_address [4];
    last_address = '{REG_SCRATCH, REG_MU_AGGR, REG_MU_RECON, REG_MU_VICTIM};
    foreach (last_address[i]) begin
      reg_write(REG_SCRATCH, 16'hA5C3);
      reg_write(REG_MU_AGGR, ~MU_AGGR_RESET & MU_AGGR_FIELDS);
      reg_write(REG_MU_RECON, ~MU_RECON_RESET & MU_RECON_FIELDS);
      reg_write(REG_MU_VICTIM, ~MU_VICTIM_RESET & MU_VICTIM_FIELDS);
      reg_write(last_address[i], 16'h5A3C);
      @(posedge clk_core);
      #(RESET_SKEW);
      rst_core_n = 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk_core);
      #(RESET_SKEW);
      rst_core_n = 1'b1;
      reg_expect(REG_MU_VICTIM, MU_VICTIM_RESET, "MU_VICTIM after a core reset");
      reg_expect(REG_MU_RECON, MU_RECON_RESET, "MU_RECON after a core reset");
      reg_expect(REG_MU_AGGR, MU_AGGR_RESET, "MU_AGGR after a core reset");
      reg_expect(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset");
    end
  endtask

  // Both resets in each core cycle of a write transfer, after the stream
  task automatic both_reset_sweep();
    logic [15:0] value;
    bit completed;
    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      reg_write(REG_SCRATCH, 16'h6B2D ^ 16'(offset));
      fork
        reg_access(1'b1, REG_SCRATCH, 16'h94D2, value, completed);
        begin
          @(negedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(RESET_SKEW);
          both_resets();
        end
      join
      reg_expect(REG_ID, ID_VALUE, "ID after both resets");
      reg_expect(REG_SCRATCH, 16'h0000, $sformatf("SCRATCH after both resets at offset %0d", offset));
    end
  endtask

  // ==========================================================================
  // Run sequence
  // ==========================================================================
  realtime watchdog_ns = 0.0;

  // The mac run uses an aggressor preamble shift of 5, so that one run
  // adapts with a step size other than the reset value.
  localparam logic [15:0] MU_AGGR_MAC = 16'h0085;

  // The ffe_shift runs put each FFE step shift field at 13, 14 and 15 in
  // turn, where the rounded update terms need the full half step.
  // The aggr_start run sets the aggressor preamble shift to 0 and keeps the
  // reset data shift, so that the first update of a burst moves every
  // aggressor tap by the whole error of its first symbol.
  localparam logic [15:0] MU_AGGR_START = 16'h0080;

  task automatic write_step_shifts(input logic [15:0] aggressor, input logic [15:0] victim);
    reg_write(REG_MU_AGGR, aggressor);
    reg_write(REG_MU_VICTIM, victim);
    reg_expect(REG_MU_AGGR, aggressor, "MU_AGGR before the stream");
    reg_expect(REG_MU_VICTIM, victim, "MU_VICTIM before the stream");
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  initial begin : main
    int drain;
    real throughput;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    verbose = $test$plusargs("verbose");
    load_case();
    watchdog_ns = real'(total_cycles + 60000) * period_ns;
    $display("run %s: %0d cycles, %0d MAC words, %0d bursts, %0d words", test_name, total_cycles,
             mac_count, burst_count, expect_count);

    // reset and idle state
    if (test_name == "reset_both") random_start();
    else power_on_reset();
    repeat (12) @(posedge clk_core);
    if (mac_ready !== 1'b1) fail("mac_ready low after reset with every queue empty");
    if (soft_valid !== '0) fail("soft_valid high before the stream");
    measure_transfer();
    if (test_name == "regs") check_reset_values();
    if (test_name == "full_scale") begin
      reg_write(REG_MU_VICTIM, MU_VICTIM_SLOW);
      reg_expect(REG_MU_VICTIM, MU_VICTIM_SLOW, "MU_VICTIM before the stream");
    end
    if (test_name == "single") begin
      reg_write(REG_MU_VICTIM, MU_VICTIM_FAST);
      reg_expect(REG_MU_VICTIM, MU_VICTIM_FAST, "MU_VICTIM before the stream");
    end
    if (test_name == "mac") begin
      reg_write(REG_MU_AGGR, MU_AGGR_MAC);
      reg_expect(REG_MU_AGGR, MU_AGGR_MAC, "MU_AGGR before the stream");
    end
    if (test_name == "aggr_start") begin
      reg_write(REG_MU_AGGR, MU_AGGR_START);
      reg_expect(REG_MU_AGGR, MU_AGGR_START, "MU_AGGR before the stream");
    end
    case (test_name)
      "ffe_shift_1": write_step_shifts(16'h00ED, 16'h0BDF);
      "ffe_shift_2": write_step_shifts(16'h00FE, 16'h0BED);
      "ffe_shift_3": write_step_shifts(16'h00DF, 16'h0BFE);
      default: ;
    endcase
    if (test_name == "reset_core" || test_name == "reset_reg") begin
      scratch_value = 16'h3C5A;
      reg_write(REG_SCRATCH, scratch_value);
    end

    // stream
    @(negedge clk_core);
    stream_request = 1'b1;
    fork
      stream_resets();
    join_none

    case (test_name)
      "regs": traffic_accesses();
      "reset_core": begin
        @(core_release);
        reg_expect(REG_SCRATCH, 16'h0000, "SCRATCH first after core reset");
        reg_expect(REG_ID, ID_VALUE, "ID after core reset");
      end
      "reset_reg": begin
        @(reg_release);
        reg_expect(REG_ID, ID_VALUE, "ID first after register reset");
        reg_expect(REG_SCRATCH, scratch_value, "SCRATCH after register reset");
        reg_reset_sweep();
      end
      "reset_both": begin
        @(reg_release);
        reg_expect(REG_ID, ID_VALUE, "ID first after both resets");
        reg_expect(REG_SCRATCH, 16'h0000, "SCRATCH after both resets");
      end
      default: ;
    endcase

    // drain
    wait (stream_done);
    drain = 0;
    while (!outputs_complete() && drain < DRAIN_GRACE) begin
      @(posedge clk_core);
      drain++;
    end
    if (drain > 0) $display("outputs complete %0d cycles after the stream", drain);
    repeat (64) @(posedge clk_core);
    check_outputs_complete();
    if (mac_index != mac_count) fail($sformatf("%0d of %0d MAC words accepted", mac_index, mac_count));

    // state after the stream
    reg_expect(REG_ACTIVE, 16'h0000, "ACTIVE after the stream");
    reg_expect(REG_FRAME0, frame_register(0), "FRAME0 after the stream");
    reg_expect(REG_FRAME1, frame_register(1), "FRAME1 after the stream");
    check_counts(core_reset_len == 0);
    if (test_name == "reset_core") begin
      if (!cut_block) fail("no output block was leaving on every lane for the core reset");
      core_reset_sweep();
      core_reset_defaults();
      held_core_defaults();
    end
    if (test_name == "reset_both") both_reset_sweep();
    if (test_name == "mac" && !mac_stalled) $display("note: the MAC link never held a word");

    // summary
    if (test_name == "workload") begin
      throughput = real'(symbols_in) * 1000.0 / (real'(last_valid - first_valid + 1) * period_ns);
      $display("FIGURE throughput_msym_s %0.3f", throughput);
    end
    $display("%0d bursts judged, %0d words, %0d sign errors in %0d bits, limit %0d, %0d components checked",
             bursts_judged, words_seen, errors_seen, care_bits_seen, run_error_limit, components_seen);
    $display("%0d words compared with the model, %0d mismatches", words_compared, word_mismatches);
    if (burst_count > 0 && words_compared == 0) fail("no word compared with the model");
    if (errors_seen > longint'(run_error_limit)) begin
      fail($sformatf("%0d sign errors in the run, limit %0d", errors_seen, run_error_limit));
    end
    finish_run();
  end

endmodule
