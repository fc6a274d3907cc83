// ============================================================================
// cci_review_tb.sv : aggressor tracking, burst change and reset bench
// ============================================================================
module cci_review_tb;

  localparam int  CARRIERS     = 4;
  localparam int  PREAMBLE_LEN = 64;
  localparam int  BLOCK        = 256;
  localparam int  BURSTS       = 16;
  localparam int  BLOCKS       = 16;
  localparam int  SYMBOLS      = 4096;
  localparam int  STIM_DEPTH   = 1 << 15;
  localparam int  FILE_DEPTH   = 1 << 15;
  localparam int  DRAIN        = 4 * (128 + 64) + 2000;
  localparam int  X1_LAG       = 5;
  localparam real CROSS_SCALE  = 64.0;

  // A data block of 256 symbols passes with at most this many aggressor
  // symbols decided wrongly. In bursts of LONG_BURST symbols or more, every
  // data block must also leave the interference at least MIN_CANCEL_DB down.
  localparam int  MAX_BLOCK_ERRORS = 2;
  localparam int  LONG_BURST       = 1024;
  localparam real MIN_CANCEL_DB    = 18.0;

  // ==========================================================================
  // Clocks, reset and ports
  // ==========================================================================
  logic        clk_core    = 1'b0;
  logic        clk_reg     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_reg_n   = 1'b1;
  logic [63:0] smp_data    = '0;
  logic [1:0]  smp_carrier = '0;
  logic        smp_valid   = 1'b0;
  logic        smp_frame   = 1'b0;
  logic [1:0]  smp_clip    = '0;
  logic [29:0] soft_data;
  logic [1:0]  soft_carrier;
  logic        soft_last;
  logic        soft_valid;
  logic [31:0] mac_data    = '0;
  logic        mac_valid   = 1'b0;
  logic        mac_ready;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [15:0] reg_wdata   = '0;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic [15:0] scan_out;

  always #3.125 clk_core = ~clk_core;
  always #12.5  clk_reg  = ~clk_reg;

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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Vector files
  // ==========================================================================
  string test_name = "phase_drift";
  string case_dir  = "tests/cases";
  int    failures  = 0;

  // Each memory is one digit wider than its lines and filled with ones, so
  // a set top digit marks an entry that the file did not give.
  logic [75:0]  stim_memory  [STIM_DEPTH];
  logic [67:0]  mac_memory   [4096];
  logic [59:0]  burst_memory [64];
  logic [35:0]  aggr_memory  [FILE_DEPTH];
  logic [123:0] cross_memory [FILE_DEPTH];

  int stim_lines  = 0;
  int mac_count   = 0;

  int         burst_count [CARRIERS];
  int         vlen        [CARRIERS][BURSTS];
  int         alen        [CARRIERS][BURSTS];
  int         amod        [CARRIERS][BURSTS];
  int         words       [CARRIERS][BURSTS];
  logic [7:0] true_level  [CARRIERS][BURSTS][SYMBOLS];
  real        cross_i     [CARRIERS][BURSTS][2][SYMBOLS];
  real        cross_q     [CARRIERS][BURSTS][2][SYMBOLS];

  localparam string FILES [5] = '{"stim.hex", "mac.hex", "bursts.hex", "aggr.hex", "cross.hex"};

  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) $display("REVIEW FAIL %s: %s", test_name, message);
  endfunction

  function automatic real from24(input logic [23:0] value);
    return real'($signed(value)) / CROSS_SCALE;
  endfunction

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(case_file(name), "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    int carrier;
    int burst;
    int n;

    foreach (FILES[i]) begin
      if (!file_present(FILES[i])) fail({FILES[i], " missing in ", case_dir, "/", test_name});
    end
    if (failures != 0) return;

    foreach (stim_memory[i]) stim_memory[i] = '1;
    foreach (mac_memory[i]) mac_memory[i] = '1;
    foreach (burst_memory[i]) burst_memory[i] = '1;
    foreach (aggr_memory[i]) aggr_memory[i] = '1;
    foreach (cross_memory[i]) cross_memory[i] = '1;
    $readmemh(case_file("stim.hex"), stim_memory);
    $readmemh(case_file("mac.hex"), mac_memory);
    $readmemh(case_file("bursts.hex"), burst_memory);
    $readmemh(case_file("aggr.hex"), aggr_memory);
    $readmemh(case_file("cross.hex"), cross_memory);

    while (stim_lines < STIM_DEPTH && stim_memory[stim_lines][75:72] == 4'h0) stim_lines++;
    while (mac_count < 4096 && mac_memory[mac_count][67:64] == 4'h0) mac_count++;

    foreach (burst_count[c]) burst_count[c] = 0;
    foreach (true_level[c, b, i]) true_level[c][b][i] = '0;
    for (int i = 0; i < 64 && burst_memory[i][59:56] == 4'h0; i++) begin
      carrier = int'(burst_memory[i][55:52]);
      burst   = int'(burst_memory[i][51:44]);
      vlen[carrier][burst]  = int'(burst_memory[i][43:32]);
      alen[carrier][burst]  = int'(burst_memory[i][31:20]);
      amod[carrier][burst]  = int'(burst_memory[i][19:16]);
      words[carrier][burst] = int'(burst_memory[i][15:0]);
      if (burst + 1 > burst_count[carrier]) burst_count[carrier] = burst + 1;
    end

    for (int i = 0; i < FILE_DEPTH && aggr_memory[i][35:32] == 4'h0; i++) begin
      carrier = int'(aggr_memory[i][31:28]);
      burst   = int'(aggr_memory[i][27:20]);
      n       = int'(aggr_memory[i][19:8]);
      true_level[carrier][burst][n] = aggr_memory[i][7:0];
    end

    for (int i = 0; i < FILE_DEPTH && cross_memory[i][123:120] == 4'h0; i++) begin
      carrier = int'(cross_memory[i][119:116]);
      burst   = int'(cross_memory[i][115:108]);
      n       = int'(cross_memory[i][107:96]);
      cross_i[carrier][burst][0][n] = from24(cross_memory[i][95:72]);
      cross_q[carrier][burst][0][n] = from24(cross_memory[i][71:48]);
      cross_i[carrier][burst][1][n] = from24(cross_memory[i][47:24]);
      cross_q[carrier][burst][1][n] = from24(cross_memory[i][23:0]);
    end
    $display("run %s: %0d cycles, %0d MAC words", test_name, stim_lines, mac_count);
  endtask

  // ==========================================================================
  // Sample stream and MAC link
  // ==========================================================================
  bit streaming = 1'b0;
  bit done      = 1'b0;
  int cycle     = -1;
  int mac_index = 0;

  always @(posedge clk_core) begin
    if (mac_valid && mac_ready) mac_index++;
    if (streaming) begin
      cycle = cycle + 1;
      if (cycle < stim_lines) begin
        smp_data    <= stim_memory[cycle][63:0];
        smp_carrier <= stim_memory[cycle][65:64];
        smp_valid   <= stim_memory[cycle][66];
        smp_clip    <= stim_memory[cycle][68:67];
        smp_frame   <= stim_memory[cycle][69];
      end else begin
        smp_valid <= 1'b0;
        smp_frame <= 1'b0;
        smp_clip  <= '0;
        done = 1'b1;
      end
      if (mac_index < mac_count && int'(mac_memory[mac_index][63:32]) <= cycle) begin
        mac_valid <= 1'b1;
        mac_data  <= mac_memory[mac_index][31:0];
      end else begin
        mac_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Aggressor decisions
  // ==========================================================================
  // A decision of symbol 0 opens the next burst of its carrier.
  int decision_burst [CARRIERS];
  int decision_errors[CARRIERS][BURSTS][BLOCKS];
  int decision_count [CARRIERS][BURSTS];

  initial begin
    foreach (decision_burst[c]) decision_burst[c] = -1;
    foreach (decision_errors[c, b, k]) decision_errors[c][b][k] = 0;
    foreach (decision_count[c, b]) decision_count[c][b] = 0;
  end

  always @(posedge clk_core) begin : decisions
    int carrier;
    int burst;
    int n;
    if (rst_core_n && dut.g_lane[0].u_lane.u_demod.dec.valid && dut.g_lane[0].u_lane.u_demod.dec.active) begin
      carrier = int'(dut.g_lane[0].u_lane.u_demod.dec.carrier);
      n       = int'(dut.g_lane[0].u_lane.u_demod.dec.n);
      if (n == 0) decision_burst[carrier]++;
      burst = decision_burst[carrier];
      if (burst >= 0 && burst < BURSTS && n >= PREAMBLE_LEN && n < alen[carrier][burst]) begin
        decision_count[carrier][burst]++;
        if ({dut.g_lane[0].u_lane.u_demod.dec.level_i, dut.g_lane[0].u_lane.u_demod.dec.level_q}
            != true_level[carrier][burst][n]) begin
          decision_errors[carrier][burst][n / BLOCK]++;
        end
      end
    end
  end

  // ==========================================================================
  // Reconstruction
  // ==========================================================================
  // The aggressor phase of each symbol is taken at P1 and used five cycles
  // later, when the same symbol's estimate leaves X1.
  logic [15:0] phi_history [X1_LAG+1];
  int          victim_burst [CARRIERS];
  real         signal_power [CARRIERS][BURSTS][BLOCKS];
  real         error_power  [CARRIERS][BURSTS][BLOCKS];
  real         last_signal  [CARRIERS][BURSTS];
  real         last_error   [CARRIERS][BURSTS];
  int          window_misses[CARRIERS][BURSTS];
  int          edge_misses  [CARRIERS][BURSTS];
  int          data_updates [CARRIERS][BURSTS];
  int          update_n     = 0;
  int          update_carrier = 0;
  bit          update_data  = 1'b0;

  initial begin
    foreach (phi_history[i]) phi_history[i] = '0;
    foreach (victim_burst[c]) victim_burst[c] = -1;
    foreach (signal_power[c, b, k]) begin
      signal_power[c][b][k] = 0.0;
      error_power[c][b][k]  = 0.0;
    end
    foreach (last_signal[c, b]) begin
      last_signal[c][b] = 0.0;
      last_error[c][b]  = 0.0;
    end
    foreach (window_misses[c, b]) begin
      window_misses[c][b] = 0;
      edge_misses[c][b]   = 0;
      data_updates[c][b]  = 0;
    end
  end

  // grid code of a true decision, as the reconstruction stores it
  function automatic logic [3:0] true_code(input int carrier, input int burst, input int j, input bit q);
    logic signed [3:0] level;
    int                magnitude;
    if (j < 0 || j >= alen[carrier][burst]) return 4'd0;
    level     = q ? $signed(true_level[carrier][burst][j][3:0]) : $signed(true_level[carrier][burst][j][7:4]);
    magnitude = level < 0 ? -int'(level) : int'(level);
    if (j < PREAMBLE_LEN) begin
      case (amod[carrier][burst])
        1:       return {level[3], 3'd5};
        2:       return {level[3], 3'd6};
        default: return {level[3], 3'd1};
      endcase
    end
    case (magnitude)
      7:       return {level[3], 3'd4};
      5:       return {level[3], 3'd3};
      3:       return {level[3], 3'd2};
      default: return {level[3], 3'd1};
    endcase
  endfunction

  function automatic logic [3:0] held_code(input logic negative, input logic [2:0] code);
    return (code == 3'd0) ? 4'd0 : {negative, code};
  endfunction

  always @(posedge clk_core) begin : estimate
    int    carrier;
    int    burst;
    int    n;
    int    block;
    bit    miss;
    real   angle;
    real   x_i;
    real   x_q;
    real   r_i;
    real   r_q;

    for (int i = X1_LAG; i > 0; i--) phi_history[i] = phi_history[i-1];
    phi_history[0] = dut.g_lane[0].u_lane.u_recon.phi_p1;

    if (rst_core_n && dut.g_lane[0].u_lane.u_recon.meta_x1.valid && dut.g_lane[0].u_lane.u_recon.meta_x1.active) begin
      carrier = int'(dut.g_lane[0].u_lane.u_recon.meta_x1.carrier);
      n       = int'(dut.g_lane[0].u_lane.u_recon.meta_x1.n);
      if (dut.g_lane[0].u_lane.u_recon.meta_x1.start) victim_burst[carrier]++;
      burst = victim_burst[carrier];
      if (burst >= 0 && burst < BURSTS) begin
        // window against the true decisions d[n+1] to d[n-2]
        miss = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (held_code(dut.g_lane[0].u_lane.u_recon.window_x1[k].neg_i, dut.g_lane[0].u_lane.u_recon.window_x1[k].code_i)
                != true_code(carrier, burst, n + 1 - k, 1'b0)
              || held_code(dut.g_lane[0].u_lane.u_recon.window_x1[k].neg_q, dut.g_lane[0].u_lane.u_recon.window_x1[k].code_q)
                != true_code(carrier, burst, n + 1 - k, 1'b1)) begin
            miss = 1'b1;
          end
        end
        if (miss) begin
          window_misses[carrier][burst]++;
          if (n < 2 || n >= vlen[carrier][burst] - 2) begin
            edge_misses[carrier][burst]++;
            fail($sformatf("carrier %0d burst %0d: window of victim symbol %0d differs from the true decisions",
                           carrier, burst, n));
          end
        end

        // estimate against the true interference in the aggressor frame
        if (n >= PREAMBLE_LEN) begin
          block = n / BLOCK;
          angle = 2.0 * 3.14159265358979 * real'(phi_history[X1_LAG]) / 65536.0;
          for (int p = 0; p < 2; p++) begin
            x_i = cross_i[carrier][burst][p][n] * $cos(angle) + cross_q[carrier][burst][p][n] * $sin(angle);
            x_q = cross_q[carrier][burst][p][n] * $cos(angle) - cross_i[carrier][burst][p][n] * $sin(angle);
            r_i = real'(dut.g_lane[0].u_lane.u_recon.estimate_x1_i[p]) / 128.0;
            r_q = real'(dut.g_lane[0].u_lane.u_recon.estimate_x1_q[p]) / 128.0;
            signal_power[carrier][burst][block] += x_i * x_i + x_q * x_q;
            error_power[carrier][burst][block]  += (x_i - r_i) * (x_i - r_i) + (x_q - r_q) * (x_q - r_q);
            if (n >= vlen[carrier][burst] - 2) begin
              last_signal[carrier][burst] += x_i * x_i + x_q * x_q;
              last_error[carrier][burst]  += (x_i - r_i) * (x_i - r_i) + (x_q - r_q) * (x_q - r_q);
            end
          end
        end
      end
    end
  end

  // Tap updates that move a tap after the preamble, counted in X4
  always @(posedge clk_core) begin : updates
    bit moved;
    moved = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.g_lane[0].u_lane.u_recon.step_i[p][k] != 0 || dut.g_lane[0].u_lane.u_recon.step_q[p][k] != 0) begin
          moved = 1'b1;
        end
      end
    end
    if (rst_core_n && dut.g_lane[0].u_lane.u_recon.update_x3 && moved && update_data
        && victim_burst[update_carrier] >= 0 && victim_burst[update_carrier] < BURSTS) begin
      data_updates[update_carrier][victim_burst[update_carrier]]++;
    end
    update_n       = int'(dut.g_lane[0].u_lane.u_recon.meta_x2.n);
    update_carrier = int'(dut.g_lane[0].u_lane.u_recon.meta_x2.carrier);
    update_data    = update_n >= PREAMBLE_LEN;
  end

  // ==========================================================================
  // Soft words
  // ==========================================================================
  int word_count   [CARRIERS];
  int output_burst [CARRIERS];

  initial begin
    foreach (word_count[c]) begin
      word_count[c]   = 0;
      output_burst[c] = 0;
    end
  end

  always @(posedge clk_core) begin : soft_words
    int carrier;
    if (rst_core_n && soft_valid) begin
      carrier = int'(soft_carrier);
      word_count[carrier]++;
      if (soft_last) begin
        if (output_burst[carrier] >= burst_count[carrier]) begin
          fail($sformatf("carrier %0d: soft words of an unexpected burst", carrier));
        end else if (word_count[carrier] != words[carrier][output_burst[carrier]]) begin
          fail($sformatf("carrier %0d burst %0d: %0d soft words, %0d expected", carrier, output_burst[carrier],
                         word_count[carrier], words[carrier][output_burst[carrier]]));
        end
        $display("carrier %0d burst %0d: %0d soft words", carrier, output_burst[carrier], word_count[carrier]);
        output_burst[carrier]++;
        word_count[carrier] = 0;
      end
    end
  end

  // ==========================================================================
  // Resets in the perform cycle
  // ==========================================================================
  // A reset is asserted mid-cycle, from three cycles before the cycle that
  // performs a SCRATCH access to one cycle after it. The perform edge is
  // measured on a first access without a reset. Each outcome must be one of
  // interface section 6.2, never a mix of old and new bits.
  localparam logic [7:0] ADDR_SCRATCH  = 8'h01;
  localparam int         ACK_TIMEOUT   = 40;
  localparam int         CORE_RESET    = 4;
  localparam real        REG_RESET_NS  = 100.0;
  localparam real        RESET_SKEW_NS = 1.7;

  int core_edge     = 0;
  int perform_edge  = -1;
  int perform_count = 0;

  // perform as it stands at the edge, before the edge's own updates
  always @(posedge clk_core) begin
    core_edge++;
    if (dut.u_regs.perform === 1'b1) begin
      perform_edge = core_edge;
      perform_count++;
    end
  end

  // The host abandons a transfer at a register reset. Starts on a falling
  // edge of clk_reg.
  task automatic host_access(input bit write, input logic [15:0] value, output logic [15:0] data,
                             output bit acked);
    int waited;
    acked     = 1'b0;
    data      = '0;
    reg_addr  = ADDR_SCRATCH;
    reg_we    = write;
    reg_wdata = value;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail("no reg_ack");
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    data    = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail("reg_ack stays high");
        return;
      end
    end while (reg_ack !== 1'b0);
    acked = 1'b1;
  endtask

  task automatic scratch_write(input logic [15:0] value);
    logic [15:0] data;
    bit acked;
    @(negedge clk_reg);
    host_access(1'b1, value, data, acked);
    if (!acked) fail($sformatf("write of 0x%04h to SCRATCH not acknowledged", value));
  endtask

  task automatic scratch_read(output logic [15:0] value);
    bit acked;
    @(negedge clk_reg);
    host_access(1'b0, 16'h0000, value, acked);
    if (!acked) fail("read of SCRATCH not acknowledged");
  endtask

  // One access with a reset placed offset cycles after its perform cycle
  task automatic reset_case(input bit core, input bit write, input int lag, input int offset);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    logic [15:0] after;
    int          request_edge;
    int          performs;
    bit          acked;
    string       what;
    string       outcome;

    old_value = 16'h3C5A ^ 16'(offset + 8);
    new_value = ~old_value;
    scratch_write(old_value);
    @(negedge clk_reg);
    request_edge = core_edge;
    performs     = perform_count;
    fork
      host_access(write, new_value, data, acked);
      begin
        do @(negedge clk_core); while (core_edge < request_edge + lag + offset - 1);
        if (core) begin
          rst_core_n = 1'b0;
          repeat (CORE_RESET) @(posedge clk_core);
          #(RESET_SKEW_NS);
          rst_core_n = 1'b1;
        end else begin
          rst_reg_n = 1'b0;
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
        end
      end
    join
    repeat (8) @(posedge clk_reg);
    performs = perform_count - performs;
    scratch_read(after);

    what = $sformatf("%s reset %0d cycle(s) %s the perform cycle, %s", core ? "core" : "register",
                     offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", write ? "write" : "read");
    if (offset == 0) what = $sformatf("%s reset in the perform cycle, %s", core ? "core" : "register",
                                      write ? "write" : "read");
    outcome = "";
    if (core && !acked) begin
      fail({what, ": transfer lost"});
    end else if (core && write) begin
      if (after === new_value) outcome = "performed after the release";
      else if (after === 16'h0000) outcome = "performed, then undone by the reset";
      else fail($sformatf("%s: SCRATCH 0x%04h afterwards", what, after));
    end else if (core) begin
      if (data === old_value) outcome = "completes with its result";
      else if (data === 16'h0000) outcome = "completes with the reset value";
      else fail($sformatf("%s: read data 0x%04h", what, data));
    end else if (acked) begin
      fail({what, ": acknowledged across the register reset"});
    end else if (write) begin
      if (after === new_value) outcome = "has taken effect, no acknowledge";
      else if (after === old_value) outcome = "not performed";
      else fail($sformatf("%s: SCRATCH 0x%04h afterwards", what, after));
    end else begin
      outcome = "no acknowledge";
    end
    if (performs > (core ? 2 : 1)) fail($sformatf("%s: performed %0d times", what, performs));
    if (outcome != "") $display("reset: %s: %s, %0d perform(s)", what, outcome, performs);
  endtask

  // A core reset in the perform cycle of a read can catch the read data on
  // its way to the reset values, which a zero-delay run never shows. The
  // capture is therefore overwritten just after the perform edge, and the
  // second load of the hold must still return a whole value.
  task automatic reload_case(input int lag);
    logic [15:0] data;
    int          request_edge;
    bit          acked;

    scratch_write(16'h5AA5);
    @(negedge clk_reg);
    request_edge = core_edge;
    fork
      host_access(1'b0, 16'h0000, data, acked);
      begin
        do @(negedge clk_core); while (core_edge < request_edge + lag - 1);
        rst_core_n = 1'b0;
        @(posedge clk_core);
        #0.1;
        force dut.u_regs.read_hold = 16'hDEAD;
        #0.1;
        release dut.u_regs.read_hold;
        repeat (CORE_RESET - 1) @(posedge clk_core);
        #(RESET_SKEW_NS);
        rst_core_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_reg);
    if (!acked) fail("reload: read not acknowledged");
    else if (data === 16'h0000) $display("reset: core reset in the perform cycle, read caught: reset value");
    else fail($sformatf("reload: read data 0x%04h after a caught read", data));
  endtask

  task automatic reset_perform();
    logic [15:0] value;
    int          request_edge;
    int          lag;
    bit          acked;

    // perform edge of an access without a reset
    scratch_write(16'h0000);
    @(negedge clk_reg);
    request_edge = core_edge;
    perform_edge = -1;
    host_access(1'b0, 16'h0000, value, acked);
    if (!acked || perform_edge < 0) fail("no perform seen");
    lag = perform_edge - request_edge;
    $display("reset: access performed %0d clk_core edges after the request", lag);

    for (int offset = -3; offset <= 1; offset++) begin
      reset_case(1'b1, 1'b1, lag, offset);
      reset_case(1'b1, 1'b0, lag, offset);
      reset_case(1'b0, 1'b1, lag, offset);
      reset_case(1'b0, 1'b0, lag, offset);
    end
    reload_case(lag);
    scratch_read(value);
  endtask

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================
  task automatic report();
    real   cancel;
    int    errors;
    int    total;
    string line;
    for (int c = 0; c < CARRIERS; c++) begin
      if (output_burst[c] != burst_count[c]) begin
        fail($sformatf("carrier %0d: %0d of %0d bursts completed", c, output_burst[c], burst_count[c]));
      end
      for (int b = 0; b < burst_count[c]; b++) begin
        $display("carrier %0d burst %0d: amod %0d vlen %0d, window misses %0d (%0d at the edges), data updates %0d",
                 c, b, amod[c][b], vlen[c][b], window_misses[c][b], edge_misses[c][b], data_updates[c][b]);
        line   = "  decision errors per block:";
        total  = 0;
        for (int k = 0; k * BLOCK < alen[c][b]; k++) begin
          errors = decision_errors[c][b][k];
          total += errors;
          line = {line, $sformatf(" %0d", errors)};
          if (errors > MAX_BLOCK_ERRORS) begin
            fail($sformatf("carrier %0d burst %0d block %0d: %0d aggressor decision errors", c, b, k, errors));
          end
        end
        $display("%s (total %0d of %0d)", line, total, decision_count[c][b]);
        if (decision_count[c][b] != alen[c][b] - PREAMBLE_LEN) begin
          fail($sformatf("carrier %0d burst %0d: %0d data decisions seen, %0d expected", c, b,
                         decision_count[c][b], alen[c][b] - PREAMBLE_LEN));
        end
        line = "  cancellation per block (dB):";
        for (int k = 0; k * BLOCK < vlen[c][b]; k++) begin
          if (error_power[c][b][k] > 0.0 && signal_power[c][b][k] > 0.0) begin
            cancel = 10.0 * $log10(signal_power[c][b][k] / error_power[c][b][k]);
            line = {line, $sformatf(" %0.1f", cancel)};
            if (cancel < MIN_CANCEL_DB && vlen[c][b] >= LONG_BURST) begin
              fail($sformatf("carrier %0d burst %0d block %0d: interference %0.1f dB down", c, b, k, cancel));
            end
          end else begin
            line = {line, " -"};
            fail($sformatf("carrier %0d burst %0d block %0d: no estimate seen", c, b, k));
          end
        end
        $display("%s", line);
        if (last_error[c][b] > 0.0 && last_signal[c][b] > 0.0) begin
          $display("  last two symbols: interference %0.1f dB down",
                   10.0 * $log10(last_signal[c][b] / last_error[c][b]));
        end
      end
    end
  endtask

  initial begin : main
    int drain;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name != "reset_perform") begin
      load_case();
      if (failures == 0 && stim_lines == 0) fail("stim.hex is empty");
      if (failures == 0 && burst_count.sum() == 0) fail("bursts.hex lists no burst");
    end
    if (failures != 0) begin
      $display("REVIEW FAIL %s: %0d errors", test_name, failures);
      $fatal(1, "REVIEW FAIL");
    end

    #1.7;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (24) @(posedge clk_core);
    #1.7;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (40) @(posedge clk_core);

    if (test_name == "reset_perform") begin
      reset_perform();
    end else begin
      @(negedge clk_core);
      streaming = 1'b1;
      wait (done);
      drain = 0;
      while (drain < DRAIN) begin
        @(posedge clk_core);
        drain++;
      end
      report();
    end
    if (failures == 0) begin
      $display("REVIEW PASS %s", test_name);
      $finish;
    end else begin
      $display("REVIEW FAIL %s: %0d errors", test_name, failures);
      $fatal(1, "REVIEW FAIL");
    end
  end

endmodule
