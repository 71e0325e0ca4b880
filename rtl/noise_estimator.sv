// Noise power of one resource block and its reciprocal. The squares of each
// pilot beat are summed per antenna in one stage and added into the block sum
// in the next. The last beat starts a division of 2^20 by (N >> 8) + 1 that
// yields two quotient bits per cycle, from three trial subtractions side by
// side. A divisor of 16 or less gives a quotient above 16 bits, which is
// clipped to 65535 in place of being divided.
module noise_estimator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_i0,
  input  logic signed [11:0] in_q0,
  input  logic signed [11:0] in_i1,
  input  logic signed [11:0] in_q1,
  input  logic               in_first,
  input  logic               in_last,
  input  logic        [4:0]  in_block,
  input  logic        [1:0]  in_slot,
  output logic               out_valid,
  output logic        [4:0]  out_block,
  output logic        [1:0]  out_slot,
  output logic        [15:0] out_recip,
  output logic               activity
);

  localparam int LATENCY = 12;
  localparam int DIVIDE_CYCLES = LATENCY - 4;

  logic                beat_valid;
  logic                beat_first;
  logic                beat_last;
  logic signed [11:0]  beat_i0;
  logic signed [11:0]  beat_q0;
  logic signed [11:0]  beat_i1;
  logic signed [11:0]  beat_q1;
  logic        [4:0]   beat_block;
  logic        [1:0]   beat_slot;
  logic                beat_clk;
  logic                square_valid;
  logic                square_first;
  logic                square_last;
  logic        [4:0]   square_block;
  logic        [1:0]   square_slot;
  logic        [23:0]  antenna_power [2];
  logic                square_clk;
  logic        [26:0]  block_power;
  logic                power_clk;
  logic                block_done;
  logic                tag_clk;
  logic        [19:0]  divisor;
  logic        [20:0]  divisor_triple;
  logic        [18:0]  remainder;
  logic        [15:0]  quotient;
  logic                clipped;
  logic                dividing;
  logic        [2:0]   divide_count;
  logic                divide_clk;
  logic        [20:0]  shifted;
  logic        [21:0]  trial_1;
  logic        [21:0]  trial_2;
  logic        [21:0]  trial_3;
  logic        [18:0]  next_remainder;
  logic        [1:0]   quotient_bits;

  // input beat
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_i0 <= in_i0;
    beat_q0 <= in_q0;
    beat_i1 <= in_i1;
    beat_q1 <= in_q1;
    beat_first <= in_first;
    beat_last <= in_last;
    beat_block <= in_block;
    beat_slot <= in_slot;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  // squares per antenna
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    antenna_power[0] <= 24'(beat_i0 * beat_i0) + 24'(beat_q0 * beat_q0);
    antenna_power[1] <= 24'(beat_i1 * beat_i1) + 24'(beat_q1 * beat_q1);
    square_first <= beat_first;
    square_last <= beat_last;
    square_block <= beat_block;
    square_slot <= beat_slot;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      square_valid <= 1'b0;
    else
      square_valid <= beat_valid;
  end

  // block sum
  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (square_first)
      block_power <= 27'(antenna_power[0]) + 27'(antenna_power[1]);
    else
      block_power <= block_power + 27'(antenna_power[0]) + 27'(antenna_power[1]);
  end

  // The tag is taken with the last beat and holds until the next block
  // ends, at least twelve cycles later, so it can drive the outputs.
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (square_valid & square_last),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    out_block <= square_block;
    out_slot <= square_slot;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      block_done <= 1'b0;
    else
      block_done <= square_valid & square_last;
  end

  // two quotient bits per cycle, the largest multiple of D that fits
  assign shifted = {remainder, 2'b00};
  assign trial_1 = {1'b0, shifted} - {2'b0, divisor};
  assign trial_2 = {1'b0, shifted} - {1'b0, divisor, 1'b0};
  assign trial_3 = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!trial_3[21]) begin
      quotient_bits = 2'd3;
      next_remainder = trial_3[18:0];
    end else if (!trial_2[21]) begin
      quotient_bits = 2'd2;
      next_remainder = trial_2[18:0];
    end else if (!trial_1[21]) begin
      quotient_bits = 2'd1;
      next_remainder = trial_1[18:0];
    end else begin
      quotient_bits = 2'd0;
      next_remainder = shifted[18:0];
    end
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (block_done | dividing),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // 2^20 / D starts from the remainder 16, because the five leading
  // quotient bits are zero for every divisor above 16.
  always_ff @(posedge divide_clk) begin
    if (block_done) begin
      divisor <= 20'(block_power[26:8]) + 20'd1;
      divisor_triple <= 21'(block_power[26:8]) + 21'({block_power[26:8], 1'b0}) + 21'd3;
      clipped <= (block_power[26:12] == '0);
      remainder <= 19'd16;
      quotient <= '0;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[13:0], quotient_bits};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dividing <= 1'b0;
      divide_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= dividing & (divide_count == 3'(DIVIDE_CYCLES - 1));
      if (block_done) begin
        dividing <= 1'b1;
        divide_count <= '0;
      end else if (dividing) begin
        dividing <= (divide_count != 3'(DIVIDE_CYCLES - 1));
        divide_count <= divide_count + 3'd1;
      end
    end
  end

  // reciprocal
  assign out_recip = clipped ? 16'hffff : quotient;

  assign activity = in_valid || beat_valid || square_valid || block_done || dividing || out_valid;

endmodule
