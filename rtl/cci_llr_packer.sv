// ============================================================================
// cci_llr_packer.sv : per-carrier packing of six LLRs a word
// ============================================================================
module cci_llr_packer
  import cci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  carrier,
  input  logic        llr_valid,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [1:0]  vmod,
  input  logic [29:0] llr,
  output logic        pk_valid,
  output logic [1:0]  pk_carrier,
  output logic [29:0] pk_data,
  output logic        pk_last
);

  // --------------------------------------------------------------------------
  // Carrier state
  // --------------------------------------------------------------------------
  // held[c] keeps up to four LLRs of an open word, zero above fill[c].
  logic [2:0]  fill [CARRIERS];
  logic [19:0] held [CARRIERS];
  logic        tail [CARRIERS];

  logic [2:0]  count;
  logic [2:0]  fill_now;
  logic [19:0] held_now;
  logic [3:0]  total;
  logic [59:0] joined;

  always_comb begin
    case (vmod)
      MOD_QAM16: count = 3'd4;
      MOD_QAM64: count = 3'd6;
      default:   count = 3'd2;
    endcase
  end

  assign fill_now = llr_first ? 3'd0 : fill[carrier];
  assign held_now = llr_first ? 20'd0 : held[carrier];
  assign total    = 4'(fill_now) + 4'(count);

  always_comb begin
    case (fill_now)
      3'd2:    joined = {20'd0, llr, 10'd0} | 60'(held_now);
      3'd4:    joined = {10'd0, llr, 20'd0} | 60'(held_now);
      default: joined = {30'd0, llr};
    endcase
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------
  // A 16-QAM burst whose last symbol both closes a word and leaves two LLRs
  // over sends the rest in the carrier's next slot, which never carries data.
  logic        word_valid;
  logic        word_last;
  logic [29:0] word_data;
  logic [2:0]  fill_next;
  logic [19:0] held_next;
  logic        tail_next;

  always_comb begin
    word_valid = 1'b0;
    word_last  = 1'b0;
    word_data  = joined[29:0];
    fill_next  = fill[carrier];
    held_next  = held[carrier];
    tail_next  = 1'b0;
    if (tail[carrier]) begin
      word_valid = 1'b1;
      word_last  = 1'b1;
      word_data  = {10'd0, held[carrier]};
      fill_next  = 3'd0;
      held_next  = '0;
    end else if (llr_valid) begin
      if (total >= 4'd6) begin
        word_valid = 1'b1;
        word_last  = llr_last && (total == 4'd6);
        fill_next  = 3'(total - 4'd6);
        held_next  = joined[49:30];
        tail_next  = llr_last && (total != 4'd6);
      end else if (llr_last) begin
        word_valid = 1'b1;
        word_last  = 1'b1;
        fill_next  = 3'd0;
        held_next  = '0;
      end else begin
        fill_next  = 3'(total);
        held_next  = joined[19:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        fill[c] <= '0;
        held[c] <= '0;
        tail[c] <= 1'b0;
      end
    end else begin
      fill[carrier] <= fill_next;
      held[carrier] <= held_next;
      tail[carrier] <= tail_next;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid   <= 1'b0;
      pk_carrier <= '0;
      pk_data    <= '0;
      pk_last    <= 1'b0;
    end else begin
      pk_valid   <= word_valid;
      pk_carrier <= carrier;
      pk_data    <= word_data;
      pk_last    <= word_last;
    end
  end

endmodule
