// Max-log LLRs of one combined symbol, scaled by the block's noise reciprocal.
// Each 16 x 16 product is formed as two 16 x 8 halves in one stage and added
// in the next: first s R and the threshold T1, then T1 R. The piecewise terms
// U - |P| and U1 - |U2 - |P|| follow in a stage each, as one sum with the
// sign of the term inside the magnitude choosing add or subtract. Every raw
// value is rounded to nearest, ties away from zero, and clipped to +-31, which
// takes only a compare and a six-bit increment.
module llr_demapper #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          symbol_i,
  input  logic [15:0]          symbol_q,
  input  logic [16:0]          gain,
  input  logic [15:0]          recip,
  input  logic [1:0]           modulation,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [35:0]          llr,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 activity
);

  localparam int LATENCY = 5;
  localparam logic [1:0] QPSK = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM64 = 2'd2;

  logic [LATENCY-1:0]          valid_pipe;
  logic [LATENCY-1:0]          stage_clk;

  logic signed [15:0]          input_i;
  logic signed [15:0]          input_q;
  logic        [16:0]          input_gain;
  logic        [15:0]          input_recip;
  logic        [1:0]           input_modulation;
  logic [TAG_WIDTH-1:0]        input_tag;

  logic signed [23:0]          half_i_low;
  logic signed [23:0]          half_i_high;
  logic signed [23:0]          half_q_low;
  logic signed [23:0]          half_q_high;
  logic        [15:0]          half_threshold;
  logic        [15:0]          half_recip;
  logic        [1:0]           half_modulation;
  logic [TAG_WIDTH-1:0]        half_tag;

  logic signed [31:0]          product_i;
  logic signed [31:0]          product_q;
  logic        [23:0]          product_u1_low;
  logic        [23:0]          product_u1_high;
  logic        [1:0]           product_modulation;
  logic [TAG_WIDTH-1:0]        product_tag;
  logic signed [33:0]          product_outer;

  logic signed [33:0]          inner_i;
  logic signed [33:0]          inner_q;
  logic        [31:0]          inner_u1;
  logic        [1:0]           inner_modulation;
  logic [TAG_WIDTH-1:0]        inner_tag;
  logic signed [5:0]           inner_llr0;
  logic signed [5:0]           inner_llr1;

  logic signed [33:0]          outer_i;
  logic signed [33:0]          outer_q;

  // sign (v) min((|v| + 2^13) >> 14, 31). The clip acts from |v| = 61 * 2^13
  // on, and below that |v| has only six bits above 2^13, so the rounding
  // needs a six-bit increment and no carry through the whole word. For v < 0
  // those bits of -v = ~v + 1 take the carry only when v[12:0] is zero.
  function automatic logic signed [5:0] round_llr(input logic signed [33:0] value);
    logic [5:0] coarse;
    logic [6:0] rounded;
    logic [4:0] magnitude;
    if (value[33])
      coarse = ~value[18:13] + 6'(value[12:0] == '0);
    else
      coarse = value[18:13];
    rounded = {1'b0, coarse} + 7'd1;
    if (value >= 34'sd499712 || value <= -34'sd499712)
      magnitude = 5'd31;
    else
      magnitude = rounded[5:1];
    if (value[33])
      return -$signed({1'b0, magnitude});
    else
      return $signed({1'b0, magnitude});
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      valid_pipe <= '0;
    else
      valid_pipe <= LATENCY'({valid_pipe, in_valid});
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  for (genvar n = 1; n < LATENCY; n++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_pipe[n - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // input registers
  always_ff @(posedge stage_clk[0]) begin
    input_i <= $signed(symbol_i);
    input_q <= $signed(symbol_q);
    input_gain <= gain;
    input_recip <= recip;
    input_modulation <= modulation;
    input_tag <= in_tag;
  end

  // halves of s R, and T1 by the constant of the modulation
  always_ff @(posedge stage_clk[1]) begin
    half_i_low <= input_i * $signed({1'b0, input_recip[7:0]});
    half_i_high <= input_i * $signed({1'b0, input_recip[15:8]});
    half_q_low <= input_q * $signed({1'b0, input_recip[7:0]});
    half_q_high <= input_q * $signed({1'b0, input_recip[15:8]});
    case (input_modulation)
      QAM16:   half_threshold <= 16'((input_gain * 26'd324) >> 10);
      QAM64:   half_threshold <= 16'((input_gain * 26'd158) >> 10);
      default: half_threshold <= '0;
    endcase
    half_recip <= input_recip;
    half_modulation <= input_modulation;
    half_tag <= input_tag;
  end

  // P = s R, and the halves of U1 = T1 R
  always_ff @(posedge stage_clk[2]) begin
    product_i <= 32'(half_i_high) * 32'sd256 + 32'(half_i_low);
    product_q <= 32'(half_q_high) * 32'sd256 + 32'(half_q_low);
    product_u1_low <= half_threshold * half_recip[7:0];
    product_u1_high <= half_threshold * half_recip[15:8];
    product_modulation <= half_modulation;
    product_tag <= half_tag;
  end

  // U - |P| with U = U2 = 2 U1 for 64QAM and U1 otherwise, and U1 itself
  assign product_outer = (product_modulation == QAM64)
                       ? 34'({product_u1_high, 9'b0}) + 34'({product_u1_low, 1'b0})
                       : 34'({product_u1_high, 8'b0}) + 34'(product_u1_low);

  always_ff @(posedge stage_clk[3]) begin
    if (product_i < 0)
      inner_i <= product_outer + 34'(product_i);
    else
      inner_i <= product_outer - 34'(product_i);
    if (product_q < 0)
      inner_q <= product_outer + 34'(product_q);
    else
      inner_q <= product_outer - 34'(product_q);
    inner_u1 <= 32'({product_u1_high, 8'b0}) + 32'(product_u1_low);
    inner_modulation <= product_modulation;
    inner_tag <= product_tag;
    inner_llr0 <= round_llr(34'(product_i));
    inner_llr1 <= round_llr(34'(product_q));
  end

  // U1 - |U2 - |P||, then the output word. The reserved code passes as
  // 64QAM with zero thresholds, its elements are never sent.
  assign outer_i = inner_i[33] ? 34'(inner_u1) + inner_i : 34'(inner_u1) - inner_i;
  assign outer_q = inner_q[33] ? 34'(inner_u1) + inner_q : 34'(inner_u1) - inner_q;

  always_ff @(posedge stage_clk[LATENCY-1]) begin
    llr[5:0] <= inner_llr0;
    llr[11:6] <= inner_llr1;
    llr[17:12] <= (inner_modulation == QPSK) ? 6'sd0 : round_llr(inner_i);
    llr[23:18] <= (inner_modulation == QPSK) ? 6'sd0 : round_llr(inner_q);
    llr[29:24] <= inner_modulation[1] ? round_llr(outer_i) : 6'sd0;
    llr[35:30] <= inner_modulation[1] ? round_llr(outer_q) : 6'sd0;
    out_tag <= inner_tag;
  end

  assign out_valid = valid_pipe[LATENCY-1];

  assign activity = in_valid || (valid_pipe != '0);

endmodule
