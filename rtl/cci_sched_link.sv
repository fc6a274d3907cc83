// ============================================================================
// cci_sched_link.sv : MAC link port registers and skid buffer
// ============================================================================
module cci_sched_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] mac_data,
  input  logic        mac_valid,
  output logic        mac_ready,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        head_pop
);

  localparam int DEPTH = 3;

  logic [31:0] port_data;
  logic        port_valid;
  logic        port_ready;
  logic        arrive;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  fill_index;
  logic [2:0]  committed;
  logic [31:0] entry [DEPTH];

  // ---- port registers -------------------------------------------------------
  // port_ready is mac_ready as the sender saw it, so port_valid & port_ready
  // marks a word that has been transferred.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= '0;
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_data  <= mac_data;
      port_valid <= mac_valid;
      port_ready <= mac_ready;
    end
  end

  assign arrive = port_valid & port_ready;

  // ---- skid buffer ----------------------------------------------------------
  assign pop        = head_pop & head_valid;
  assign count_next = count + 2'(arrive) - 2'(pop);
  assign fill_index = count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      count <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive && (fill_index == 2'(i))) begin
          entry[i] <= port_data;
        end else if (pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_word  = entry[0];

  // ---- ready ----------------------------------------------------------------
  // Two more words can still arrive after ready falls (one in the port
  // register, one on the pins), so ready is only raised while the buffer
  // keeps room for both of them and the word that ready would admit.
  assign committed = 3'(count_next) + 3'(mac_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_ready <= 1'b0;
    end else begin
      mac_ready <= (committed <= 3'(DEPTH - 1));
    end
  end

endmodule
