// Release sequencer beside a changed copy of itself, both on the same inputs.
// Every output must match in every cycle. The one exception is control_pop,
// which pair_interp reads only through control_valid, so it is compared
// where control_valid is high.
module release_sequencer_miter (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               gate_reset_n,
  input  logic               scan_en,
  input  logic               release_valid,
  input  logic        [1:0]  release_type,
  input  logic        [7:0]  release_first_symbol,
  input  logic        [2:0]  release_first_slot,
  input  logic        [1:0]  release_grid_slot,
  input  logic               release_recip_set,
  input  logic        [49:0] release_modulation,
  input  logic        [24:0] release_allocation,
  input  logic               reference_start,
  input  logic        [1:0]  reference_grid_slot,
  input  logic               reference_recip_set,
  input  logic        [1:0]  grid_written,
  input  logic [1:0][1:0]    grid_written_slot,
  input  logic               recip_done,
  input  logic               recip_done_set,
  input  logic [3:0][2:0]    slot_offset_0,
  input  logic [3:0][2:0]    slot_offset_1,
  input  logic [3:0][1:0]    slot_v_mod3,
  input  logic        [15:0] recip_read_value,
  input  logic        [1:0]  credit_return
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 22;
  localparam int TAG_WIDTH = 37;

  // outputs of one copy, packed in port order
  localparam int OUT_WIDTH = 96 + 2 * TAG_WIDTH + 1;

  logic [OUT_WIDTH-1:0] original_out;
  logic [OUT_WIDTH-1:0] changed_out;
  logic [3:0][1:0]      original_pop;
  logic [3:0][1:0]      changed_pop;
  logic                 original_valid;
  logic                 changed_valid;

  release_sequencer #(
    .DEPTH     (DEPTH),
    .CREDITS   (CREDITS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_original (
    .clk                  (clk),
    .reset_n              (reset_n),
    .gate_reset_n         (gate_reset_n),
    .scan_en              (scan_en),
    .release_valid        (release_valid),
    .release_type         (release_type),
    .release_first_symbol (release_first_symbol),
    .release_first_slot   (release_first_slot),
    .release_grid_slot    (release_grid_slot),
    .release_recip_set    (release_recip_set),
    .release_modulation   (release_modulation),
    .release_allocation   (release_allocation),
    .reference_start      (reference_start),
    .reference_grid_slot  (reference_grid_slot),
    .reference_recip_set  (reference_recip_set),
    .grid_written         (grid_written),
    .grid_written_slot    (grid_written_slot),
    .recip_done           (recip_done),
    .recip_done_set       (recip_done_set),
    .slot_offset_0        (slot_offset_0),
    .slot_offset_1        (slot_offset_1),
    .slot_v_mod3          (slot_v_mod3),
    .buffer_owned         (original_out[0 +: 5]),
    .read_slot            (original_out[5 +: 3]),
    .read_position        (original_out[8 +: 9]),
    .grid_busy            (original_out[17 +: 3]),
    .recip_read_set       (original_out[20]),
    .recip_read_block     (original_out[21 +: 5]),
    .recip_read_value     (recip_read_value),
    .buffer_read_valid    (original_out[26]),
    .buffer_read_bank     (original_out[27 +: 2]),
    .buffer_read_address  (original_out[29 +: 9]),
    .buffer_read_second   (original_out[38]),
    .grid_read_valid      (original_out[39 +: 2]),
    .grid_read_address    (original_out[41 +: 18]),
    .grid_read_tag        (original_out[59 +: 2]),
    .control_valid        (original_valid),
    .control_pop          (original_pop),
    .control_weight       (original_out[61 +: 28]),
    .time_weight          (original_out[89 +: 7]),
    .first_tag            (original_out[96 +: TAG_WIDTH]),
    .second_tag           (original_out[96 + TAG_WIDTH +: TAG_WIDTH]),
    .credit_return        (credit_return),
    .activity             (original_out[96 + 2 * TAG_WIDTH])
  );

  release_sequencer_changed #(
    .DEPTH     (DEPTH),
    .CREDITS   (CREDITS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_changed (
    .clk                  (clk),
    .reset_n              (reset_n),
    .gate_reset_n         (gate_reset_n),
    .scan_en              (scan_en),
    .release_valid        (release_valid),
    .release_type         (release_type),
    .release_first_symbol (release_first_symbol),
    .release_first_slot   (release_first_slot),
    .release_grid_slot    (release_grid_slot),
    .release_recip_set    (release_recip_set),
    .release_modulation   (release_modulation),
    .release_allocation   (release_allocation),
    .reference_start      (reference_start),
    .reference_grid_slot  (reference_grid_slot),
    .reference_recip_set  (reference_recip_set),
    .grid_written         (grid_written),
    .grid_written_slot    (grid_written_slot),
    .recip_done           (recip_done),
    .recip_done_set       (recip_done_set),
    .slot_offset_0        (slot_offset_0),
    .slot_offset_1        (slot_offset_1),
    .slot_v_mod3          (slot_v_mod3),
    .buffer_owned         (changed_out[0 +: 5]),
    .read_slot            (changed_out[5 +: 3]),
    .read_position        (changed_out[8 +: 9]),
    .grid_busy            (changed_out[17 +: 3]),
    .recip_read_set       (changed_out[20]),
    .recip_read_block     (changed_out[21 +: 5]),
    .recip_read_value     (recip_read_value),
    .buffer_read_valid    (changed_out[26]),
    .buffer_read_bank     (changed_out[27 +: 2]),
    .buffer_read_address  (changed_out[29 +: 9]),
    .buffer_read_second   (changed_out[38]),
    .grid_read_valid      (changed_out[39 +: 2]),
    .grid_read_address    (changed_out[41 +: 18]),
    .grid_read_tag        (changed_out[59 +: 2]),
    .control_valid        (changed_valid),
    .control_pop          (changed_pop),
    .control_weight       (changed_out[61 +: 28]),
    .time_weight          (changed_out[89 +: 7]),
    .first_tag            (changed_out[96 +: TAG_WIDTH]),
    .second_tag           (changed_out[96 + TAG_WIDTH +: TAG_WIDTH]),
    .credit_return        (credit_return),
    .activity             (changed_out[96 + 2 * TAG_WIDTH])
  );

  // The proof script asserts outputs_match and assumes scan_off. Scan chains
  // exist only in the netlist, so the gates' test enable stays low, as in
  // every functional run.
  (* keep *) logic outputs_match;
  (* keep *) logic scan_off;

  assign outputs_match = (original_out == changed_out) && (original_valid == changed_valid)
                      && (!original_valid || original_pop == changed_pop);
  assign scan_off = !scan_en;

  // The induction also needs every register of the two copies to match,
  // except stream_advance in the second cycle of a pair or outside a run, and
  // control_pop while control_valid is low. The script asserts states_match
  // only where it proves, after a search for a difference at the outputs.
  `define SAME(name) (u_original.name == u_changed.name)
  `define GATE_SAME(gate) (u_original.gate.u_cell.open_latch == u_changed.gate.u_cell.open_latch)

  (* keep *) logic states_match;
  logic queue_match;
  logic release_match;
  logic walk_match;
  logic fetch_match;
  logic pipe_match;
  logic gate_match;

  always_comb begin
    queue_match = `SAME(queue_head) && `SAME(queue_tail) && `SAME(queue_count)
               && `SAME(written_0) && `SAME(written_1) && `SAME(recip_ready) && `SAME(buffer_owned);
    for (int i = 0; i < 4; i++)
      queue_match = queue_match && `SAME(queue_type[i]) && `SAME(queue_symbol[i]) && `SAME(queue_slot[i])
                 && `SAME(queue_grid[i]) && `SAME(queue_set[i]);
  end

  assign release_match = `SAME(state) && `SAME(kind) && `SAME(first_symbol) && `SAME(first_slot) && `SAME(grid_a)
                      && `SAME(grid_b) && `SAME(recip_set) && `SAME(count) && `SAME(next_modulation)
                      && `SAME(next_allocation) && `SAME(active_modulation) && `SAME(active_allocation)
                      && `SAME(sendable) && `SAME(offset) && `SAME(ref_first) && `SAME(ref_gap);

  assign walk_match = `SAME(symbol) && `SAME(symbol_ref) && `SAME(symbol_last) && `SAME(symbol_n) && `SAME(symbol_slot)
                   && `SAME(symbol_weight) && `SAME(pair) && `SAME(pair_phase) && `SAME(element_k)
                   && `SAME(element_bank) && `SAME(element_word) && `SAME(block) && `SAME(pair_in_block)
                   && `SAME(stream_m) && `SAME(stream_delta[0]) && `SAME(stream_delta[1]) && `SAME(stream_delta[2])
                   && `SAME(stream_delta[3]) && `SAME(started)
                   && (`SAME(stream_advance) || u_original.pair_phase || u_original.state != 2'd2);

  assign fetch_match = `SAME(fetch_remaining) && `SAME(fetch_address) && `SAME(fetch_index) && `SAME(fetch_held)
                    && `SAME(fetch_last) && `SAME(credits);

  always_comb begin
    pipe_match = `SAME(read_issued) && `SAME(issued_bank) && `SAME(issued_address) && `SAME(issued_second)
              && `SAME(buffer_read_valid) && `SAME(buffer_read_bank) && `SAME(buffer_read_address)
              && `SAME(buffer_read_second) && `SAME(control_valid) && `SAME(control_weight) && `SAME(weight_issued)
              && `SAME(tag_valid) && (`SAME(control_pop) || !u_original.control_valid);
    for (int i = 0; i < 7; i++)
      pipe_match = pipe_match && `SAME(tag_pipe[i]);
    for (int i = 0; i < 3; i++)
      pipe_match = pipe_match && `SAME(weight_pipe[i]);
  end

  assign gate_match = `GATE_SAME(g_entry[0].u_entry_gate) && `GATE_SAME(g_entry[1].u_entry_gate)
                   && `GATE_SAME(g_entry[2].u_entry_gate) && `GATE_SAME(g_entry[3].u_entry_gate)
                   && `GATE_SAME(u_start_gate) && `GATE_SAME(u_next_gate) && `GATE_SAME(u_active_gate)
                   && `GATE_SAME(u_setup_gate) && `GATE_SAME(u_walk_gate)
                   && `GATE_SAME(g_fetch[0].g_count[0].u_fetch_gate) && `GATE_SAME(g_fetch[0].g_count[1].u_fetch_gate)
                   && `GATE_SAME(g_fetch[1].g_count[0].u_fetch_gate) && `GATE_SAME(g_fetch[1].g_count[1].u_fetch_gate)
                   && `GATE_SAME(u_read_gate) && `GATE_SAME(u_tag_gate);

  assign states_match = queue_match && release_match && walk_match && fetch_match && pipe_match && gate_match;

  `undef SAME
  `undef GATE_SAME

endmodule
