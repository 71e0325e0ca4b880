// FFT input stream. Beats land in a two-entry buffer at the port, so that
// s_axis_tready can come straight from a register, and leave it in order
// through the index check. A beat that follows the expected index is stored
// in the symbol buffer (symbols 1 to 13) and, in a reference symbol, passed to
// pilot extraction; anything else is a break, after which beats are dropped
// up to the next symbol 0, subcarrier 0. The last beat of a reference symbol
// decides its release, with the pending set as it stood when that beat was
// accepted. The port buffer and the settings copy load at accepting edges
// and run on port_clk, the ungated core clock, and the rest on the front
// end's gated clock.
module axis_input (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        reset_n,
  input  logic        gate_reset_n,
  input  logic        scan_en,

  // stream
  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // committed settings, axil_clk domain
  input  logic [8:0]  committed_cell_id,
  input  logic [5:0]  committed_coeff,
  input  logic [49:0] committed_modulation,
  input  logic [24:0] committed_allocation,

  // status
  input  logic        break_clear,
  output logic        status_break,
  output logic        status_synced,

  // front-end copy
  output logic [8:0]  front_cell_id,
  output logic [2:0]  front_v_shift,
  output logic [5:0]  front_coeff,

  // symbol buffer write
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [47:0] write_data,
  input  logic        write_ready,

  // occupancy
  input  logic [4:0]  buffer_owned,
  input  logic [2:0]  read_slot,
  input  logic [8:0]  read_position,
  input  logic [2:0]  grid_busy,

  // reference symbol beats
  output logic        pilot_valid,
  output logic        pilot_start,
  output logic [4:0]  pilot_slot_number,
  output logic        pilot_late,
  output logic [1:0]  pilot_grid_slot,
  output logic        pilot_recip_set,
  output logic [47:0] pilot_sample,

  // new grid slot
  output logic        reference_start,
  output logic [1:0]  reference_grid_slot,
  output logic        reference_recip_set,
  output logic [2:0]  reference_v_shift,
  output logic        reference_late,

  // release decision
  output logic        release_valid,
  output logic [1:0]  release_type,
  output logic [7:0]  release_first_symbol,
  output logic [2:0]  release_first_slot,
  output logic [1:0]  release_grid_slot,
  output logic        release_recip_set,
  output logic [49:0] release_modulation,
  output logic [24:0] release_allocation,

  // loads pending, for the front end's clock gate
  output logic        activity
);

  // release types by closing symbol
  localparam logic [1:0] CLOSE_4 = 2'd0;
  localparam logic [1:0] CLOSE_7 = 2'd1;
  localparam logic [1:0] CLOSE_11 = 2'd2;
  localparam logic [1:0] CLOSE_0 = 2'd3;

  logic        accept;
  logic        port_start;
  logic        settings_clk;
  logic [49:0] pending_modulation;
  logic [24:0] pending_allocation;
  logic [49:0] earlier_modulation;
  logic [24:0] earlier_allocation;
  logic [1:0]  starts_waiting;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [63:0] entry_data [2];
  logic [16:0] entry_user [2];

  logic        head_valid;
  logic [47:0] head_sample;
  logic [7:0]  head_symbol;
  logic [8:0]  head_subcarrier;
  logic        head_match;
  logic        head_start;
  logic        take_match;
  logic        take;
  logic        break_found;
  logic        blocked;
  logic        fire;
  logic        stored;
  logic        reference;
  logic        symbol_begin;
  logic        symbol_end;
  logic [3:0]  symbol_l;
  logic [4:0]  symbol_ns;
  logic [4:0]  start_ns;
  logic [2:0]  beat_slot;
  logic [8:0]  beat_address;
  logic [7:0]  owned;
  logic [3:0]  busy;
  logic        word_free;
  logic        request_free;

  logic        synced;
  logic        first_zero;
  logic [7:0]  expected_symbol;
  logic [8:0]  expected_subcarrier;
  logic [3:0]  expected_l;
  logic [4:0]  expected_ns;
  logic [1:0]  expected_bank;
  logic [6:0]  expected_word;
  logic [2:0]  current_slot;
  logic [2:0]  next_slot;
  logic [8:0]  current_base;
  logic [1:0]  current_grid;
  logic [1:0]  next_grid;
  logic        current_set;
  logic        next_set;
  logic        break_event;
  logic        break_set_last;
  logic        break_clear_last;

  logic        request_load;
  logic        request_clk;
  logic        pilot_load;
  logic        pilot_clk;
  logic        sequence_clk;

  // port buffer, two entries loaded in place
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge port_clk) begin
    if (accept && !write_pointer) begin
      entry_data[0] <= s_axis_tdata;
      entry_user[0] <= s_axis_tuser;
    end
    if (accept && write_pointer) begin
      entry_data[1] <= s_axis_tdata;
      entry_user[1] <= s_axis_tuser;
    end
  end

  assign count_next = count + {1'b0, accept} - {1'b0, fire};

  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= ~write_pointer;
      count <= count_next;
      s_axis_tready <= (count_next < 2'd2);
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_sample = {entry_data[read_pointer][59:48], entry_data[read_pointer][43:32],
                        entry_data[read_pointer][27:16], entry_data[read_pointer][11:0]};
  assign head_symbol = entry_user[read_pointer][16:9];
  assign head_subcarrier = entry_user[read_pointer][8:0];

  // Settings are copied at the edge that accepts symbol 0, subcarrier 0,
  // decoded from the port itself. Every such beat starts a subframe, in
  // sequence or not, so the copy never has to be undone.
  function automatic logic first_of_subframe(input logic [7:0] symbol, input logic [8:0] subcarrier);
    logic zero_symbol;
    zero_symbol = 1'b0;
    for (int i = 0; i < 10; i++) begin
      if (symbol == 8'(14 * i))
        zero_symbol = 1'b1;
    end
    return zero_symbol && (subcarrier == 9'd0);
  endfunction

  assign port_start = accept && first_of_subframe(s_axis_tuser[16:9], s_axis_tuser[8:0]);

  // No register announces the accepting edge, so this gate hangs below the
  // root, next to the port buffer.
  clock_gate u_settings_gate (
    .clk         (port_clk),
    .enable      (port_start || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      front_cell_id <= '0;
      front_v_shift <= '0;
      front_coeff <= '0;
      pending_modulation <= '0;
      pending_allocation <= '0;
      earlier_modulation <= '0;
      earlier_allocation <= '0;
    end else if (port_start) begin
      front_cell_id <= committed_cell_id;
      front_v_shift <= 3'(committed_cell_id % 9'd6);
      front_coeff <= committed_coeff;
      pending_modulation <= committed_modulation;
      pending_allocation <= committed_allocation;
      earlier_modulation <= pending_modulation;
      earlier_allocation <= pending_allocation;
    end
  end

  // A subframe start still in the port buffer has replaced the pending set
  // ahead of its turn, so a release decided by a beat in front of it takes
  // the set from before. Only one beat fits behind the head, so one earlier
  // set is enough.
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n)
      starts_waiting <= '0;
    else
      starts_waiting <= starts_waiting + {1'b0, port_start} - {1'b0, fire && head_start};
  end

  assign release_modulation = (starts_waiting != 2'd0) ? earlier_modulation : pending_modulation;
  assign release_allocation = (starts_waiting != 2'd0) ? earlier_allocation : pending_allocation;

  // index check
  assign head_match = (head_symbol == expected_symbol) && (head_subcarrier == expected_subcarrier);
  assign head_start = first_of_subframe(head_symbol, head_subcarrier);
  assign take_match = synced && head_match;
  assign take = take_match || head_start;
  assign break_found = head_valid && synced && !head_match;

  // a taken beat that is not in sequence starts a subframe
  assign symbol_l = take_match ? expected_l : 4'd0;
  assign stored = (symbol_l != 4'd0);
  assign reference = (symbol_l == 4'd0) || (symbol_l == 4'd4) || (symbol_l == 4'd7) || (symbol_l == 4'd11);
  assign symbol_begin = (head_subcarrier == 9'd0);
  assign symbol_end = (head_subcarrier == 9'd299);

  always_comb begin
    start_ns = '0;
    for (int i = 0; i < 10; i++) begin
      if (head_symbol == 8'(14 * i))
        start_ns = 5'(2 * i);
    end
  end

  assign symbol_ns = take_match ? expected_ns : start_ns;

  // buffer position of a stored beat
  assign beat_slot = (expected_subcarrier == 9'd0) ? next_slot : current_slot;
  assign beat_address = ((expected_subcarrier == 9'd0) ? 9'(100 * next_slot) : current_base) + {2'b0, expected_word};

  // A stored word may be written once the release that owns its slot has
  // read it, and the read side only moves forward through a slot.
  assign owned = {3'b0, buffer_owned};
  assign busy = {1'b0, grid_busy};
  assign word_free = !owned[beat_slot] || ((read_slot == beat_slot) && (expected_subcarrier < read_position));
  assign request_free = !write_valid || write_ready;

  assign blocked = (take_match && stored && !(word_free && request_free))
                || (take && reference && symbol_begin && busy[next_grid]);
  assign fire = head_valid && !blocked;

  // sequence state, loaded as a beat leaves the port buffer
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (fire || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= 1'b0;
      synced <= 1'b0;
      first_zero <= 1'b0;
      expected_symbol <= '0;
      expected_subcarrier <= '0;
      expected_l <= '0;
      expected_ns <= '0;
      expected_bank <= '0;
      expected_word <= '0;
      current_slot <= '0;
      next_slot <= '0;
      current_base <= '0;
      current_grid <= '0;
      next_grid <= '0;
      current_set <= 1'b0;
      next_set <= 1'b0;
    end else if (fire) begin
      read_pointer <= ~read_pointer;
      if (take) begin
        synced <= 1'b1;
        if (!take_match)
          first_zero <= 1'b1;
        else if (symbol_end && symbol_l == 4'd0)
          first_zero <= 1'b0;

        // next index
        if (symbol_end) begin
          expected_subcarrier <= '0;
          expected_symbol <= (head_symbol == 8'd139) ? 8'd0 : head_symbol + 8'd1;
          expected_l <= (symbol_l == 4'd13) ? 4'd0 : symbol_l + 4'd1;
          if (symbol_l == 4'd6 || symbol_l == 4'd13)
            expected_ns <= (symbol_ns == 5'd19) ? 5'd0 : symbol_ns + 5'd1;
          else
            expected_ns <= symbol_ns;
          expected_bank <= '0;
          expected_word <= '0;
        end else begin
          expected_subcarrier <= head_subcarrier + 9'd1;
          expected_symbol <= head_symbol;
          expected_l <= symbol_l;
          expected_ns <= symbol_ns;
          expected_bank <= (expected_bank == 2'd2) ? 2'd0 : expected_bank + 2'd1;
          if (expected_bank == 2'd2)
            expected_word <= expected_word + 7'd1;
        end

        // slots in turn
        if (stored && symbol_begin) begin
          current_slot <= next_slot;
          current_base <= 9'(100 * next_slot);
          next_slot <= (next_slot == 3'd4) ? 3'd0 : next_slot + 3'd1;
        end
        if (reference && symbol_begin) begin
          current_grid <= next_grid;
          next_grid <= (next_grid == 2'd2) ? 2'd0 : next_grid + 2'd1;
          current_set <= next_set;
          next_set <= !next_set;
        end
      end else if (break_found) begin
        synced <= 1'b0;
      end
    end
  end

  assign status_synced = synced;

  // BREAK is set one cycle after the break beat leaves the buffer. The clear
  // pulse from the register file is seen one clk edge after its write, so a
  // set wins over a clear at its own edge and at the edge after it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_break <= 1'b0;
      break_event <= 1'b0;
      break_set_last <= 1'b0;
      break_clear_last <= 1'b0;
    end else begin
      break_event <= fire && break_found;
      break_set_last <= break_event;
      break_clear_last <= break_clear;
      if (break_event)
        status_break <= 1'b1;
      else if (break_clear && !break_clear_last && !break_set_last)
        status_break <= 1'b0;
    end
  end

  // buffer write request
  assign request_load = fire && take_match && stored;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else if (request_load)
      write_valid <= 1'b1;
    else if (write_ready)
      write_valid <= 1'b0;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_bank <= expected_bank;
    write_address <= beat_address;
    write_data <= head_sample;
  end

  // reference symbol beats
  assign pilot_load = fire && take && reference;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_valid <= 1'b0;
      pilot_start <= 1'b0;
      reference_start <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      pilot_valid <= pilot_load;
      pilot_start <= pilot_load && symbol_begin;
      reference_start <= pilot_load && symbol_begin;
      release_valid <= pilot_load && symbol_end && !(symbol_l == 4'd0 && first_zero);
    end
  end

  clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_load),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_sample <= head_sample;
    pilot_slot_number <= symbol_ns;
    pilot_late <= (symbol_l == 4'd4) || (symbol_l == 4'd11);
    pilot_grid_slot <= symbol_begin ? next_grid : current_grid;
    pilot_recip_set <= symbol_begin ? next_set : current_set;
    reference_grid_slot <= symbol_begin ? next_grid : current_grid;
    reference_recip_set <= symbol_begin ? next_set : current_set;
    reference_v_shift <= front_v_shift;
    reference_late <= (symbol_l == 4'd4) || (symbol_l == 4'd11);

    // release of the closing symbol, with its first data symbol and slot
    case (symbol_l)
      4'd4: begin
        release_type <= CLOSE_4;
        release_first_symbol <= head_symbol - 8'd3;
        release_first_slot <= (current_slot >= 3'd3) ? current_slot - 3'd3 : current_slot + 3'd2;
      end
      4'd7: begin
        release_type <= CLOSE_7;
        release_first_symbol <= head_symbol - 8'd2;
        release_first_slot <= (current_slot >= 3'd2) ? current_slot - 3'd2 : current_slot + 3'd3;
      end
      4'd11: begin
        release_type <= CLOSE_11;
        release_first_symbol <= head_symbol - 8'd3;
        release_first_slot <= (current_slot >= 3'd3) ? current_slot - 3'd3 : current_slot + 3'd2;
      end
      default: begin
        release_type <= CLOSE_0;
        release_first_symbol <= (head_symbol == 8'd0) ? 8'd138 : head_symbol - 8'd2;
        release_first_slot <= (next_slot >= 3'd2) ? next_slot - 3'd2 : next_slot + 3'd3;
      end
    endcase
    release_grid_slot <= current_grid;
    release_recip_set <= current_set;
  end

  // loads pending in the front end: a beat at the head of the port buffer,
  // its requests and pulses still to clear, and BREAK
  assign activity = head_valid
                 || write_valid
                 || pilot_valid
                 || pilot_start
                 || reference_start
                 || release_valid
                 || break_event
                 || break_set_last
                 || break_clear
                 || break_clear_last;

endmodule
