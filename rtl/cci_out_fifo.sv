// ============================================================================
// cci_out_fifo.sv : per-carrier soft word blocks for the decoder
// ============================================================================
module cci_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pk_valid,
  input  logic [1:0]  pk_carrier,
  input  logic [29:0] pk_data,
  input  logic        pk_last,
  output logic [29:0] soft_data,
  output logic [1:0]  soft_carrier,
  output logic        soft_last,
  output logic        soft_valid
);

  import cci_pkg::CARRIERS;

  logic [CARRIERS-1:0] fill_half;
  logic [4:0]          fill_count [CARRIERS];
  logic [4:0]          fill_index;
  logic                half_close;

  logic                ready_valid;
  logic [7:0]          ready_entry;
  logic                block_load;
  logic                block_valid;
  logic [1:0]          block_carrier;
  logic                block_half;
  logic [4:0]          block_end;
  logic [4:0]          read_index;
  logic                block_done;

  logic [1:0]          tag_valid;
  logic [1:0]          tag_carrier [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- write side -----------------------------------------------------------
  // Carrier k owns words 64k to 64k+63 as two halves. A half closes when it is
  // full or takes the last word of a burst, and the next word goes to the other.
  assign fill_index = fill_count[pk_carrier];
  assign half_close = pk_valid & (pk_last | (fill_index == 5'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= '0;
      for (int k = 0; k < CARRIERS; k++) begin
        fill_count[k] <= '0;
      end
    end else if (pk_valid) begin
      if (half_close) begin
        fill_half[pk_carrier]  <= !fill_half[pk_carrier];
        fill_count[pk_carrier] <= '0;
      end else begin
        fill_count[pk_carrier] <= fill_index + 5'd1;
      end
    end
  end

  // ---- ready order ----------------------------------------------------------
  cci_fifo_order #(
    .WIDTH (8),
    .DEPTH (2 * CARRIERS)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (half_close),
    .push_entry ({pk_carrier, fill_half[pk_carrier], fill_index}),
    .pop        (block_load),
    .head_valid (ready_valid),
    .head_entry (ready_entry)
  );

  // ---- block read -----------------------------------------------------------
  // The next block is loaded in the cycle of the current block's last read,
  // so blocks leave back to back.
  assign block_done = block_valid & (read_index == block_end);
  assign block_load = ready_valid & (!block_valid | block_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid   <= 1'b0;
      block_carrier <= '0;
      block_half    <= 1'b0;
      block_end     <= '0;
      read_index    <= '0;
    end else if (block_load) begin
      block_valid   <= 1'b1;
      block_carrier <= ready_entry[7:6];
      block_half    <= ready_entry[5];
      block_end     <= ready_entry[4:0];
      read_index    <= '0;
    end else if (block_done) begin
      block_valid <= 1'b0;
    end else if (block_valid) begin
      read_index <= read_index + 5'd1;
    end
  end

  // ---- memory ---------------------------------------------------------------
  cci_sram_2p u_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .a_we        (pk_valid),
    .a_addr      ({pk_carrier, fill_half[pk_carrier], fill_index}),
    .a_wdata     ({1'b0, pk_last, pk_data}),
    .b_re        (block_valid),
    .b_addr      ({block_carrier, block_half, read_index}),
    .b_rdata     (read_word)
  );

  // ---- output registers -----------------------------------------------------
  // Read data arrives two cycles after the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= '0;
      tag_carrier[0] <= '0;
      tag_carrier[1] <= '0;
      soft_valid     <= 1'b0;
      soft_carrier   <= '0;
      soft_last      <= 1'b0;
      soft_data      <= '0;
    end else begin
      tag_valid[0]   <= block_valid;
      tag_carrier[0] <= block_carrier;
      tag_valid[1]   <= tag_valid[0];
      tag_carrier[1] <= tag_carrier[0];
      soft_valid     <= tag_valid[1];
      soft_carrier   <= tag_carrier[1];
      soft_last      <= tag_valid[1] & read_word[30];
      soft_data      <= read_word[29:0];
    end
  end

endmodule
