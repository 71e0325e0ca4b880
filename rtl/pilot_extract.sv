// Least-squares estimates of the four links from the pilots of a reference
// symbol. The Gold sequence generator is started by the symbol's first beat
// and needs a few cycles to jump, so the beats wait in a short delay line and
// are then walked with a subcarrier counter: each beat at a pilot offset of a
// port gives x = y (s0 - j s1) on both antennas of that port.
module pilot_extract (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // reference symbol beats
  input  logic               beat_valid,
  input  logic               beat_start,
  input  logic        [4:0]  beat_slot_number,
  input  logic               beat_late,
  input  logic        [1:0]  beat_grid_slot,
  input  logic               beat_recip_set,
  input  logic        [47:0] beat_sample,
  input  logic        [8:0]  cell_id,
  input  logic        [2:0]  v_shift,
  input  logic        [5:0]  coeff,

  // pilot estimates, both antennas of one port
  output logic               pilot_valid,
  output logic               pilot_port,
  output logic               pilot_load,
  output logic        [5:0]  pilot_index,
  output logic        [8:0]  pilot_address,
  output logic        [1:0]  pilot_grid_slot,
  output logic               pilot_recip_set,
  output logic        [5:0]  pilot_coeff,
  output logic               pilot_first,
  output logic               pilot_last,
  output logic        [4:0]  pilot_block,
  output logic [3:0][13:0]   pilot_estimate,

  // loads pending, for the front end's clock gate
  output logic               activity
);

  // cycles from start to the first pilot bits of the generator
  localparam int DELAY = 3;

  logic [DELAY-1:0]   delay_valid;
  logic [DELAY-1:0]   delay_start;
  logic [47:0]        delay_sample [DELAY];
  logic [1:0]         delay_grid_slot [DELAY];
  logic               delay_recip_set [DELAY];
  logic               delay_clk;

  logic [2:0]         next_offset_0;
  logic [2:0]         next_offset_1;
  logic [5:0]         next_coeff;
  logic               next_clk;
  logic [2:0]         offset_0;
  logic [2:0]         offset_1;
  logic [2:0]         low_offset;
  logic [2:0]         high_offset;
  logic [5:0]         symbol_coeff;
  logic [1:0]         symbol_grid_slot;
  logic               symbol_recip_set;
  logic [8:0]         symbol_base;
  logic               symbol_clk;

  logic               walk_valid;
  logic               walk_start;
  logic [47:0]        walk_sample;
  logic [2:0]         phase;
  logic [5:0]         group;
  logic [2:0]         walk_phase;
  logic [5:0]         walk_group;
  logic               port_0;
  logic               port_1;
  logic               is_pilot;
  logic               crs_ready;
  logic               c_even;
  logic               c_odd;
  logic signed [11:0] y_i [2];
  logic signed [11:0] y_q [2];
  logic signed [13:0] x_i [2];
  logic signed [13:0] x_q [2];
  logic               output_clk;
  logic               crs_activity;

  // Sequence generator, started ahead of the delayed beats. It loads each
  // start's sequence exactly as that start's beat reaches the walk stage, so
  // the symbol before it is walked to its end on its own sequence.
  crs_generator u_crs (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .start       (beat_valid & beat_start),
    .cell_id     (cell_id),
    .slot_number (beat_slot_number),
    .late_symbol (beat_late),
    .next        (walk_valid & (walk_phase == 3'd5)),
    .ready       (crs_ready),
    .c_even      (c_even),
    .c_odd       (c_odd),
    .activity    (crs_activity)
  );

  // Settings of the symbol being started. A reference symbol cut after one or
  // two beats by the next start is walked with that start's offsets and
  // coefficient. No release uses a cut reference symbol, so those estimates
  // are never read.
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_start),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_offset_0 <= beat_late ? ((v_shift >= 3'd3) ? v_shift - 3'd3 : v_shift + 3'd3) : v_shift;
    next_offset_1 <= beat_late ? v_shift : ((v_shift >= 3'd3) ? v_shift - 3'd3 : v_shift + 3'd3);
    next_coeff <= coeff;
  end

  // delay line
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_valid <= '0;
      delay_start <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], beat_valid};
      delay_start <= {delay_start[DELAY-2:0], beat_valid & beat_start};
    end
  end

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (beat_valid | (|delay_valid)),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_sample[0] <= beat_sample;
    delay_grid_slot[0] <= beat_grid_slot;
    delay_recip_set[0] <= beat_recip_set;
    for (int i = 1; i < DELAY; i++) begin
      delay_sample[i] <= delay_sample[i-1];
      delay_grid_slot[i] <= delay_grid_slot[i-1];
      delay_recip_set[i] <= delay_recip_set[i-1];
    end
  end

  assign walk_valid = delay_valid[DELAY-1];
  assign walk_start = delay_start[DELAY-1];
  assign walk_sample = delay_sample[DELAY-1];

  // symbol settings, taken with the delayed first beat
  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (walk_valid & walk_start),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    offset_0 <= next_offset_0;
    offset_1 <= next_offset_1;
    low_offset <= (next_offset_0 < next_offset_1) ? next_offset_0 : next_offset_1;
    high_offset <= (next_offset_0 < next_offset_1) ? next_offset_1 : next_offset_0;
    symbol_coeff <= next_coeff;
    symbol_grid_slot <= delay_grid_slot[DELAY-1];
    symbol_recip_set <= delay_recip_set[DELAY-1];
    symbol_base <= 9'(50 * delay_grid_slot[DELAY-1]);
  end

  // subcarrier counter: phase = k mod 6, group = k div 6
  assign walk_phase = walk_start ? 3'd0 : phase;
  assign walk_group = walk_start ? 6'd0 : group;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
      group <= '0;
    end else if (walk_valid) begin
      phase <= (walk_phase == 3'd5) ? 3'd0 : walk_phase + 3'd1;
      if (walk_phase == 3'd5)
        group <= walk_group + 6'd1;
      else
        group <= walk_group;
    end
  end

  // The offsets of a starting symbol are still being loaded, so the first
  // beat compares with the values on their way in.
  assign port_0 = walk_phase == (walk_start ? next_offset_0 : offset_0);
  assign port_1 = walk_phase == (walk_start ? next_offset_1 : offset_1);
  assign is_pilot = walk_valid && (port_0 || port_1);

  // x = y (s0 - j s1)
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      y_i[j] = $signed(walk_sample[24*j +: 12]);
      y_q[j] = $signed(walk_sample[24*j+12 +: 12]);
      x_i[j] = (c_even ? -14'(y_i[j]) : 14'(y_i[j])) + (c_odd ? -14'(y_q[j]) : 14'(y_q[j]));
      x_q[j] = (c_even ? -14'(y_q[j]) : 14'(y_q[j])) - (c_odd ? -14'(y_i[j]) : 14'(y_i[j]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      pilot_valid <= 1'b0;
    else
      pilot_valid <= is_pilot;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (is_pilot),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pilot_port <= port_1;
    pilot_load <= (walk_group == 6'd0);
    pilot_index <= walk_group;
    pilot_address <= (walk_start ? 9'(50 * delay_grid_slot[DELAY-1]) : symbol_base) + {3'b0, walk_group};
    pilot_grid_slot <= walk_start ? delay_grid_slot[DELAY-1] : symbol_grid_slot;
    pilot_recip_set <= walk_start ? delay_recip_set[DELAY-1] : symbol_recip_set;
    pilot_coeff <= walk_start ? next_coeff : symbol_coeff;
    pilot_first <= !walk_group[0] && (walk_phase == (walk_start ? 3'd0 : low_offset));
    pilot_last <= walk_group[0] && (walk_phase == high_offset);
    pilot_block <= walk_group[5:1];
    pilot_estimate <= {x_q[1], x_i[1], x_q[0], x_i[0]};
  end

  // the generator has loaded a sequence before any pilot is walked
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) is_pilot |-> crs_ready);

  assign activity = beat_valid || (delay_valid != '0) || pilot_valid || crs_activity;

endmodule
