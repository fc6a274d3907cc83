// ============================================================================
// cci_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================
module cci_scan_tb #(
  parameter int LANES = 1
);

  localparam int  CHAINS      = 16;
  localparam real PERIOD_NS   = 40.0;
  localparam int  MAX_LENGTH  = 8192;
  localparam int  EXTRA_BITS  = 64;
  localparam int  MAX_CYCLES  = 2 * MAX_LENGTH + EXTRA_BITS;
  localparam int  LENGTH_BITS = 16;
  localparam int  INVERT_BIT  = 16;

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
  logic [31:0]         mac_data    = '0;
  logic                mac_valid   = 1'b0;
  logic                reg_req     = 1'b0;
  logic                reg_we      = 1'b0;
  logic [7:0]          reg_addr    = '0;
  logic [15:0]         reg_wdata   = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30*LANES-1:0] soft_data;
  logic [2*LANES-1:0]  soft_carrier;
  logic [LANES-1:0]    soft_last;
  logic [LANES-1:0]    soft_valid;
  logic                mac_ready;
  logic [15:0]         reg_rdata;
  logic                reg_ack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                test_mode   = 1'b1;
  logic                scan_en     = 1'b1;
  logic [15:0]         scan_in     = '0;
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

  // ==========================================================================
  // Chain table
  // ==========================================================================
  // One word a chain: length in [15:0], and bit 16 set where the path from
  // scan_in to scan_out holds an odd number of inverters.
  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  logic        invert     [CHAINS];
  int          longest;
  int          cycles;

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Each chain gets its own maximal-length sequence (x^31 + x^28 + 1), so a
  // chain that is shorter, longer or joined to another one shifts out a
  // sequence that matches the expected one at about half of the bits only.
  logic [30:0]       lfsr    [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  // Every flop starts unknown, so scan_out becomes known exactly when the
  // first driven bit has passed the whole chain (known_from equals length).
  int compared   [CHAINS];
  int errors     [CHAINS];
  int unknown    [CHAINS];
  int ones       [CHAINS];
  int zeros      [CHAINS];
  int first_error[CHAINS];
  int known_from [CHAINS];

  string table_file;
  logic  expected;
  logic  observed;
  int    failed_chains;

  initial begin
    // ---- chain table -------------------------------------------------------
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN no chain table given (+chains=FILE)");
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_word[c] = '0;
    end
    $readmemh(table_file, chain_word);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_word[c][LENGTH_BITS-1:0]);
      invert[c] = chain_word[c][INVERT_BIT];
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "SCAN chain %0d has no usable length in %s (%0d)", c, table_file, length[c]);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = 2 * longest + EXTRA_BITS;

    // ---- pattern -----------------------------------------------------------
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h2545_F491 ^ (31'(c + 1) * 31'h0019_660D);
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]       = lfsr_next(lfsr[c]);
        pattern[t][c] = lfsr[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      compared[c]    = 0;
      errors[c]      = 0;
      unknown[c]     = 0;
      ones[c]        = 0;
      zeros[c]       = 0;
      first_error[c] = -1;
      known_from[c]  = -1;
    end

    $display("SCAN shift mode: test_mode 1, scan_en 1, resets inactive, %0d cycles of %0.1f ns",
             cycles, PERIOD_NS);

    // ---- shift -------------------------------------------------------------
    // scan_in changes and scan_out is strobed at the falling edge, half a
    // period clear of the rising edge on either side. Before rising edge t the
    // last flop of a chain of length L holds the bit driven before edge t - L.
    for (int t = 0; t <= cycles; t++) begin
      #(PERIOD_NS / 2);
      clk_core = 1'b0;
      clk_reg  = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c];
        if (known_from[c] < 0 && !$isunknown(observed)) begin
          known_from[c] = t;
        end
        if (t >= length[c]) begin
          expected = pattern[t - length[c]][c] ^ invert[c];
          compared[c]++;
          if ($isunknown(observed)) begin
            unknown[c]++;
          end else if (observed) begin
            ones[c]++;
          end else begin
            zeros[c]++;
          end
          if (observed !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = t;
            end
          end
        end
      end

      if (t < cycles) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = pattern[t][c];
        end
      end

      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_reg  = 1'b1;
    end

    // ---- report ------------------------------------------------------------
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %2d length %5d invert %0d compared %5d errors %5d unknown %5d ones %5d zeros %5d known_from %5d first_error %5d",
               c, length[c], invert[c], compared[c], errors[c], unknown[c], ones[c], zeros[c],
               known_from[c], first_error[c]);
      if (errors[c] > 0 || unknown[c] > 0 || ones[c] == 0 || zeros[c] == 0
          || known_from[c] != length[c]) begin
        failed_chains++;
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("SCAN %0d chains failed", failed_chains);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
