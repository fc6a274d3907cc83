// ============================================================================
// cci_sched.sv : burst descriptor queues and pending bursts
// ============================================================================
module cci_sched
  import cci_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [31:0]               mac_data,
  input  logic                      mac_valid,
  output logic                      mac_ready,
  output logic [4*LANES-1:0]        pend_valid,
  output cci_desc_t [4*LANES-1:0]   pend_desc,
  output logic [4*LANES-1:0]        next_valid,
  output cci_desc_t [4*LANES-1:0]   next_desc,
  input  logic [4*LANES-1:0]        take,
  input  logic [4*LANES-1:0]        late,
  input  logic [4*LANES-1:0]        late_next,
  output logic                      late_event,
  output logic                      invalid_event
);

  localparam int QUEUES     = 4 * LANES;
  localparam int QUEUE_BITS = $clog2(QUEUES);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WORD0,
    FETCH_WORD1
  } fetch_state_t;

  logic                  head_valid;
  logic [31:0]           head_word;
  logic                  head_pop;

  logic                  word_is_second;
  logic                  word_lane;
  logic [QUEUE_BITS-1:0] word_queue;
  logic                  first_bad;
  logic                  second_bad;

  logic                  open;
  logic                  open_ok;
  logic [QUEUE_BITS-1:0] open_queue;

  logic [4:0]            head_ptr [QUEUES];
  logic [4:0]            tail_ptr [QUEUES];
  logic [QUEUES-1:0]     queue_empty;
  logic [QUEUES-1:0]     queue_full;

  logic                  table_busy;
  logic                  mac_write;
  logic                  mac_commit;
  logic                  mac_discard;
  logic [7:0]            write_addr;
  logic [7:0]            read_addr;
  logic                  table_en;
  logic                  table_we;
  logic [7:0]            table_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  fetch_state_t          fetch_state;
  logic [QUEUE_BITS-1:0] fetch_queue;
  logic [3:0]            fetch_slot;
  logic                  fetch_start;
  logic [1:0]            in_flight [QUEUES];
  logic [QUEUES-1:0]     eligible;
  logic [QUEUES-1:0]     head_need;
  logic [QUEUES-1:0]     waiting;
  logic [QUEUES-1:0]     older [QUEUES];
  logic [QUEUES-1:0]     ahead [QUEUES];
  logic [QUEUES-1:0]     beaten;
  logic                  pick_found;
  logic [QUEUE_BITS-1:0] pick;
  logic [QUEUE_BITS-1:0] candidate;
  logic [QUEUE_BITS-1:0] last_pick;
  logic                  fetch_read;
  logic [1:0]            tag_valid;
  logic [1:0]            tag_second;
  logic [QUEUE_BITS-1:0] tag_queue [2];

  logic [QUEUES-1:0]     pop_head;
  logic [QUEUES-1:0]     pop_next;
  logic [QUEUES-1:0]     kept_head;
  logic                  arrive;
  cci_desc_t             arrived;
  logic [27:0]           staged;
  logic [4:0]            late_hits;
  logic [4:0]            late_total;
  logic [4:0]            late_owed;

  // ---- link -----------------------------------------------------------------
  cci_sched_link u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_data   (mac_data),
    .mac_valid  (mac_valid),
    .mac_ready  (mac_ready),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_pop   (head_pop)
  );

  // ---- word checks ----------------------------------------------------------
  assign word_is_second = head_word[31];
  assign word_lane      = head_word[30];
  assign word_queue     = QUEUE_BITS'({head_word[30], head_word[29:28]});

  assign first_bad = (head_word[11:0] < 12'(MIN_BURST))
                   | (int'(word_lane) >= LANES);

  assign second_bad = (head_word[29:28] == 2'd3)
                    | ((head_word[25:14] != 12'd0) & (head_word[25:14] < 12'(MIN_BURST)))
                    | ((head_word[27:26] == 2'd3) & (head_word[25:14] != 12'd0))
                    | (head_word[13:0] != 14'd0);

  // ---- queue state ----------------------------------------------------------
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_empty[q] = (head_ptr[q] == tail_ptr[q]);
      queue_full[q]  = (head_ptr[q] == (tail_ptr[q] ^ 5'h10));
    end
  end

  // ---- descriptor assembly --------------------------------------------------
  // A word waits at the head while the table is taken by a prefetch read, and
  // a first word also while its queue is full, which holds the link.
  assign table_busy = (fetch_state != FETCH_IDLE);

  always_comb begin
    head_pop    = 1'b0;
    mac_write   = 1'b0;
    mac_commit  = 1'b0;
    mac_discard = 1'b0;
    write_addr  = '0;
    if (head_valid) begin
      if (!word_is_second) begin
        write_addr  = 8'({word_queue, tail_ptr[word_queue][3:0], 1'b0});
        mac_discard = open;
        if (first_bad) begin
          head_pop = 1'b1;
        end else if (!table_busy && !queue_full[word_queue]) begin
          head_pop  = 1'b1;
          mac_write = 1'b1;
        end
      end else begin
        write_addr = 8'({open_queue, tail_ptr[open_queue][3:0], 1'b1});
        if (!open || !open_ok || second_bad) begin
          head_pop    = 1'b1;
          mac_discard = 1'b1;
        end else if (!table_busy) begin
          head_pop   = 1'b1;
          mac_write  = 1'b1;
          mac_commit = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      open_ok    <= 1'b0;
      open_queue <= '0;
    end else if (head_pop) begin
      open       <= !word_is_second;
      open_ok    <= !first_bad;
      open_queue <= word_queue;
    end
  end

  // ---- descriptor table -----------------------------------------------------
  // A queue owns 32 words, two per descriptor. Prefetch reads win the port.
  assign read_addr  = 8'({fetch_queue, fetch_slot, (fetch_state == FETCH_WORD1)});
  assign fetch_read = table_busy;
  assign table_en   = fetch_read | mac_write;
  assign table_we   = !fetch_read;
  assign table_addr = fetch_read ? read_addr : write_addr;

  cci_sram_1p u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .en          (table_en),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (head_word),
    .rdata       (table_rdata)
  );

  // ---- queue pointers -------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        head_ptr[q] <= '0;
        tail_ptr[q] <= '0;
      end
    end else begin
      if (mac_commit) begin
        tail_ptr[open_queue] <= tail_ptr[open_queue] + 5'd1;
      end
      if (fetch_start) begin
        head_ptr[pick] <= head_ptr[pick] + 5'd1;
      end
    end
  end

  // ---- prefetch selection ---------------------------------------------------
  // A queue keeps its head and the next descriptor in flops. It may start a
  // fetch while fewer than two are held or in flight, counting the ones that
  // leave in this cycle, so a refill starts one cycle after the lane reports.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pop_head[q]  = pend_valid[q] & (take[q] | late[q]);
      pop_next[q]  = pend_valid[q] & next_valid[q] & ((take[q] & late[q]) | late_next[q]);
      kept_head[q] = pend_valid[q] & (!pop_head[q] | (next_valid[q] & !pop_next[q]));
      head_need[q] = ((3'(pend_valid[q]) + 3'(next_valid[q]) + 3'(in_flight[q])
                       - 3'(pop_head[q]) - 3'(pop_next[q])) == 3'd0);
      eligible[q]  = !queue_empty[q]
                   & ((3'(pend_valid[q]) + 3'(next_valid[q]) + 3'(in_flight[q])
                       - 3'(pop_head[q]) - 3'(pop_next[q])) < 3'd2);
    end
  end

  // A queue without a head is fetched ahead of every second descriptor, and
  // within each kind the oldest request goes first. Requests that appear in
  // the same cycle follow the rotation after the last pick.
  always_comb begin
    for (int a = 0; a < QUEUES; a++) begin
      for (int b = 0; b < QUEUES; b++) begin
        if (a == b) begin
          ahead[a][b] = 1'b0;
        end else if (waiting[a] && waiting[b]) begin
          ahead[a][b] = older[a][b];
        end else if (waiting[a] != waiting[b]) begin
          ahead[a][b] = waiting[a];
        end else begin
          ahead[a][b] = (QUEUE_BITS'(a - int'(last_pick) - 1) < QUEUE_BITS'(b - int'(last_pick) - 1));
        end
      end
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick       = '0;
    for (int q = 0; q < QUEUES; q++) begin
      beaten[q] = 1'b0;
      for (int r = 0; r < QUEUES; r++) begin
        if (eligible[r] && (r != q)
            && ((head_need[r] && !head_need[q]) || ((head_need[r] == head_need[q]) && ahead[r][q]))) begin
          beaten[q] = 1'b1;
        end
      end
    end
    for (int q = QUEUES - 1; q >= 0; q--) begin
      candidate = QUEUE_BITS'(q);
      if (eligible[candidate] && !beaten[candidate]) begin
        pick_found = 1'b1;
        pick       = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        older[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q] <= eligible[q] & !(fetch_start && (pick == QUEUE_BITS'(q)));
        older[q]   <= ahead[q];
      end
    end
  end

  // Fetches run back to back, a new one starting in the cycle that reads the
  // second word of the one before.
  assign fetch_start = pick_found && (fetch_state != FETCH_WORD0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_queue <= '0;
      fetch_slot  <= '0;
      last_pick   <= '0;
    end else begin
      if (fetch_start) begin
        fetch_state <= FETCH_WORD0;
        fetch_queue <= pick;
        fetch_slot  <= head_ptr[pick][3:0];
        last_pick   <= pick;
      end else if (fetch_state == FETCH_WORD0) begin
        fetch_state <= FETCH_WORD1;
      end else begin
        fetch_state <= FETCH_IDLE;
      end
    end
  end

  // ---- read return ----------------------------------------------------------
  // The table's read data lags the address by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= '0;
      tag_second   <= '0;
      tag_queue[0] <= '0;
      tag_queue[1] <= '0;
    end else begin
      tag_valid[0]  <= fetch_read;
      tag_second[0] <= (fetch_state == FETCH_WORD1);
      tag_queue[0]  <= fetch_queue;
      tag_valid[1]  <= tag_valid[0];
      tag_second[1] <= tag_second[0];
      tag_queue[1]  <= tag_queue[0];
    end
  end

  // ---- pending bursts -------------------------------------------------------
  // A take together with a late head means that the next descriptor started
  // on the head's word. A fetched descriptor joins behind what its queue keeps.
  assign arrive = tag_valid[1] && tag_second[1];

  always_comb begin
    arrived.frame = staged[27:24];
    arrived.start = staged[23:12];
    arrived.vlen  = staged[11:0];
    arrived.psel  = table_rdata[30];
    arrived.vmod  = table_rdata[29:28];
    arrived.amod  = table_rdata[27:26];
    arrived.alen  = table_rdata[25:14];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (tag_valid[1] && !tag_second[1]) begin
      staged <= table_rdata[27:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
      pend_desc  <= '0;
      next_valid <= '0;
      next_desc  <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        in_flight[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pop_head[q]) begin
          pend_valid[q] <= next_valid[q] & !pop_next[q];
          pend_desc[q]  <= next_desc[q];
          next_valid[q] <= 1'b0;
        end
        if (arrive && (tag_queue[1] == QUEUE_BITS'(q))) begin
          if (kept_head[q]) begin
            next_valid[q] <= 1'b1;
            next_desc[q]  <= arrived;
          end else begin
            pend_valid[q] <= 1'b1;
            pend_desc[q]  <= arrived;
          end
        end
        in_flight[q] <= in_flight[q] + 2'(fetch_start && (pick == QUEUE_BITS'(q)))
                      - 2'(arrive && (tag_queue[1] == QUEUE_BITS'(q)));
      end
    end
  end

  // ---- events ---------------------------------------------------------------
  // Both lanes can report late bursts in one cycle, two on one word, so late
  // reports queue up and leave as single-cycle pulses.
  always_comb begin
    late_hits = '0;
    for (int q = 0; q < QUEUES; q++) begin
      late_hits = late_hits + 5'(pend_valid[q] & late[q]) + 5'({pend_valid[q] & next_valid[q] & late_next[q]});
    end
  end

  assign late_total = late_owed + late_hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_owed     <= '0;
      late_event    <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      late_owed     <= late_total - 5'(late_total != 5'd0);
      late_event    <= (late_total != 5'd0);
      invalid_event <= head_pop & mac_discard;
    end
  end

endmodule
