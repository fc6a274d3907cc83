// ============================================================================
// cci_fifo_order.sv : order queue of ready output halves
// ============================================================================
module cci_fifo_order #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS:0]   count;
  logic                    pop_now;

  assign pop_now    = pop & head_valid;
  assign head_valid = (count != '0);
  assign head_entry = entry[read_ptr];

  // ---- storage --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_ptr] <= push_entry;
    end
  end

  // ---- pointers -------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop_now) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop_now);
    end
  end

endmodule
