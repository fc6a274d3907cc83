// ============================================================================
// cci_lane_input.sv : lane sample ports, clip coding and burst start
// ============================================================================
module cci_lane_input
  import cci_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     smp_data,
  input  logic [1:0]      smp_carrier,
  input  logic            smp_valid,
  input  logic            smp_frame,
  input  logic [1:0]      smp_clip,
  input  logic [3:0]      pend_valid,
  input  cci_desc_t [3:0] pend_desc,
  input  logic [3:0]      next_valid,
  input  cci_desc_t [3:0] next_desc,
  output logic [3:0]      take,
  output logic [3:0]      late,
  output logic [3:0]      late_next,
  output logic            in_valid,
  output logic [1:0]      in_carrier,
  output logic [31:0]     in_victim,
  output logic [31:0]     in_aggr,
  output logic            in_start,
  output cci_desc_t       in_desc,
  output logic [15:0]     frame_num
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [63:0] port_data;
  logic [1:0]  port_carrier;
  logic        port_valid;
  logic        port_frame;
  logic [1:0]  port_clip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data    <= '0;
      port_carrier <= '0;
      port_valid   <= 1'b0;
      port_frame   <= 1'b0;
      port_clip    <= '0;
    end else begin
      port_data    <= smp_data;
      port_carrier <= smp_carrier;
      port_valid   <= smp_valid;
      port_frame   <= smp_frame;
      port_clip    <= smp_clip;
    end
  end

  // --------------------------------------------------------------------------
  // Limiting and clip coding
  // --------------------------------------------------------------------------
  function automatic logic [7:0] limit_sample(input logic [7:0] sample);
    return (sample == 8'h80) ? 8'h81 : sample;
  endfunction

  // A clipped symbol keeps the upper six bits of each sample and carries
  // 8'h80 in its low byte, which limiting keeps out of every plain word.
  function automatic logic [31:0] code_symbol(input logic [31:0] symbol, input logic clipped);
    logic [7:0] s0i;
    logic [7:0] s0q;
    logic [7:0] s1i;
    logic [7:0] s1q;
    s0i = limit_sample(symbol[7:0]);
    s0q = limit_sample(symbol[15:8]);
    s1i = limit_sample(symbol[23:16]);
    s1q = limit_sample(symbol[31:24]);
    if (clipped) begin
      return {s1q[7:2], s1i[7:2], s0q[7:2], s0i[7:2], 8'h80};
    end
    return {s1q, s1i, s0q, s0i};
  endfunction

  // --------------------------------------------------------------------------
  // Symbol time per carrier
  // --------------------------------------------------------------------------
  logic [3:0][11:0] symbol_count;
  logic [3:0][3:0]  frame_count;
  logic [3:0]       frame_ok;

  logic [11:0] next_count;
  logic [3:0]  next_frame;

  assign next_count = port_frame ? 12'd0 : symbol_count[port_carrier] + 12'd1;
  assign next_frame = !port_frame ? frame_count[port_carrier] :
                      frame_ok[port_carrier] ? frame_count[port_carrier] + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      frame_count  <= '0;
      frame_ok     <= '0;
    end else if (port_valid) begin
      symbol_count[port_carrier] <= next_count;
      frame_count[port_carrier]  <= next_frame;
      if (port_frame) begin
        frame_ok[port_carrier] <= 1'b1;
      end
    end
  end

  assign frame_num = frame_count;

  // --------------------------------------------------------------------------
  // Coded word and its time
  // --------------------------------------------------------------------------
  logic        code_valid;
  logic [1:0]  code_carrier;
  logic [31:0] code_victim;
  logic [31:0] code_aggr;
  logic        code_ok;
  logic [11:0] code_count;
  logic [3:0]  code_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid   <= 1'b0;
      code_carrier <= '0;
      code_victim  <= '0;
      code_aggr    <= '0;
      code_ok      <= 1'b0;
      code_count   <= '0;
      code_frame   <= '0;
    end else begin
      code_valid   <= port_valid;
      code_carrier <= port_carrier;
      code_victim  <= code_symbol(port_data[31:0], port_clip[0]);
      code_aggr    <= code_symbol(port_data[63:32], port_clip[1]);
      code_ok      <= frame_ok[port_carrier] | port_frame;
      code_count   <= next_count;
      code_frame   <= next_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor match
  // --------------------------------------------------------------------------
  // A late head hands its word to the next descriptor, which can still start
  // a burst on it or be late as well. The result is {starts, late}.
  function automatic logic [1:0] match(input cci_desc_t  candidate,
                                       input logic [3:0]  frame,
                                       input logic [11:0] count,
                                       input logic        busy);
    logic [3:0] frame_ahead;
    logic       same_frame;
    logic       same_time;
    frame_ahead = candidate.frame - frame;
    same_frame  = (frame_ahead == 4'd0);
    same_time   = same_frame && (candidate.start == count);
    return {same_time && !busy,
            frame_ahead[3] || (same_frame && (candidate.start < count)) || (same_time && busy)};
  endfunction

  cci_desc_t   desc;
  cci_desc_t   successor;
  logic [1:0]  head_match;
  logic [1:0]  next_match;
  logic        eligible;
  logic        head_hit;
  logic        passed;
  logic        next_hit;
  logic        next_passed;
  logic        hit;

  logic [3:0]       burst_on;
  logic [3:0][11:0] burst_left;

  assign desc        = pend_desc[code_carrier];
  assign successor   = next_desc[code_carrier];
  assign head_match  = match(desc, code_frame, code_count, burst_on[code_carrier]);
  assign next_match  = match(successor, code_frame, code_count, burst_on[code_carrier]);
  assign eligible    = code_valid && code_ok && pend_valid[code_carrier];
  assign head_hit    = eligible && head_match[1];
  assign passed      = eligible && head_match[0];
  assign next_hit    = passed && next_valid[code_carrier] && next_match[1];
  assign next_passed = passed && next_valid[code_carrier] && next_match[0];
  assign hit         = head_hit || next_hit;

  // Write-side burst extent, used only to refuse an overlapping start. The
  // count is loaded with vlen, not vlen - 1, to keep a subtractor off the
  // match path, so the last word sees 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_on   <= '0;
      burst_left <= '0;
    end else if (code_valid) begin
      if (hit) begin
        burst_on[code_carrier]   <= 1'b1;
        burst_left[code_carrier] <= next_hit ? successor.vlen : desc.vlen;
      end else if (burst_on[code_carrier]) begin
        burst_left[code_carrier] <= burst_left[code_carrier] - 12'd1;
        if (burst_left[code_carrier] == 12'd2) begin
          burst_on[code_carrier] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take       <= '0;
      late       <= '0;
      late_next  <= '0;
      in_valid   <= 1'b0;
      in_carrier <= '0;
      in_victim  <= '0;
      in_aggr    <= '0;
      in_start   <= 1'b0;
      in_desc    <= '0;
    end else begin
      take       <= hit ? (4'b0001 << code_carrier) : 4'b0000;
      late       <= passed ? (4'b0001 << code_carrier) : 4'b0000;
      late_next  <= next_passed ? (4'b0001 << code_carrier) : 4'b0000;
      in_valid   <= code_valid;
      in_carrier <= code_carrier;
      in_victim  <= code_victim;
      in_aggr    <= code_aggr;
      in_start   <= hit;
      if (hit) begin
        in_desc <= next_hit ? successor : desc;
      end
    end
  end

endmodule
