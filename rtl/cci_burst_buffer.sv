// ============================================================================
// cci_burst_buffer.sv : per-carrier sample buffers and read streams
// ============================================================================
module cci_burst_buffer
  import cci_pkg::*;
#(
  parameter int VICTIM_DELAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [1:0]  in_carrier,
  input  logic [31:0] in_victim,
  input  logic [31:0] in_aggr,
  input  logic        in_start,
  input  cci_desc_t   in_desc,
  output cci_sym_t    aggr_sym,
  output cci_desc_t   aggr_desc,
  output cci_sym_t    victim_sym,
  output cci_desc_t   victim_desc,
  output logic        busy,
  output logic [3:0]  active
);

  // The victim stream trails the aggressor stream by VICTIM_DELAY reads of
  // the same carrier. The countdowns below are four bits wide.
  localparam logic [3:0] DELAY_WAIT = 4'(VICTIM_DELAY - 1);

  if (VICTIM_DELAY < 1 || VICTIM_DELAY > 16) begin : g_delay_check
    $error("VICTIM_DELAY must lie in 1..16");
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [3:0][11:0] write_count;
  logic [3:0]       write_enable;
  logic [7:0]       write_address;
  logic [31:0]      write_victim;
  logic [31:0]      write_aggr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count   <= '0;
      write_enable  <= '0;
      write_address <= '0;
      write_victim  <= '0;
      write_aggr    <= '0;
    end else begin
      write_enable <= in_valid ? (4'b0001 << in_carrier) : 4'b0000;
      if (in_valid) begin
        write_count[in_carrier] <= write_count[in_carrier] + 12'd1;
        write_address           <= write_count[in_carrier][7:0];
        write_victim            <= in_victim;
        write_aggr              <= in_aggr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst start record
  // --------------------------------------------------------------------------
  logic [3:0]            record_valid;
  logic [3:0][11:0]      record_word;
  cci_desc_t [3:0]       record_desc;
  logic [3:0][11:0]      record_final;
  logic [3:0]            record_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_word  <= '0;
      record_desc  <= '0;
      record_final <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (in_valid && in_start && in_carrier == 2'(k)) begin
          record_valid[k] <= 1'b1;
          record_word[k]  <= write_count[k];
          record_desc[k]  <= in_desc;
          record_final[k] <= in_desc.vlen - 12'd1;
        end else if (record_taken[k]) begin
          record_valid[k] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read slot and request
  // --------------------------------------------------------------------------
  logic [1:0]       slot;
  logic [3:0][11:0] read_count;
  logic [11:0]      fill;
  logic             ready;
  logic             start_hit;

  assign fill      = write_count[slot] - read_count[slot];
  assign ready     = (fill >= 12'(BUFFER_LAG));
  assign start_hit = record_valid[slot] && (record_word[slot] == read_count[slot]);

  always_comb begin
    record_taken = '0;
    record_taken[slot] = ready && start_hit;
  end

  logic             request_valid;
  logic [1:0]       request_carrier;
  logic             request_start;
  logic [3:0]       read_enable;
  logic [7:0]       aggr_address;
  logic [7:0]       victim_address;

  // Tracking state of the slot's carrier, read a cycle ahead. Its last
  // update was made four cycles before, so the copy is current.
  logic             request_victim_start;
  logic             request_victim_last;
  logic             request_aggr_live;
  logic             request_victim_live;
  logic [11:0]      request_aggr_next;
  logic [11:0]      request_victim_next;

  logic [3:0]       start_pending;
  logic [3:0][3:0]  start_wait;
  logic [3:0]       last_pending;
  logic [3:0][3:0]  last_wait;
  logic [3:0][11:0] aggr_index;
  logic [3:0]       aggr_live;
  logic [3:0][11:0] victim_index;
  logic [3:0]       victim_live;

  cci_desc_t [3:0]  burst_desc;
  logic [3:0][11:0] burst_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot            <= '0;
      read_count      <= '0;
      request_valid   <= 1'b0;
      request_carrier <= '0;
      request_start   <= 1'b0;
      read_enable     <= '0;
      aggr_address    <= '0;
      victim_address  <= '0;
      request_victim_start <= 1'b0;
      request_victim_last  <= 1'b0;
      request_aggr_live    <= 1'b0;
      request_victim_live  <= 1'b0;
      request_aggr_next    <= '0;
      request_victim_next  <= '0;
      burst_desc      <= '0;
      burst_final     <= '0;
    end else begin
      slot            <= slot + 2'd1;
      request_valid   <= ready;
      request_carrier <= slot;
      request_start   <= ready && start_hit;
      read_enable     <= ready ? (4'b0001 << slot) : 4'b0000;
      aggr_address    <= read_count[slot][7:0];
      victim_address  <= read_count[slot][7:0] - 8'(VICTIM_DELAY);
      request_victim_start <= start_pending[slot] && (start_wait[slot] == 4'd0);
      request_victim_last  <= last_pending[slot] && (last_wait[slot] == 4'd0);
      request_aggr_live    <= aggr_live[slot];
      request_victim_live  <= victim_live[slot];
      request_aggr_next    <= aggr_index[slot] + 12'd1;
      request_victim_next  <= victim_index[slot] + 12'd1;
      if (ready) begin
        read_count[slot] <= read_count[slot] + 12'd1;
      end
      if (record_taken[slot]) begin
        burst_desc[slot]  <= record_desc[slot];
        burst_final[slot] <= record_final[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  logic [3:0][31:0] victim_data;
  logic [3:0][31:0] aggr_data;

  cci_sram_2p u_victim_ram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[0]),
    .a_addr      (write_address),
    .a_wdata     (write_victim),
    .b_re        (read_enable[0]),
    .b_addr      (victim_address),
    .b_rdata     (victim_data[0])
  );

  cci_sram_2p u_victim_ram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[1]),
    .a_addr      (write_address),
    .a_wdata     (write_victim),
    .b_re        (read_enable[1]),
    .b_addr      (victim_address),
    .b_rdata     (victim_data[1])
  );

  cci_sram_2p u_victim_ram2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[2]),
    .a_addr      (write_address),
    .a_wdata     (write_victim),
    .b_re        (read_enable[2]),
    .b_addr      (victim_address),
    .b_rdata     (victim_data[2])
  );

  cci_sram_2p u_victim_ram3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[3]),
    .a_addr      (write_address),
    .a_wdata     (write_victim),
    .b_re        (read_enable[3]),
    .b_addr      (victim_address),
    .b_rdata     (victim_data[3])
  );

  cci_sram_2p u_aggr_ram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[0]),
    .a_addr      (write_address),
    .a_wdata     (write_aggr),
    .b_re        (read_enable[0]),
    .b_addr      (aggr_address),
    .b_rdata     (aggr_data[0])
  );

  cci_sram_2p u_aggr_ram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[1]),
    .a_addr      (write_address),
    .a_wdata     (write_aggr),
    .b_re        (read_enable[1]),
    .b_addr      (aggr_address),
    .b_rdata     (aggr_data[1])
  );

  cci_sram_2p u_aggr_ram2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[2]),
    .a_addr      (write_address),
    .a_wdata     (write_aggr),
    .b_re        (read_enable[2]),
    .b_addr      (aggr_address),
    .b_rdata     (aggr_data[2])
  );

  cci_sram_2p u_aggr_ram3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (write_enable[3]),
    .a_addr      (write_address),
    .a_wdata     (write_aggr),
    .b_re        (read_enable[3]),
    .b_addr      (aggr_address),
    .b_rdata     (aggr_data[3])
  );

  // --------------------------------------------------------------------------
  // Burst tracking, first step (address cycle)
  // --------------------------------------------------------------------------
  logic [3:0][11:0] victim_alen;

  logic        victim_start_now;
  logic        victim_last_now;
  logic        aggr_on_now;
  logic        victim_on_now;
  logic [11:0] aggr_index_now;
  logic [11:0] victim_index_now;

  assign victim_start_now = request_victim_start;
  assign victim_last_now  = request_victim_last;
  assign aggr_on_now      = request_start || request_aggr_live;
  assign victim_on_now    = victim_start_now || request_victim_live;
  assign aggr_index_now   = request_start ? 12'd0 : request_aggr_next;
  assign victim_index_now = victim_start_now ? 12'd0 : request_victim_next;

  logic        track_valid;
  logic [1:0]  track_carrier;
  logic        track_aggr_start;
  logic        track_aggr_on;
  logic [11:0] track_aggr_index;
  logic        track_victim_start;
  logic        track_victim_on;
  logic        track_victim_last;
  logic [11:0] track_victim_index;

  // --------------------------------------------------------------------------
  // Burst tracking, second step
  // --------------------------------------------------------------------------
  logic aggr_last_now;
  logic aggr_inside_now;
  logic victim_inside_now;

  assign aggr_last_now     = track_aggr_on && (track_aggr_index == burst_final[track_carrier]);
  assign aggr_inside_now   = track_aggr_on && (track_aggr_index < burst_desc[track_carrier].alen);
  assign victim_inside_now = track_victim_on && (track_victim_index < victim_alen[track_carrier]);

  logic        flag_valid;
  logic [1:0]  flag_carrier;
  logic        flag_aggr_start;
  logic        flag_aggr_on;
  logic        flag_aggr_last;
  logic        flag_aggr_inside;
  logic [11:0] flag_aggr_index;
  logic        flag_victim_start;
  logic        flag_victim_on;
  logic        flag_victim_last;
  logic        flag_victim_inside;
  logic [11:0] flag_victim_index;

  // Per-carrier state is written by the first step of one read and the
  // second step of the previous one. A carrier returns only every fourth
  // cycle, so the two never address the same carrier in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aggr_index    <= '0;
      aggr_live     <= '0;
      victim_index  <= '0;
      victim_live   <= '0;
      victim_alen   <= '0;
      start_pending <= '0;
      start_wait    <= '0;
      last_pending  <= '0;
      last_wait     <= '0;
    end else begin
      if (request_valid) begin
        aggr_index[request_carrier]   <= aggr_index_now;
        victim_index[request_carrier] <= victim_index_now;
        victim_live[request_carrier]  <= victim_on_now && !victim_last_now;
        if (request_start) begin
          aggr_live[request_carrier]     <= 1'b1;
          start_pending[request_carrier] <= 1'b1;
          start_wait[request_carrier]    <= DELAY_WAIT;
        end else if (start_pending[request_carrier]) begin
          start_wait[request_carrier] <= start_wait[request_carrier] - 4'd1;
          if (start_wait[request_carrier] == 4'd0) begin
            start_pending[request_carrier] <= 1'b0;
          end
        end
        if (last_pending[request_carrier]) begin
          last_wait[request_carrier] <= last_wait[request_carrier] - 4'd1;
          if (last_wait[request_carrier] == 4'd0) begin
            last_pending[request_carrier] <= 1'b0;
          end
        end
        if (victim_start_now) begin
          victim_alen[request_carrier] <= burst_desc[request_carrier].alen;
        end
      end
      if (track_valid && aggr_last_now) begin
        aggr_live[track_carrier]    <= 1'b0;
        last_pending[track_carrier] <= 1'b1;
        last_wait[track_carrier]    <= DELAY_WAIT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid        <= 1'b0;
      track_carrier      <= '0;
      track_aggr_start   <= 1'b0;
      track_aggr_on      <= 1'b0;
      track_aggr_index   <= '0;
      track_victim_start <= 1'b0;
      track_victim_on    <= 1'b0;
      track_victim_last  <= 1'b0;
      track_victim_index <= '0;
      flag_valid         <= 1'b0;
      flag_carrier       <= '0;
      flag_aggr_start    <= 1'b0;
      flag_aggr_on       <= 1'b0;
      flag_aggr_last     <= 1'b0;
      flag_aggr_inside   <= 1'b0;
      flag_aggr_index    <= '0;
      flag_victim_start  <= 1'b0;
      flag_victim_on     <= 1'b0;
      flag_victim_last   <= 1'b0;
      flag_victim_inside <= 1'b0;
      flag_victim_index  <= '0;
    end else begin
      track_valid        <= request_valid;
      track_carrier      <= request_carrier;
      track_aggr_start   <= request_valid && request_start;
      track_aggr_on      <= request_valid && aggr_on_now;
      track_aggr_index   <= aggr_index_now;
      track_victim_start <= request_valid && victim_start_now;
      track_victim_on    <= request_valid && victim_on_now;
      track_victim_last  <= request_valid && victim_last_now;
      track_victim_index <= victim_index_now;
      flag_valid         <= track_valid;
      flag_carrier       <= track_carrier;
      flag_aggr_start    <= track_aggr_start;
      flag_aggr_on       <= track_aggr_on;
      flag_aggr_last     <= aggr_last_now;
      flag_aggr_inside   <= aggr_inside_now;
      flag_aggr_index    <= track_aggr_index;
      flag_victim_start  <= track_victim_start;
      flag_victim_on     <= track_victim_on;
      flag_victim_last   <= track_victim_last;
      flag_victim_inside <= victim_inside_now;
      flag_victim_index  <= track_victim_index;
    end
  end

  // --------------------------------------------------------------------------
  // Decode and stream outputs
  // --------------------------------------------------------------------------
  logic [32:0] aggr_word;
  logic [32:0] victim_word;

  assign aggr_word   = cci_clip_decode(aggr_data[flag_carrier]);
  assign victim_word = cci_clip_decode(victim_data[flag_carrier]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aggr_sym    <= '0;
      aggr_desc   <= '0;
      victim_sym  <= '0;
      victim_desc <= '0;
    end else begin
      aggr_sym.valid       <= flag_valid;
      aggr_sym.carrier     <= flag_carrier;
      aggr_sym.start       <= flag_aggr_start;
      aggr_sym.last        <= flag_aggr_last;
      aggr_sym.active      <= flag_aggr_on;
      aggr_sym.aggr_active <= flag_aggr_inside;
      aggr_sym.n           <= flag_aggr_index;
      aggr_sym.clip        <= aggr_word[32];
      aggr_sym.s1q         <= aggr_word[31:24];
      aggr_sym.s1i         <= aggr_word[23:16];
      aggr_sym.s0q         <= aggr_word[15:8];
      aggr_sym.s0i         <= aggr_word[7:0];
      if (flag_aggr_start) begin
        aggr_desc <= burst_desc[flag_carrier];
      end
      victim_sym.valid       <= flag_valid;
      victim_sym.carrier     <= flag_carrier;
      victim_sym.start       <= flag_victim_start;
      victim_sym.last        <= flag_victim_last;
      victim_sym.active      <= flag_victim_on;
      victim_sym.aggr_active <= flag_victim_inside;
      victim_sym.n           <= flag_victim_index;
      victim_sym.clip        <= victim_word[32];
      victim_sym.s1q         <= victim_word[31:24];
      victim_sym.s1i         <= victim_word[23:16];
      victim_sym.s0q         <= victim_word[15:8];
      victim_sym.s0i         <= victim_word[7:0];
      if (flag_victim_start) begin
        victim_desc <= burst_desc[flag_carrier];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|record_valid) || request_start || (|aggr_live) || (|victim_live) ||
              (|start_pending) || (|last_pending);
    end
  end

  assign active = victim_live;

endmodule
