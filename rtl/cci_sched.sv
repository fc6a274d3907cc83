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
  input  logic [4*LANES-1:0]        take,
  input  logic [4*LANES-1:0]        late,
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
  logic [QUEUES-1:0]     fetching;
  logic [QUEUES-1:0]     eligible;
  logic                  pick_found;
  logic [QUEUE_BITS-1:0] pick;
  logic [QUEUE_BITS-1:0] candidate;
  logic [QUEUE_BITS-1:0] last_pick;
  logic                  fetch_read;
  logic [1:0]            tag_valid;
  logic [1:0]            tag_second;
  logic [QUEUE_BITS-1:0] tag_queue [2];

  logic [QUEUES-1:0]     release_mask;
  logic [3:0]            late_hits;
  logic [3:0]            late_total;
  logic [3:0]            late_owed;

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
  assign read_addr  = 8'({fetch_queue, head_ptr[fetch_queue][3:0], (fetch_state == FETCH_WORD1)});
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
      if (fetch_state == FETCH_WORD1) begin
        head_ptr[fetch_queue] <= head_ptr[fetch_queue] + 5'd1;
      end
    end
  end

  // ---- prefetch selection ---------------------------------------------------
  assign eligible = ~pend_valid & ~fetching & ~queue_empty;

  always_comb begin
    pick_found = 1'b0;
    pick       = '0;
    for (int i = QUEUES; i >= 1; i--) begin
      candidate = last_pick + QUEUE_BITS'(i);
      if (eligible[candidate]) begin
        pick_found = 1'b1;
        pick       = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_queue <= '0;
      last_pick   <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (pick_found) begin
            fetch_state <= FETCH_WORD0;
            fetch_queue <= pick;
            last_pick   <= pick;
          end
        end
        FETCH_WORD0: begin
          fetch_state <= FETCH_WORD1;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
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
  assign release_mask = pend_valid & (take | late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
      fetching   <= '0;
      pend_desc  <= '0;
    end else begin
      pend_valid <= pend_valid & ~release_mask;
      if (pick_found && (fetch_state == FETCH_IDLE)) begin
        fetching[pick] <= 1'b1;
      end
      if (tag_valid[1] && !tag_second[1]) begin
        pend_desc[tag_queue[1]].frame <= table_rdata[27:24];
        pend_desc[tag_queue[1]].start <= table_rdata[23:12];
        pend_desc[tag_queue[1]].vlen  <= table_rdata[11:0];
      end
      if (tag_valid[1] && tag_second[1]) begin
        pend_desc[tag_queue[1]].psel <= table_rdata[30];
        pend_desc[tag_queue[1]].vmod <= table_rdata[29:28];
        pend_desc[tag_queue[1]].amod <= table_rdata[27:26];
        pend_desc[tag_queue[1]].alen <= table_rdata[25:14];
        pend_valid[tag_queue[1]]     <= 1'b1;
        fetching[tag_queue[1]]       <= 1'b0;
      end
    end
  end

  // ---- events ---------------------------------------------------------------
  // Both lanes can report a late burst in one cycle, so late reports queue up
  // and leave as single-cycle pulses.
  always_comb begin
    late_hits = '0;
    for (int q = 0; q < QUEUES; q++) begin
      late_hits = late_hits + 4'(pend_valid[q] & late[q]);
    end
  end

  assign late_total = late_owed + late_hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_owed     <= '0;
      late_event    <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      late_owed     <= late_total - 4'(late_total != 4'd0);
      late_event    <= (late_total != 4'd0);
      invalid_event <= head_pop & mac_discard;
    end
  end

endmodule
