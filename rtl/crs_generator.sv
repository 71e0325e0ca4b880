// Gold sequence of the cell-specific reference signal, two bits per pilot.
// A start registers the two factors of c_init, the next cycle their product,
// and the third loads both shift registers already 1,600 + 170 steps in: x1
// from a constant, and x2 from c_init through a constant GF(2) matrix worked
// out at elaboration. Every next steps both by two. The setup is a plain
// pipeline, so the sequence in use keeps stepping until the load, and a start
// in any cycle gets its own load exactly LATENCY - 1 edges later.
module crs_generator (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [8:0] cell_id,
  input  logic [4:0] slot_number,
  input  logic       late_symbol,
  input  logic       next,
  output logic       ready,
  output logic       c_even,
  output logic       c_odd,
  output logic       activity
);

  localparam int LATENCY = 3;
  localparam int JUMP = 1600 + 2 * 85;

  // x1 after the jump, from its fixed start value
  function automatic logic [30:0] x1_after_jump();
    logic [30:0] bits;
    bits = 31'd1;
    for (int n = 0; n < JUMP; n++)
      bits = {bits[3] ^ bits[0], bits[30:1]};
    return bits;
  endfunction

  // Row i marks the c_init bits whose parity is x2 bit i after the jump.
  function automatic logic [30:0][30:0] x2_jump_matrix();
    logic [30:0][30:0] rows;
    for (int i = 0; i < 31; i++)
      rows[i] = 31'd1 << i;
    for (int n = 0; n < JUMP; n++)
      rows = {rows[3] ^ rows[2] ^ rows[1] ^ rows[0], rows[30:1]};
    return rows;
  endfunction

  localparam logic [30:0] X1_START = x1_after_jump();
  localparam logic [30:0][30:0] X2_JUMP = x2_jump_matrix();

  logic [LATENCY-2:0] setup_stage;
  logic [7:0]         symbol_factor;
  logic [9:0]         cell_factor;
  logic               factor_clk;
  logic [17:0]        c_product;
  logic [8:0]         product_cell_id;
  logic               product_clk;
  logic [30:0]        c_init;
  logic [30:0]        x2_start;
  logic [30:0]        x1;
  logic [30:0]        x2;
  logic               load;
  logic               step;
  logic               sequence_clk;

  // c_init factors
  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    symbol_factor <= 8'd7 * {3'b0, slot_number} + {5'b0, late_symbol, 2'b0} + 8'd8;
    cell_factor <= {cell_id, 1'b1};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      setup_stage <= '0;
    else
      setup_stage <= {setup_stage[LATENCY-3:0], start};
  end

  // c_init product, with a copy of the cell ID for a start right behind
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (setup_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    c_product <= symbol_factor * cell_factor;
    product_cell_id <= cell_factor[9:1];
  end

  // jump of x2
  assign c_init = {3'b0, c_product, product_cell_id, 1'b1};

  always_comb begin
    for (int i = 0; i < 31; i++)
      x2_start[i] = ^(X2_JUMP[i] & c_init);
  end

  // shift registers
  assign load = setup_stage[LATENCY-2];
  assign step = next & ready;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  // A start leaves ready high, because the symbol before it is still walked.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      ready <= 1'b0;
    else if (load)
      ready <= 1'b1;
  end

  // current pilot
  assign c_even = x1[0] ^ x2[0];
  assign c_odd = x1[1] ^ x2[1];

  assign activity = start || next || (setup_stage != '0);

endmodule
