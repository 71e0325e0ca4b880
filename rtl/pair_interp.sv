// Interpolation in frequency of the stored pilots to a pair's centre. For
// each port and each of the release's two reference symbols (A opening, B
// closing) a short queue holds the words read from the grid in pilot order,
// and its two oldest words bracket the pair. Eight units form
// f = (64 z_m + W (z_m+1 - z_m) + 32) >> 6, for slot A in the first cycle of
// a pair and for slot B in the second.
module pair_interp #(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // grid words, tag 0 for slot A and 1 for slot B
  input  logic        [1:0]  return_valid,
  input  logic        [1:0]  return_tag,
  input  logic [1:0][55:0]   return_data,

  // pair, stream s = 2p + slot
  input  logic               control_valid,
  input  logic [3:0][1:0]    control_pop,
  input  logic [3:0][6:0]    control_weight,

  // f of slots A and B, three cycles after the pops
  output logic               out_valid,
  output logic [7:0][13:0]   out_early,
  output logic [7:0][13:0]   out_late,
  output logic               activity
);

  localparam int POINTER = $clog2(DEPTH);

  logic [3:0][55:0]    window_0;
  logic [3:0][55:0]    window_1;
  logic [3:0][6:0]     weight;
  logic                weight_clk;
  logic [3:0]          phase;

  logic [7:0][13:0]    unit_base;
  logic [7:0][14:0]    unit_difference;
  logic [7:0][5:0]     unit_weight;
  logic                unit_clk;
  logic [7:0][13:0]    unit_result;
  logic                early_clk;
  logic                late_clk;

  // queues
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic [55:0]        entry [DEPTH];
    logic [POINTER-1:0] head;
    logic [POINTER-1:0] tail;
    logic [POINTER:0]   count;
    logic               push;
    logic [1:0]         pop;

    assign push = return_valid[s/2] && (return_tag[s/2] == s[0]);
    assign pop = control_valid ? control_pop[s] : 2'd0;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        head <= POINTER'((32'(head) + 32'(pop)) % DEPTH);
        if (push)
          tail <= POINTER'((32'(tail) + 1) % DEPTH);
        count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [55:0] word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && tail == POINTER'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= return_data[s/2];
      end

      assign entry[i] = word;
    end

    assign window_0[s] = entry[head];
    assign window_1[s] = entry[POINTER'((32'(head) + 1) % DEPTH)];

    // the sequencer counts the words, so a queue never overflows or runs dry
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (32'(count) + 32'(push)) <= DEPTH + 32'(pop));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) count >= (POINTER+1)'(pop));
  end

  // weights of the pair
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (control_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= control_weight;
  end

  // phase[0]: slot A operands, [1]: slot A result and slot B operands,
  // [2]: slot B result, [3]: output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      phase <= '0;
    else
      phase <= {phase[2:0], control_valid};
  end

  // Operands. The weight 64 only clamps to z_49, which is taken here as
  // the base with weight 0, so the multiplier needs six bits.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic        [1:0]  stream;
      logic signed [13:0] low;
      logic signed [13:0] high;
      stream = {1'(u / 4), phase[1]};
      low = $signed(window_0[stream][14*(u%4) +: 14]);
      high = $signed(window_1[stream][14*(u%4) +: 14]);
      unit_base[u] = weight[stream][6] ? high : low;
      unit_difference[u] = 15'(high) - 15'(low);
      unit_weight[u] = weight[stream][6] ? 6'd0 : weight[stream][5:0];
    end
  end

  logic [7:0][13:0]    stage_base;
  logic [7:0][14:0]    stage_difference;
  logic [7:0][5:0]     stage_weight;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (phase[0] | phase[1]),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    stage_base <= unit_base;
    stage_difference <= unit_difference;
    stage_weight <= unit_weight;
  end

  // weighted sum, 64 z_m added in the same tree
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic signed [22:0] sum;
      sum = 23'($signed(stage_base[u]) * 64)
          + 23'($signed({1'b0, stage_weight[u]}) * $signed(stage_difference[u]))
          + 23'sd32;
      unit_result[u] = sum[19:6];
    end
  end

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    out_early <= unit_result;
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (phase[2]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    out_late <= unit_result;
  end

  assign out_valid = phase[3];

  assign activity = (return_valid != 2'd0) || control_valid || (phase != 4'd0);

endmodule
