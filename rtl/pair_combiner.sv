// Alamouti combining of one subcarrier pair over both receive antennas. The
// pair is registered once and its sixteen real products are formed twice, in
// the first cycle with (r0, r1) for S0 and in the second with the two sample
// registers swapped for S1, where the port 1 terms change sign. A register
// holds the real or imaginary part of one complex product, and the next stage
// adds the four of each part and saturates. The four squarers take links 0
// and 1 from the input in the cycle the pair arrives and links 2 and 3 from
// the pair register in the next, so the gain is whole when S0 leaves.
module pair_combiner #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 pair_valid,
  input  logic [7:0][13:0]     channel,
  input  logic [3:0][11:0]     first,
  input  logic [3:0][11:0]     second,
  input  logic [TAG_WIDTH-1:0] first_tag,
  input  logic [TAG_WIDTH-1:0] second_tag,
  output logic                 element_valid,
  output logic [15:0]          symbol_i,
  output logic [15:0]          symbol_q,
  output logic [16:0]          gain,
  output logic [TAG_WIDTH-1:0] element_tag,
  output logic                 activity
);

  localparam int LATENCY = 3;

  // stage occupancy, bit n is the pair taken n + 1 cycles ago
  logic [LATENCY:0]            pair_stage;

  logic [7:0][13:0]            pair_channel;
  logic [3:0][11:0]            sample_u;
  logic [3:0][11:0]            sample_v;
  logic [TAG_WIDTH-1:0]        pair_first_tag;
  logic [TAG_WIDTH-1:0]        pair_second_tag;
  logic                        pair_clk;
  logic                        sample_clk;

  logic                        second_half;
  logic signed [13:0]          h0_i [2];
  logic signed [13:0]          h0_q [2];
  logic signed [13:0]          h1_i [2];
  logic signed [13:0]          h1_q [2];
  logic signed [11:0]          u_i [2];
  logic signed [11:0]          u_q [2];
  logic signed [11:0]          v_i [2];
  logic signed [11:0]          v_q [2];

  logic signed [26:0]          product_real [4];
  logic signed [26:0]          product_imag [4];
  logic [TAG_WIDTH-1:0]        product_tag;
  logic                        product_clk;

  logic signed [13:0]          square_i [2];
  logic signed [13:0]          square_q [2];
  logic        [27:0]          link_power [2];
  logic        [28:0]          power_first;
  logic        [29:0]          power_total;
  logic                        square_clk;
  logic                        power_clk;
  logic                        gain_clk;

  logic                        negate;
  logic signed [28:0]          sum_real;
  logic signed [28:0]          sum_imag;
  logic                        output_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      pair_stage <= '0;
    else
      pair_stage <= {pair_stage[LATENCY-1:0], pair_valid};
  end

  // Each pair uses the products twice, so pairs must be two cycles apart.
  assert property (@(posedge clk) pair_stage[0] |-> !pair_valid);

  // input registers, the channel held for both halves of the pair
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_channel <= channel;
    pair_first_tag <= first_tag;
    pair_second_tag <= second_tag;
  end

  // The sample registers swap for the second half, to keep the operand
  // multiplexer out of the multiplier path.
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (pair_valid | pair_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (pair_valid) begin
      sample_u <= first;
      sample_v <= second;
    end else begin
      sample_u <= sample_v;
      sample_v <= sample_u;
    end
  end

  // operands
  assign second_half = pair_stage[1];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      h0_i[j] = $signed(pair_channel[2 * j]);
      h0_q[j] = $signed(pair_channel[2 * j + 1]);
      h1_i[j] = $signed(pair_channel[4 + 2 * j]);
      h1_q[j] = $signed(pair_channel[5 + 2 * j]);
      u_i[j] = $signed(sample_u[2 * j]);
      u_q[j] = $signed(sample_u[2 * j + 1]);
      v_i[j] = $signed(sample_v[2 * j]);
      v_q[j] = $signed(sample_v[2 * j + 1]);
    end
  end

  // conj(h0) u and h1 conj(v) per antenna
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pair_stage[0] | pair_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 2; j++) begin
      product_real[2 * j] <= h0_i[j] * u_i[j] + h0_q[j] * u_q[j];
      product_imag[2 * j] <= h0_i[j] * u_q[j] - h0_q[j] * u_i[j];
      product_real[2 * j + 1] <= h1_i[j] * v_i[j] + h1_q[j] * v_q[j];
      product_imag[2 * j + 1] <= h1_q[j] * v_i[j] - h1_i[j] * v_q[j];
    end
    product_tag <= second_half ? pair_second_tag : pair_first_tag;
  end

  // Sums of four, where S1 takes the two port 1 terms as their complement
  // plus one. Written as a choice between a sum and a difference, the
  // subtraction would be shared in a form that synthesis can only simulate.
  // S stays above -2^27, so only the top clips.
  assign negate = pair_stage[2];

  assign sum_real = 29'(product_real[0]) + 29'(product_real[2])
                  + (29'(product_real[1]) ^ {29{negate}}) + (29'(product_real[3]) ^ {29{negate}})
                  + 29'({negate, 1'b0});
  assign sum_imag = 29'(product_imag[0]) + 29'(product_imag[2])
                  + (29'(product_imag[1]) ^ {29{negate}}) + (29'(product_imag[3]) ^ {29{negate}})
                  + 29'({negate, 1'b0});

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pair_stage[1] | pair_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    symbol_i <= (sum_real[28:27] == 2'b01) ? 16'h7fff : sum_real[27:12];
    symbol_q <= (sum_imag[28:27] == 2'b01) ? 16'h7fff : sum_imag[27:12];
    element_tag <= product_tag;
  end

  // link powers: links 0 and 1 from the input as the pair arrives, links 2
  // and 3 from the pair register one cycle later
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      square_i[j] = pair_valid ? $signed(channel[2 * j]) : h1_i[j];
      square_q[j] = pair_valid ? $signed(channel[2 * j + 1]) : h1_q[j];
    end
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (pair_valid | pair_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int j = 0; j < 2; j++)
      link_power[j] <= 28'(square_i[j] * square_i[j]) + 28'(square_q[j] * square_q[j]);
  end

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (pair_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_first <= 29'(link_power[0]) + 29'(link_power[1]);
  end

  // The gain of a pair is taken once, while S0 is summed, from links 0 and 1
  // in power_first and links 2 and 3 still in link_power.
  assign power_total = 30'(power_first) + 30'(link_power[0]) + 30'(link_power[1]);

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (pair_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= power_total[29] ? 17'h1ffff : power_total[28:12];
  end

  assign element_valid = pair_stage[LATENCY-1] | pair_stage[LATENCY];

  assign activity = pair_valid || (pair_stage != '0);

endmodule
