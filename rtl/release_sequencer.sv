// Release sequencer. Decided releases wait in a short queue and run one at a
// time, symbol by symbol and pair by pair, one element per cycle with k0 and
// k1 of a pair in consecutive cycles. Each pair reads the buffer, moves the
// grid windows of pair_interp and sends its tags down the pipeline, while the
// grid words are fetched ahead in pilot order, so a running release waits
// only for output credit.
module release_sequencer #(
  parameter int DEPTH = 4,
  parameter int CREDITS = 24,
  parameter int TAG_WIDTH = 37
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               gate_reset_n,
  input  logic               scan_en,

  // decisions
  input  logic               release_valid,
  input  logic        [1:0]  release_type,
  input  logic        [7:0]  release_first_symbol,
  input  logic        [2:0]  release_first_slot,
  input  logic        [1:0]  release_grid_slot,
  input  logic               release_recip_set,
  input  logic        [49:0] release_modulation,
  input  logic        [24:0] release_allocation,

  // grid slot status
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

  // occupancy for the input
  output logic        [4:0]  buffer_owned,
  output logic        [2:0]  read_slot,
  output logic        [8:0]  read_position,
  output logic        [2:0]  grid_busy,

  // reciprocal of the element's block
  output logic               recip_read_set,
  output logic        [4:0]  recip_read_block,
  input  logic        [15:0] recip_read_value,

  // buffer reads
  output logic               buffer_read_valid,
  output logic        [1:0]  buffer_read_bank,
  output logic        [8:0]  buffer_read_address,
  output logic               buffer_read_second,

  // grid reads, taken by the grid in the same cycle
  output logic        [1:0]  grid_read_valid,
  output logic [1:0][8:0]    grid_read_address,
  output logic        [1:0]  grid_read_tag,

  // pair_interp
  output logic               control_valid,
  output logic [3:0][1:0]    control_pop,
  output logic [3:0][6:0]    control_weight,

  // time weight, four cycles after the control
  output logic        [6:0]  time_weight,

  // combiner tags, six cycles after the control
  output logic [TAG_WIDTH-1:0] first_tag,
  output logic [TAG_WIDTH-1:0] second_tag,

  // output credit returns
  input  logic        [1:0]  credit_return,

  // loads pending, for the back end's clock gate
  output logic               activity
);

  localparam logic [1:0] CLOSE_4 = 2'd0;
  localparam logic [1:0] CLOSE_7 = 2'd1;
  localparam logic [1:0] CLOSE_11 = 2'd2;
  localparam logic [1:0] CLOSE_0 = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  localparam int QUEUE = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // W of the offset inside a pilot spacing
  function automatic logic [6:0] pilot_weight(input logic signed [4:0] delta);
    if (delta <= 0)
      return 7'd0;
    case (delta[3:0])
      4'd1: return 7'd5;
      4'd2: return 7'd11;
      4'd3: return 7'd16;
      4'd4: return 7'd21;
      4'd5: return 7'd27;
      4'd6: return 7'd32;
      4'd7: return 7'd37;
      4'd8: return 7'd43;
      4'd9: return 7'd48;
      4'd10: return 7'd53;
      default: return 7'd59;
    endcase
  endfunction

  // symbols of a release: count and time weights
  function automatic logic [2:0] symbol_count(input logic [1:0] kind);
    case (kind)
      CLOSE_4: return 3'd4;
      CLOSE_7: return 3'd3;
      CLOSE_11: return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [6:0] time_weight_of(input logic [1:0] kind, input logic [1:0] index);
    case (kind)
      CLOSE_7, CLOSE_0: begin
        case (index)
          2'd0: return 7'd21;
          2'd1: return 7'd43;
          default: return 7'd64;
        endcase
      end
      default: begin
        case (index)
          2'd0: return 7'd16;
          2'd1: return 7'd32;
          2'd2: return 7'd48;
          default: return 7'd64;
        endcase
      end
    endcase
  endfunction

  function automatic logic [2:0] slot_after(input logic [2:0] slot, input logic [2:0] steps);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, steps};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  // queue
  logic [1:0]  queue_type [QUEUE];
  logic [7:0]  queue_symbol [QUEUE];
  logic [2:0]  queue_slot [QUEUE];
  logic [1:0]  queue_grid [QUEUE];
  logic        queue_set [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  head_grid_b;
  logic [1:0]  head_grid_a;

  // slot status
  logic [2:0]  written_0;
  logic [2:0]  written_1;
  logic [1:0]  recip_ready;
  logic [3:0]  slot_ready;
  logic [2:0]  queued_use;

  // release
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        start;
  logic [1:0]  kind;
  logic [7:0]  first_symbol;
  logic [2:0]  first_slot;
  logic [1:0]  grid_a;
  logic [1:0]  grid_b;
  logic        recip_set;
  logic [2:0]  count;
  logic        start_clk;
  logic [49:0] next_modulation;
  logic [24:0] next_allocation;
  logic        next_clk;
  logic        close_4_queued;
  logic [49:0] active_modulation;
  logic [24:0] active_allocation;
  logic        active_clk;
  logic [24:0] sendable;
  logic [31:0] block_sent;
  logic [63:0] block_modulation;
  logic [4:0]  last_block;
  logic        any_sendable;
  logic [3:0][2:0] offset;
  logic [1:0]  ref_first;
  logic [1:0]  ref_gap;
  logic        setup_clk;

  // walk
  logic [1:0]  symbol;
  logic        symbol_ref;
  logic        symbol_last;
  logic [7:0]  symbol_n;
  logic [2:0]  symbol_slot;
  logic [6:0]  symbol_weight;
  logic [7:0]  pair;
  logic        pair_phase;
  logic [8:0]  element_k;
  logic [1:0]  element_bank;
  logic [8:0]  element_word;
  logic [4:0]  block;
  logic [2:0]  pair_in_block;
  logic [3:0][5:0] stream_m;
  logic signed [4:0] stream_delta [4];
  logic [3:0]  stream_advance;
  logic [1:0]  started;

  logic        last_pair;
  logic        block_end;
  logic [3:0]  stream_used;
  logic [3:0][1:0] pop;
  logic [3:0][6:0] weight;
  logic [3:0]  available;
  logic        credit_ok;
  logic        issue;
  logic        issue_first;
  logic        pair_done;
  logic        symbol_done;
  logic        release_done;
  logic        walk_clk;

  // next symbol
  logic [1:0]  next_symbol;
  logic        next_ref;
  logic [2:0]  next_slot;
  logic [8:0]  next_k;
  logic [1:0]  next_bank;
  logic signed [4:0] next_delta [4];
  logic [1:0]  setup_first;
  logic [1:0]  setup_gap;
  logic [3:0][2:0] setup_offset;
  logic [3:0]  next_centre;

  // fetch
  logic [1:0][1:0][7:0] fetch_remaining;
  logic [1:0][1:0][8:0] fetch_address;
  logic [1:0][1:0][5:0] fetch_index;
  logic [1:0][1:0][COUNT_BITS-1:0] fetch_held;
  logic [1:0][1:0] fetch_last;
  logic [1:0][1:0] fetch_want;
  logic [1:0][1:0] fetch_take;
  logic [1:0][8:0] base;

  // credits
  logic [CREDIT_BITS-1:0] credits;

  // outputs
  logic [TAG_WIDTH-1:0] element_tag;
  logic        read_issued;
  logic [1:0]  issued_bank;
  logic [8:0]  issued_address;
  logic        issued_second;
  logic        read_clk;
  logic [TAG_WIDTH-1:0] tag_pipe [7];
  logic [6:0]  weight_issued;
  logic [6:0]  weight_pipe [3];
  logic        tag_clk;
  logic [4:0]  tag_valid;

  // decision queue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (release_valid)
        queue_tail <= queue_tail + 2'd1;
      if (start)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'b0, release_valid} - {2'b0, start};
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic       entry_clk;
    logic [1:0] kind_entry;
    logic [7:0] symbol_entry;
    logic [2:0] slot_entry;
    logic [1:0] grid_entry;
    logic       set_entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (release_valid && queue_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_entry <= release_type;
      symbol_entry <= release_first_symbol;
      slot_entry <= release_first_slot;
      grid_entry <= release_grid_slot;
      set_entry <= release_recip_set;
    end

    assign queue_type[i] = kind_entry;
    assign queue_symbol[i] = symbol_entry;
    assign queue_slot[i] = slot_entry;
    assign queue_grid[i] = grid_entry;
    assign queue_set[i] = set_entry;
  end

  // Five buffer slots hold at most two decided releases at a time.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) release_valid |-> queue_count < 3'(QUEUE));

  assign head_grid_b = queue_grid[queue_head];
  assign head_grid_a = (head_grid_b == 2'd0) ? 2'd2 : head_grid_b - 2'd1;

  // A grid slot is ready once both ports' last words are in the grid, and a
  // reciprocal set once its last block is stored.
  for (genvar x = 0; x < 2; x++) begin : g_recip
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        recip_ready[x] <= 1'b0;
      else if (reference_start && reference_recip_set == x)
        recip_ready[x] <= 1'b0;
      else if (recip_done && recip_done_set == x)
        recip_ready[x] <= 1'b1;
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_ready
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        written_0[g] <= 1'b0;
        written_1[g] <= 1'b0;
      end else if (reference_start && reference_grid_slot == g) begin
        written_0[g] <= 1'b0;
        written_1[g] <= 1'b0;
      end else begin
        if (grid_written[0] && grid_written_slot[0] == g)
          written_0[g] <= 1'b1;
        if (grid_written[1] && grid_written_slot[1] == g)
          written_1[g] <= 1'b1;
      end
    end

    assign slot_ready[g] = written_0[g] && written_1[g];

    // grid slots still needed by a queued or running release
    always_comb begin
      queued_use[g] = 1'b0;
      for (int i = 0; i < QUEUE; i++) begin
        logic [1:0] entry;
        logic [1:0] b_slot;
        logic [1:0] a_slot;
        entry = 2'(queue_head + i);
        b_slot = queue_grid[entry];
        a_slot = (b_slot == 2'd0) ? 2'd2 : b_slot - 2'd1;
        if (i < queue_count && (b_slot == g || a_slot == g))
          queued_use[g] = 1'b1;
      end
    end

    assign grid_busy[g] = queued_use[g] || ((state != IDLE) && (grid_a == g || grid_b == g));
  end

  assign slot_ready[3] = 1'b0;

  // release start
  assign start = (state == IDLE) && (queue_count != 3'd0) && slot_ready[head_grid_b] && slot_ready[head_grid_a]
              && recip_ready[queue_set[queue_head]];

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge reset_n) begin
    if (!reset_n) begin
      kind <= '0;
      first_symbol <= '0;
      first_slot <= '0;
      grid_a <= '0;
      grid_b <= '0;
      recip_set <= 1'b0;
      count <= '0;
    end else if (start) begin
      kind <= queue_type[queue_head];
      first_symbol <= queue_symbol[queue_head];
      first_slot <= queue_slot[queue_head];
      grid_a <= head_grid_a;
      grid_b <= head_grid_b;
      recip_set <= queue_set[queue_head];
      count <= symbol_count(queue_type[queue_head]);
    end
  end

  // A release of symbols 1 to 4 takes its set when it is decided and makes it
  // the active set when it starts. No second such release can be decided in
  // between, because its four data symbols need buffer slots that the first
  // holds until it runs, so one set is enough.
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((release_valid && release_type == CLOSE_4) || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge reset_n) begin
    if (!reset_n) begin
      next_modulation <= '0;
      next_allocation <= '0;
    end else if (release_valid && release_type == CLOSE_4) begin
      next_modulation <= release_modulation;
      next_allocation <= release_allocation;
    end
  end

  always_comb begin
    close_4_queued = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (i < queue_count && queue_type[2'(queue_head + i)] == CLOSE_4)
        close_4_queued = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   release_valid && release_type == CLOSE_4 |-> !close_4_queued);

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      ((start && queue_type[queue_head] == CLOSE_4) || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge reset_n) begin
    if (!reset_n) begin
      active_modulation <= '0;
      active_allocation <= '0;
    end else if (start && queue_type[queue_head] == CLOSE_4) begin
      active_modulation <= next_modulation;
      active_allocation <= next_allocation;
    end
  end

  // release settings, taken in the setup cycle
  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (state == SETUP),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    for (int b = 0; b < 25; b++)
      sendable[b] <= active_allocation[b] && (active_modulation[2*b +: 2] != 2'd3);
    offset[0] <= slot_offset_0[grid_a];
    offset[1] <= slot_offset_0[grid_b];
    offset[2] <= slot_offset_1[grid_a];
    offset[3] <= slot_offset_1[grid_b];
    ref_first <= (slot_v_mod3[grid_b] == 2'd0) ? 2'd1 : 2'd0;
    ref_gap <= (slot_v_mod3[grid_b] == 2'd1) ? 2'd2 : 2'd1;
  end

  always_comb begin
    last_block = '0;
    any_sendable = 1'b0;
    for (int b = 0; b < 25; b++) begin
      if (sendable[b]) begin
        last_block = 5'(b);
        any_sendable = 1'b1;
      end
    end
  end

  // State. The next state is formed first, with the hold as its default.
  // Written as an else-if chain on these exclusive conditions straight into
  // the register, it left an open value (x) in the equivalence check's reference.
  always_comb begin
    state_next = state;
    if (start)
      state_next = SETUP;
    else if (state == SETUP)
      state_next = RUN;
    else if (release_done)
      state_next = IDLE;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // pair step
  assign last_pair = (pair == (symbol_ref ? 8'd99 : 8'd149));
  assign block_end = (pair_in_block == (symbol_ref ? 3'd3 : 3'd5));

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stream_used[s] = s[0] || !symbol_ref;
      if (!stream_used[s])
        pop[s] = 2'd0;
      else if (pair == 8'd0)
        pop[s] = started[s[0]] ? 2'd2 : 2'd0;
      else
        pop[s] = {1'b0, stream_advance[s]};
      if (stream_m[s] >= 6'd49)
        weight[s] = 7'd64;
      else
        weight[s] = pilot_weight(stream_delta[s]);
      available[s] = !stream_used[s]
                  || ((fetch_held[s/2][s%2] - COUNT_BITS'(fetch_last[s/2][s%2])) >= COUNT_BITS'(pop[s]) + COUNT_BITS'(2));
    end
  end

  assign credit_ok = (credits >= CREDIT_BITS'(2));
  assign issue_first = (state == RUN) && !pair_phase && credit_ok && (&available);
  assign issue = issue_first || ((state == RUN) && pair_phase);
  assign pair_done = (state == RUN) && pair_phase;
  assign symbol_done = pair_done && last_pair;
  assign release_done = symbol_done && symbol_last;

  // start of the next symbol (or of the first, in the setup cycle)
  assign next_symbol = (state == SETUP) ? 2'd0 : symbol + 2'd1;
  assign next_ref = (kind != CLOSE_0) && (3'(next_symbol) == count - 3'd1);
  assign next_slot = slot_after(first_slot, 3'(next_symbol));
  assign next_k = next_ref ? {7'b0, setup_first} : 9'd0;
  assign next_bank = next_ref ? setup_first : 2'd0;

  // In the setup cycle the release settings are on their way into their
  // registers, so the first symbol takes them from the slot tables.
  assign setup_first = (state == SETUP) ? ((slot_v_mod3[grid_b] == 2'd0) ? 2'd1 : 2'd0) : ref_first;
  assign setup_gap = (state == SETUP) ? ((slot_v_mod3[grid_b] == 2'd1) ? 2'd2 : 2'd1) : ref_gap;
  assign setup_offset[0] = (state == SETUP) ? slot_offset_0[grid_a] : offset[0];
  assign setup_offset[1] = (state == SETUP) ? slot_offset_0[grid_b] : offset[1];
  assign setup_offset[2] = (state == SETUP) ? slot_offset_1[grid_a] : offset[2];
  assign setup_offset[3] = (state == SETUP) ? slot_offset_1[grid_b] : offset[3];

  // u of the first pair: its centre less twice the pilot offset
  assign next_centre = next_ref ? {1'b0, setup_first, 1'b0} + {2'b0, setup_gap} : 4'd1;

  always_comb begin
    for (int s = 0; s < 4; s++)
      next_delta[s] = $signed({1'b0, next_centre}) - $signed({1'b0, setup_offset[s], 1'b0});
  end

  // walk registers
  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      ((state == SETUP) || issue),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if ((state == SETUP) || symbol_done) begin
      symbol <= next_symbol;
      symbol_ref <= next_ref;
      symbol_last <= (3'(next_symbol) == count - 3'd1);
      symbol_n <= first_symbol + 8'(next_symbol);
      symbol_slot <= next_slot;
      symbol_weight <= time_weight_of(kind, next_symbol);
      pair <= '0;
      pair_phase <= 1'b0;
      element_k <= next_k;
      element_bank <= next_bank;
      element_word <= 9'(100 * next_slot);
      block <= '0;
      pair_in_block <= '0;
      for (int s = 0; s < 4; s++) begin
        stream_m[s] <= '0;
        stream_delta[s] <= next_delta[s];
        stream_advance[s] <= 1'b0;
      end
    end else if (!pair_phase) begin
      // k0 issued, on to k1
      pair_phase <= 1'b1;
      if (symbol_ref) begin
        element_k <= element_k + 9'(ref_gap);
        element_bank <= ref_first + ref_gap;
      end else begin
        element_k <= element_k + 9'd1;
        element_bank <= (element_bank == 2'd2) ? 2'd0 : element_bank + 2'd1;
        if (element_bank == 2'd2)
          element_word <= element_word + 9'd1;
      end
    end else begin
      // pair done, on to the next pair of the symbol
      pair_phase <= 1'b0;
      pair <= pair + 8'd1;
      if (symbol_ref) begin
        element_k <= element_k + 9'(2'd3 - ref_gap);
        element_bank <= ref_first;
        element_word <= element_word + 9'd1;
      end else begin
        element_k <= element_k + 9'd1;
        element_bank <= (element_bank == 2'd2) ? 2'd0 : element_bank + 2'd1;
        if (element_bank == 2'd2)
          element_word <= element_word + 9'd1;
      end
      if (block_end) begin
        pair_in_block <= '0;
        block <= block + 5'd1;
      end else begin
        pair_in_block <= pair_in_block + 3'd1;
      end
      for (int s = 0; s < 4; s++) begin
        logic signed [5:0] stepped;
        stepped = 6'(stream_delta[s]) + (symbol_ref ? 6'sd6 : 6'sd4);
        if (stepped >= 6'sd12) begin
          stream_delta[s] <= 5'(stepped - 6'sd12);
          stream_m[s] <= stream_m[s] + 6'd1;
          stream_advance[s] <= (stream_m[s] < 6'd48);
        end else begin
          stream_delta[s] <= 5'(stepped);
          stream_advance[s] <= 1'b0;
        end
      end
    end
  end

  // streams that have had a symbol keep its last two words until the next
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      started <= '0;
    else if (issue_first)
      started <= started | {1'b1, !symbol_ref};
  end

  // buffer slots owned by decided releases, freed as the walk leaves them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_owned <= '0;
    end else begin
      for (int s = 0; s < 5; s++) begin
        logic [2:0] offset_in;
        offset_in = (3'(s) >= release_first_slot) ? 3'(s) - release_first_slot : 3'(s) + 3'd5 - release_first_slot;
        if (release_valid && offset_in < symbol_count(release_type))
          buffer_owned[s] <= 1'b1;
        else if (symbol_done && symbol_slot == 3'(s))
          buffer_owned[s] <= 1'b0;
      end
    end
  end

  assign read_slot = symbol_slot;
  assign read_position = (state == RUN) ? element_k : 9'd0;

  // grid fetch per port and stream, A = opening slot, B = closing slot
  assign base[0] = 9'(50 * grid_a);
  assign base[1] = 9'(50 * grid_b);

  for (genvar p = 0; p < 2; p++) begin : g_fetch
    for (genvar x = 0; x < 2; x++) begin : g_stream
      assign fetch_want[p][x] = (state != IDLE) && (fetch_remaining[p][x] != 8'd0)
                             && (fetch_held[p][x] < COUNT_BITS'(DEPTH));
    end

    assign fetch_take[p][0] = fetch_want[p][0] && (!fetch_want[p][1] || fetch_held[p][0] <= fetch_held[p][1]);
    assign fetch_take[p][1] = fetch_want[p][1] && !fetch_take[p][0];

    assign grid_read_valid[p] = fetch_take[p][0] || fetch_take[p][1];
    assign grid_read_tag[p] = fetch_take[p][1];
    assign grid_read_address[p] = fetch_take[p][1] ? fetch_address[p][1] : fetch_address[p][0];

    for (genvar x = 0; x < 2; x++) begin : g_count
      logic [1:0] popped;
      logic       fetch_clk;

      assign popped = issue_first ? pop[2*p+x] : 2'd0;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          fetch_held[p][x] <= '0;
          fetch_last[p][x] <= 1'b0;
        end else begin
          fetch_held[p][x] <= fetch_held[p][x] + COUNT_BITS'(fetch_take[p][x]) - COUNT_BITS'(popped);
          fetch_last[p][x] <= fetch_take[p][x];
        end
      end

      // the words still to fetch and where, loaded at a start or a take
      clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (start || fetch_take[p][x] || !gate_reset_n),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
      );

      always_ff @(posedge fetch_clk or negedge reset_n) begin
        if (!reset_n) begin
          fetch_remaining[p][x] <= '0;
          fetch_address[p][x] <= '0;
          fetch_index[p][x] <= '0;
        end else if (start) begin
          if (x == 0)
            fetch_remaining[p][x] <= 8'(50 * 32'(symbol_count(queue_type[queue_head]) - {2'b0, queue_type[queue_head] != CLOSE_0}));
          else
            fetch_remaining[p][x] <= 8'(50 * symbol_count(queue_type[queue_head]));
          fetch_address[p][x] <= (x == 0) ? 9'(50 * head_grid_a) : 9'(50 * head_grid_b);
          fetch_index[p][x] <= '0;
        end else if (fetch_take[p][x]) begin
          fetch_remaining[p][x] <= fetch_remaining[p][x] - 8'd1;
          if (fetch_index[p][x] == 6'd49) begin
            fetch_index[p][x] <= '0;
            fetch_address[p][x] <= base[x];
          end else begin
            fetch_index[p][x] <= fetch_index[p][x] + 6'd1;
            fetch_address[p][x] <= fetch_address[p][x] + 9'd1;
          end
        end
      end
    end
  end

  // output credit: every element in flight has a place in the output buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      credits <= CREDIT_BITS'(CREDITS);
    else
      credits <= credits + CREDIT_BITS'(credit_return) - (issue_first ? CREDIT_BITS'(2) : CREDIT_BITS'(0));
  end

  // element tag: {recip, modulation, n, k, send, last}
  assign block_sent = {7'b0, sendable};
  assign block_modulation = {14'b0, active_modulation};

  assign recip_read_set = recip_set;
  assign recip_read_block = block;

  always_comb begin
    logic last;
    last = symbol_last && pair_phase && block_end && (block == last_block) && any_sendable;
    element_tag = {recip_read_value, block_modulation[2*block +: 2], symbol_n, element_k, block_sent[block], last};
  end

  // Buffer read requests leave one cycle after the pair control, because the
  // channel estimate of a pair takes one cycle longer than its samples.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      buffer_read_valid <= 1'b0;
    end else begin
      read_issued <= issue;
      buffer_read_valid <= read_issued;
    end
  end

  always_ff @(posedge walk_clk) begin
    issued_bank <= element_bank;
    issued_address <= element_word;
    issued_second <= pair_phase;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    buffer_read_bank <= issued_bank;
    buffer_read_address <= issued_address;
    buffer_read_second <= issued_second;
  end

  // pair control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      control_valid <= 1'b0;
    else
      control_valid <= issue_first;
  end

  always_ff @(posedge walk_clk) begin
    control_pop <= pop;
    control_weight <= weight;
  end

  // time weight and tags, aligned with pair_interp and the buffer
  always_ff @(posedge walk_clk) begin
    weight_issued <= symbol_weight;
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (issue || read_issued || (|tag_valid)),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[3:0], read_issued};
  end

  always_ff @(posedge tag_clk) begin
    tag_pipe[0] <= element_tag;
    for (int i = 1; i < 7; i++)
      tag_pipe[i] <= tag_pipe[i-1];
    weight_pipe[0] <= weight_issued;
    weight_pipe[1] <= weight_pipe[0];
    weight_pipe[2] <= weight_pipe[1];
  end

  assign time_weight = weight_pipe[2];
  assign first_tag = tag_pipe[6];
  assign second_tag = tag_pipe[5];

  // loads pending: decisions and slot status from the other regions, a
  // release pending or running, and the fetch, read, tag and credit traffic
  assign activity = release_valid
                 || reference_start
                 || recip_done
                 || (grid_written != 2'd0)
                 || (queue_count != 3'd0)
                 || (state != IDLE)
                 || (fetch_last != '0)
                 || (credit_return != 2'd0)
                 || read_issued
                 || buffer_read_valid
                 || control_valid
                 || (tag_valid != '0);

endmodule
