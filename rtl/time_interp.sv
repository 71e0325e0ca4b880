// Linear interpolation in time between the channel estimates of the two
// reference symbols around a data symbol, on all eight components at once.
// The first stage registers fB - fA with fA and the weight, and the second
// forms (64 fA + V (fB - fA) + 32) >> 6, which equals
// fA + ((V (fB - fA) + 32) >> 6) because 64 fA passes the floor unchanged, so
// the product and fA share one carry-save tree.
module time_interp (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic       [6:0]  weight,
  input  logic [7:0][13:0]  early,
  input  logic [7:0][13:0]  late,
  output logic              out_valid,
  output logic [7:0][13:0]  channel,
  output logic              activity
);

  localparam int LATENCY = 2;

  logic [7:0][14:0]         difference;
  logic [7:0][13:0]         base;
  logic        [6:0]        base_weight;
  logic                     difference_clk;
  logic signed [20:0]       weighted [8];
  logic        [7:0][13:0]  interpolated;
  logic                     channel_clk;
  logic [LATENCY-1:0]       valid_pipe;

  // The valid line has no reset port. It follows in_valid, which is low
  // through every core reset, and the back end's clock gate is open while
  // the reset lasts, so the line is clear when the reset ends.
  always_ff @(posedge clk) begin
    valid_pipe <= LATENCY'({valid_pipe, in_valid});
  end

  // difference
  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int n = 0; n < 8; n++)
      difference[n] <= 15'($signed(late[n]) - $signed(early[n]));
    base <= early;
    base_weight <= weight;
  end

  // weighted sum, no clipping needed between two estimates
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      weighted[n] = 21'($signed(base[n]) * 64)
                  + $signed({1'b0, base_weight}) * $signed(difference[n])
                  + 21'sd32;
      interpolated[n] = weighted[n][19:6];
    end
  end

  // output register
  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel <= interpolated;
  end

  assign out_valid = valid_pipe[LATENCY-1];

  assign activity = in_valid || (valid_pipe != '0);

endmodule
