  //--------------------------------------------------------------------
  // AXI4-Lite port model
  //--------------------------------------------------------------------

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          lag;
  } port_request_t;

  typedef struct {
    longint      edge_cycle;
    logic [7:0]  address;
    logic [31:0] expected;
    bit          known;
    logic [31:0] value;
    longint      answer_cycle;
  } port_read_t;

  // driver plans, one queue a channel; lag counts idle axil_clk cycles
  port_request_t port_address_plan [$];
  port_request_t port_data_plan [$];
  port_request_t port_read_plan [$];
  int            port_response_waits [$];
  int            port_answer_waits [$];
  int            port_ready_pct;
  int            port_response_left;
  bit            port_response_counted;
  int            port_answer_left;
  bit            port_answer_counted;

  // model state
  bit          port_check_on = 1'b0;
  bit          port_alias_on = 1'b0;
  logic [31:0] port_registers [8];
  bit          port_status_known;
  bit          port_address_held;
  bit          port_data_held;
  bit          port_write_done;
  logic [7:0]  port_held_address;
  logic [31:0] port_held_data;
  logic [3:0]  port_held_strobe;
  bit          port_read_held;
  port_read_t  port_read_open;
  longint      port_address_edge;
  longint      port_data_edge;
  longint      port_response_edge;
  longint      port_read_edge;
  longint      port_answer_edge;
  longint      port_last_effect;
  logic [5:0]  port_last_word;
  longint      port_effects [$];
  longint      port_responses [$];
  port_read_t  port_reads [$];
  int          port_coverage [string];

  function automatic logic [31:0] port_field(int word);
    case (word)
      1:       return 32'h0000_01ff;
      2:       return 32'h0000_003f;
      3:       return 32'hffff_ffff;
      4:       return 32'h0003_ffff;
      5:       return 32'h01ff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  // register value after a write, from the value before it
  function automatic logic [31:0] port_merged(logic [7:0] address, logic [31:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe);
    int word;
    word = int'(address[7:2]);
    if (word >= 1 && word <= 5) return merge(old_value, data, strobe) & port_field(word);
    if (word == 7 && strobe[0] && data[0]) return old_value & ~32'h1;
    return old_value;
  endfunction

  // {known, value}; bits 1:0 of the address are not decoded
  function automatic logic [32:0] port_value(logic [7:0] address);
    int word;
    word = int'(address[7:2]);
    if (word == 0) return {1'b1, IdValue};
    if (word >= 1 && word <= 5) return {1'b1, port_registers[word]};
    if (word == 7) return {port_status_known, port_registers[7]};
    return {1'b1, 32'h0};
  endfunction

  task automatic port_reset_model();
    port_registers = '{32'h0, 32'h0, 32'd16, 32'h0, 32'h0, 32'h01ff_ffff, 32'h0, 32'h0};
    port_status_known = 1'b1;
    port_address_held = 1'b0;
    port_data_held = 1'b0;
    port_write_done = 1'b0;
    port_read_held = 1'b0;
    port_address_edge = -1;
    port_data_edge = -1;
    port_response_edge = -1;
    port_read_edge = -1;
    port_answer_edge = -1;
    port_last_effect = -1;
    port_last_word = 6'h3f;
    port_address_plan.delete();
    port_data_plan.delete();
    port_read_plan.delete();
    port_response_waits.delete();
    port_answer_waits.delete();
    port_ready_pct = 100;
    port_response_counted = 1'b0;
    port_answer_counted = 1'b0;
    port_coverage.delete();
  endtask

  task automatic port_count(string name);
    if (port_coverage.exists(name)) port_coverage[name]++;
    else port_coverage[name] = 1;
  endtask

  // One axil_clk edge, sampled as the monitor samples it
  task automatic port_edge();
    logic [32:0] value;
    int          word;

    // readies, while a request is held, and for a request offered to an idle channel
    if (port_address_held && s_axil_awready) fail("awready high while a write address is held");
    if (port_data_held && s_axil_wready) fail("wready high while write data is held");
    if (port_read_held && s_axil_arready) fail("arready high while a read is outstanding");
    if (!port_address_held && s_axil_awvalid && s_axil_awready !== 1'b1)
      fail("write address offered with no write address held, and not accepted");
    if (!port_data_held && s_axil_wvalid && s_axil_wready !== 1'b1)
      fail("write data offered with no write data held, and not accepted");
    if (!port_read_held && s_axil_arvalid && s_axil_arready !== 1'b1)
      fail("read address offered with no read outstanding, and not accepted");
    if (s_axil_awvalid && port_address_held) port_count("write address waited");
    if (s_axil_wvalid && port_data_held) port_count("write data waited");
    if (s_axil_arvalid && port_read_held) port_count("read address waited");

    // responses
    if (s_axil_bvalid !== port_write_done)
      fail($sformatf("bvalid %b, write response %0s", s_axil_bvalid, port_write_done ? "due" : "not due"));
    if (s_axil_rvalid !== port_read_held)
      fail($sformatf("rvalid %b, read data %0s", s_axil_rvalid, port_read_held ? "due" : "not due"));
    if (port_read_held && s_axil_rvalid && port_read_open.known && s_axil_rdata !== port_read_open.expected)
      fail($sformatf("read of 0x%02h accepted at edge %0d: expected 0x%08h, seen 0x%08h", port_read_open.address,
                     port_read_open.edge_cycle, port_read_open.expected, s_axil_rdata));
    if (s_axil_bvalid && !s_axil_bready) port_count("response stalled");
    if (s_axil_rvalid && !s_axil_rready) port_count("read data stalled");

    // responses taken
    if (port_read_held && s_axil_rvalid && s_axil_rready) begin
      port_read_open.value = s_axil_rdata;
      port_read_open.answer_cycle = cycle;
      port_reads.push_back(port_read_open);
      port_read_held = 1'b0;
      port_answer_edge = cycle;
    end
    if (port_write_done && s_axil_bvalid && s_axil_bready) begin
      port_responses.push_back(cycle);
      port_address_held = 1'b0;
      port_data_held = 1'b0;
      port_write_done = 1'b0;
      port_response_edge = cycle;
    end

    // A read sees the registers from before the write of its own edge.
    if (s_axil_arvalid && s_axil_arready) begin
      value = port_value(s_axil_araddr);
      port_read_open.edge_cycle = cycle;
      port_read_open.address = s_axil_araddr;
      port_read_open.known = value[32];
      port_read_open.expected = value[31:0];
      port_read_held = 1'b1;
      port_read_edge = cycle;
      if (s_axil_araddr[1:0] != 2'b00) port_count("unaligned read");
      if (s_axil_araddr >= 8'h20) port_count("unlisted read");
      if (port_last_effect == cycle - 2 && port_last_word == s_axil_araddr[7:2]) port_count("read at the next edge");
    end
    if (s_axil_awvalid && s_axil_awready) begin
      port_address_held = 1'b1;
      port_held_address = s_axil_awaddr;
      port_address_edge = cycle;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      port_data_held = 1'b1;
      port_held_data = s_axil_wdata;
      port_held_strobe = s_axil_wstrb;
      port_data_edge = cycle;
    end
    if (port_address_held && port_data_held && !port_write_done) begin
      word = int'(port_held_address[7:2]);
      if (word < 8)
        port_registers[word] = port_merged(port_held_address, port_registers[word], port_held_data,
                                           port_held_strobe);
      port_write_done = 1'b1;
      port_effects.push_back(cycle);
      if (port_held_address[1:0] != 2'b00) port_count("unaligned write");
      if (port_address_edge < port_data_edge) port_count("address before data");
      if (port_data_edge < port_address_edge) port_count("data before address");
      if (port_read_edge == cycle && port_read_open.address[7:2] == port_held_address[7:2])
        port_count("write and read at one edge");
      port_last_effect = cycle;
      port_last_word = port_held_address[7:2];
    end
  endtask

  always @(posedge clk) begin
    if (port_check_on && started && axil_edge) port_edge();
  end

  //--------------------------------------------------------------------
  // AXI4-Lite driver
  //--------------------------------------------------------------------

  function automatic int port_wait();
    return random_range(0, 99) < port_ready_pct ? 0 : random_range(1, 4);
  endfunction

  // The monitor's register model decodes all eight address bits. While it
  // does, unaligned requests are moved onto its word here, in the tick
  // after their edge and before its next one.
  task automatic port_alias();
    if (ar_taken_cycle == cycle && read_queue.size() > 0 && read_queue[read_queue.size() - 1].address[1:0] != 2'b00)
      read_queue[read_queue.size() - 1].known = 1'b0;
    if (write_effect_cycle == cycle && aw_held_address[1:0] != 2'b00)
      apply_write({aw_held_address[7:2], 2'b00}, w_held_data, w_held_strobe);
  endtask

  // one driver step after an axil_clk edge
  task automatic port_step();
    port_request_t request;
    if (port_alias_on) port_alias();

    // requests taken at this edge
    if (s_axil_awvalid && port_address_edge == cycle) begin
      s_axil_awvalid = 1'b0;
      void'(port_address_plan.pop_front());
    end
    if (s_axil_wvalid && port_data_edge == cycle) begin
      s_axil_wvalid = 1'b0;
      void'(port_data_plan.pop_front());
    end
    if (s_axil_arvalid && port_read_edge == cycle) begin
      s_axil_arvalid = 1'b0;
      void'(port_read_plan.pop_front());
    end

    // next offers, with noise on the lines while valid is low
    if (!s_axil_awvalid) begin
      s_axil_awaddr = 8'(random32());
      if (port_address_plan.size() > 0) begin
        request = port_address_plan[0];
        if (request.lag > 0) begin
          request.lag--;
          port_address_plan[0] = request;
        end else begin
          s_axil_awaddr = request.address;
          s_axil_awvalid = 1'b1;
        end
      end
    end
    if (!s_axil_wvalid) begin
      s_axil_wdata = random32();
      s_axil_wstrb = 4'(random32());
      if (port_data_plan.size() > 0) begin
        request = port_data_plan[0];
        if (request.lag > 0) begin
          request.lag--;
          port_data_plan[0] = request;
        end else begin
          s_axil_wdata = request.data;
          s_axil_wstrb = request.strobe;
          s_axil_wvalid = 1'b1;
        end
      end
    end
    if (!s_axil_arvalid) begin
      s_axil_araddr = 8'(random32());
      if (port_read_plan.size() > 0) begin
        request = port_read_plan[0];
        if (request.lag > 0) begin
          request.lag--;
          port_read_plan[0] = request;
        end else begin
          s_axil_araddr = request.address;
          s_axil_arvalid = 1'b1;
        end
      end
    end

    // bready and rready: low for the planned edges once a response shows
    if (port_response_edge == cycle) port_response_counted = 1'b0;
    if (s_axil_bvalid) begin
      if (!port_response_counted) begin
        port_response_left = port_response_waits.size() > 0 ? port_response_waits.pop_front() : port_wait();
        port_response_counted = 1'b1;
      end
      s_axil_bready = port_response_left == 0;
      if (port_response_left > 0) port_response_left--;
    end else begin
      s_axil_bready = random32() % 2 == 0;
    end
    if (port_answer_edge == cycle) port_answer_counted = 1'b0;
    if (s_axil_rvalid) begin
      if (!port_answer_counted) begin
        port_answer_left = port_answer_waits.size() > 0 ? port_answer_waits.pop_front() : port_wait();
        port_answer_counted = 1'b1;
      end
      s_axil_rready = port_answer_left == 0;
      if (port_answer_left > 0) port_answer_left--;
    end else begin
      s_axil_rready = random32() % 2 == 0;
    end
  endtask

  function automatic bit port_idle();
    return port_address_plan.size() == 0 && port_data_plan.size() == 0 && port_read_plan.size() == 0
           && !s_axil_awvalid && !s_axil_wvalid && !s_axil_arvalid
           && !port_address_held && !port_data_held && !port_write_done && !port_read_held;
  endfunction

  // The driver acts half way to the program tick, so that plans written at
  // a tick are picked up at the next axil_clk edge without a race.
  bit port_drive_on = 1'b0;

  always @(posedge clk) begin
    if (port_drive_on && axil_edge) begin
      #(tick_ns / 2.0);
      port_step();
    end
  end

  // drives the plans until every request has been answered
  task automatic port_run();
    longint start;
    start = cycle;
    port_effects.delete();
    port_responses.delete();
    port_reads.delete();
    port_drive_on = 1'b1;
    tick();
    while (!port_idle()) begin
      if (cycle - start > 20000) begin
        fail("AXI4-Lite plan not finished within 20000 cycles");
        break;
      end
      tick();
    end
    port_drive_on = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    tick();
  endtask

  task automatic plan_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int address_lag, input int data_lag);
    port_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.lag = address_lag;
    port_address_plan.push_back(request);
    request.lag = data_lag;
    port_data_plan.push_back(request);
  endtask

  task automatic plan_read(input logic [7:0] address, input int lag);
    port_request_t request;
    request.address = address;
    request.data = 32'h0;
    request.strobe = 4'h0;
    request.lag = lag;
    port_read_plan.push_back(request);
  endtask

  function automatic logic [31:0] port_now(logic [7:0] address);
    logic [32:0] value;
    value = port_value(address);
    return value[31:0];
  endfunction

  // checks one answered read against a value worked out by the test
  task automatic port_expect(input int index, input logic [31:0] expected, input string what);
    if (index >= port_reads.size()) begin
      fail($sformatf("%s: read %0d never answered", what, index));
    end else if (port_reads[index].value !== expected) begin
      fail($sformatf("%s: read of 0x%02h at edge %0d returned 0x%08h, expected 0x%08h", what,
                     port_reads[index].address, port_reads[index].edge_cycle, port_reads[index].value, expected));
    end
  endtask

  //--------------------------------------------------------------------
  // AXI4-Lite port cases
  //--------------------------------------------------------------------

  // Every register at every byte offset with every strobe, each write the
  // complement of the value held so that a lane written by mistake shows.
  // The reads trail the writes by one axil_clk cycle, so each one sees the
  // write before it, at an offset that turns with the strobe.
  task automatic port_unaligned();
    logic [31:0] scratch [8];
    logic [7:0]  address;
    logic [31:0] data;
    int          first;
    scratch = port_registers;
    first = 1;
    for (int word = 0; word < 8; word++)
      for (int offset = 0; offset < 4; offset++)
        for (int strobe = 0; strobe < 16; strobe++) begin
          address = 8'(4 * word + offset);
          data = ~scratch[word];
          plan_write(address, data, 4'(strobe), 0, 0);
          scratch[word] = port_merged(address, scratch[word], data, 4'(strobe));
          plan_read(8'(4 * word + (offset + strobe) % 4), first);
          first = 0;
        end
    port_run();
    if (port_reads.size() != 512 || port_effects.size() != 512)
      fail($sformatf("unaligned sweep: %0d writes and %0d reads answered of 512", port_effects.size(),
                     port_reads.size()));
    for (int i = 0; i < port_reads.size() && i < port_effects.size(); i++)
      if (port_reads[i].edge_cycle != port_effects[i] + 2)
        fail($sformatf("unaligned sweep: read %0d at edge %0d, write at %0d", i, port_reads[i].edge_cycle,
                       port_effects[i]));

    // every byte address read back
    for (int a = 0; a < 256; a++) plan_read(8'(a), 0);
    port_run();
  endtask

  // Two beats, the second one subcarrier on, set BREAK and leave the input discarding.
  task automatic port_set_break();
    stimulus[0] = make_beat(0, 0);
    stimulus[1] = make_beat(0, 2);
    stimulus_count = 2;
    begin_phase(ExpectNone);
    in_limit = 2;
    wait_beats(2);
    repeat (10) tick();
    port_registers[7] = 32'h1;
    port_status_known = 1'b1;
  endtask

  // BREAK through STATUS at unaligned addresses, cleared only through byte 0
  task automatic port_break_clear();
    port_set_break();
    plan_read(8'h1f, 0);
    plan_write(8'h1d, 32'hffff_ffff, 4'b1110, 1, 1);
    plan_read(8'h1e, 0);
    port_run();
    port_expect(0, 32'h1, "STATUS at 0x1f with BREAK set");
    port_expect(1, 32'h1, "STATUS after a write without byte 0 at 0x1d");

    plan_write(8'h1f, 32'h0000_0001, 4'b0001, 0, 0);
    plan_read(8'h1c, 0);
    port_run();
    port_expect(0, 32'h1, "STATUS read at the edge of the BREAK clear at 0x1f");

    port_set_break();
    plan_write(8'h1e, 32'hffff_ffff, 4'b0001, 0, 0);
    plan_read(8'h1d, 1);
    port_run();
    port_expect(0, 32'h0, "STATUS read at the edge after the BREAK clear at 0x1e");
  endtask

  // Address and data apart, in either order and with gaps, and a read of
  // the same register at the edge before, at and after the write's edge
  task automatic port_split_writes();
    int lags [8][2];
    int word;
    int last;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    lags = '{'{0, 1}, '{0, 3}, '{1, 0}, '{3, 0}, '{2, 5}, '{5, 2}, '{0, 0}, '{4, 4}};
    for (int i = 0; i < 8; i++)
      for (int place = -1; place <= 1; place++) begin
        last = lags[i][0] > lags[i][1] ? lags[i][0] : lags[i][1];
        if (last + place < 0) continue;
        word = random_range(1, 5);
        address = 8'(4 * word + random_range(0, 3));
        data = random32();
        old_value = port_now(address);
        new_value = port_merged(address, old_value, data, 4'hf);
        if (new_value == old_value) data = ~data;
        new_value = port_merged(address, old_value, data, 4'hf);
        plan_write(address, data, 4'hf, lags[i][0], lags[i][1]);
        plan_read(8'(4 * word + random_range(0, 3)), last + place);
        port_run();
        if (port_effects.size() != 1 || port_reads.size() != 1) begin
          fail("split write: request lost");
          continue;
        end
        if (port_reads[0].edge_cycle != port_effects[0] + 2 * place)
          fail($sformatf("split write: read at edge %0d, write took effect at %0d, planned %0d apart",
                         port_reads[0].edge_cycle, port_effects[0], 2 * place));
        port_expect(0, place <= 0 ? old_value : new_value,
                    $sformatf("address lag %0d, data lag %0d, read %0d edges from the write", lags[i][0],
                              lags[i][1], place));
      end
  endtask

  // A second write and read offered while the first is outstanding, with
  // bready and rready held low for 0 to 3 edges
  task automatic port_queued();
    int          first_word;
    int          second_word;
    logic [7:0]  address;
    logic [31:0] data [4];
    logic [31:0] values [4];
    logic [31:0] second_value;
    for (int stall = 0; stall <= 3; stall++) begin
      first_word = random_range(1, 5);
      second_word = first_word == 5 ? 1 : first_word + 1;

      // two writes to one register, then one to the next
      values[0] = port_now(8'(4 * first_word));
      for (int i = 0; i < 3; i++) begin
        address = 8'(4 * (i < 2 ? first_word : second_word) + random_range(0, 3));
        data[i] = random32();
        plan_write(address, data[i], 4'hf, 0, 0);
        port_response_waits.push_back(stall);
      end
      values[1] = port_merged(8'(4 * first_word), values[0], data[0], 4'hf);
      values[2] = port_merged(8'(4 * first_word), values[1], data[1], 4'hf);
      second_value = port_now(8'(4 * second_word));
      values[3] = port_merged(8'(4 * second_word), second_value, data[2], 4'hf);

      // three reads of the first register from the same edge on
      for (int i = 0; i < 3; i++) begin
        plan_read(8'(4 * first_word + random_range(0, 3)), 0);
        port_answer_waits.push_back(stall);
      end
      plan_read(8'(4 * second_word), 0);
      port_answer_waits.push_back(0);
      port_run();

      if (port_effects.size() != 3 || port_responses.size() != 3 || port_reads.size() != 4) begin
        fail("queued requests: request lost");
        continue;
      end
      for (int i = 0; i < 3; i++) begin
        if (port_responses[i] != port_effects[i] + 2 + 2 * stall)
          fail($sformatf("queued write %0d: response taken at edge %0d, write at %0d, bready low %0d edges", i,
                         port_responses[i], port_effects[i], stall));
        if (i > 0 && port_effects[i] != port_responses[i - 1] + 2)
          fail($sformatf("queued write %0d: accepted at edge %0d, previous response taken at %0d", i,
                         port_effects[i], port_responses[i - 1]));
      end
      for (int i = 1; i < 4; i++)
        if (port_reads[i].edge_cycle != port_reads[i - 1].answer_cycle + 2)
          fail($sformatf("queued read %0d: accepted at edge %0d, previous data taken at %0d", i,
                         port_reads[i].edge_cycle, port_reads[i - 1].answer_cycle));

      // each read returns the register as it stood at its own edge
      for (int i = 0; i < 3; i++)
        port_expect(i, port_reads[i].edge_cycle > port_effects[1] ? values[2]
                       : port_reads[i].edge_cycle > port_effects[0] ? values[1] : values[0],
                    $sformatf("queued read %0d", i));
      port_expect(3, port_reads[3].edge_cycle > port_effects[2] ? values[3] : second_value,
                  "queued read of the second register");
    end
  endtask

  // A write and a read of one register at the same edge read the old
  // value, and a read at the next edge the new one, for every word
  task automatic port_meeting();
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] old_value;
    logic [31:0] new_value;
    for (int word = 0; word < 10; word++)
      for (int place = 0; place <= 1; place++) begin
        address = 8'(4 * word + random_range(0, 3));
        data = random32();
        strobe = 4'(random_range(1, 15));
        old_value = port_now(address);
        new_value = port_merged(address, old_value, data, strobe);
        plan_write(address, data, strobe, 0, 0);
        plan_read(8'(4 * word + random_range(0, 3)), place);
        port_run();
        if (port_effects.size() != 1 || port_reads.size() != 1) begin
          fail("write and read: request lost");
          continue;
        end
        if (port_reads[0].edge_cycle != port_effects[0] + 2 * place)
          fail($sformatf("write and read of word %0d: read at edge %0d, write at %0d", word,
                         port_reads[0].edge_cycle, port_effects[0]));
        port_expect(0, place == 0 ? old_value : new_value,
                    $sformatf("word %0d, read %0s", word, place == 0 ? "at the write's edge" : "at the next edge"));
      end
  endtask

  // unlisted addresses read 0 and ignore writes
  task automatic port_unlisted();
    for (int a = 8'h20; a < 256; a++) begin
      plan_write(8'(a), random32(), 4'hf, 0, 0);
      plan_read(8'(a), 0);
    end
    for (int a = 0; a < 32; a++) plan_read(8'(a), 0);
    port_run();
    foreach (port_reads[i])
      if (port_reads[i].address >= 8'h20 && port_reads[i].value !== 32'h0)
        fail($sformatf("unlisted address 0x%02h read 0x%08h", port_reads[i].address, port_reads[i].value));
  endtask

  // back to back with bready and rready high: one write and one read
  // every second cycle, side by side
  task automatic port_rate();
    port_ready_pct = 100;
    for (int i = 0; i < 16; i++) begin
      plan_write(8'(4 * random_range(1, 5) + random_range(0, 3)), random32(), 4'(random32()), 0, 0);
      plan_read(8'(random32()), 0);
    end
    port_run();
    if (port_effects.size() != 16 || port_responses.size() != 16 || port_reads.size() != 16) begin
      fail("rate: request lost");
      return;
    end
    if (port_reads[0].edge_cycle != port_effects[0])
      fail($sformatf("rate: first read at edge %0d, first write at %0d", port_reads[0].edge_cycle, port_effects[0]));
    for (int i = 0; i < 16; i++) begin
      if (port_responses[i] != port_effects[i] + 2)
        fail($sformatf("rate: write %0d at edge %0d answered at %0d", i, port_effects[i], port_responses[i]));
      if (port_reads[i].answer_cycle != port_reads[i].edge_cycle + 2)
        fail($sformatf("rate: read %0d at edge %0d answered at %0d", i, port_reads[i].edge_cycle,
                       port_reads[i].answer_cycle));
      if (i > 0 && port_effects[i] != port_effects[i - 1] + 4)
        fail($sformatf("rate: write %0d at edge %0d, write %0d at %0d", i, port_effects[i], i - 1,
                       port_effects[i - 1]));
      if (i > 0 && port_reads[i].edge_cycle != port_reads[i - 1].edge_cycle + 4)
        fail($sformatf("rate: read %0d at edge %0d, read %0d at %0d", i, port_reads[i].edge_cycle, i - 1,
                       port_reads[i - 1].edge_cycle));
    end
    $display("axil_port: 16 writes and 16 reads from edge %0d to %0d", port_effects[0], port_reads[15].answer_cycle);
  endtask

  function automatic logic [7:0] port_random_address();
    if (random_range(0, 3) == 0) return 8'(random32());
    return 8'(4 * random_range(0, 7) + random_range(0, 3));
  endfunction

  function automatic int port_random_lag();
    return random_range(0, 1) == 0 ? 0 : random_range(1, 3);
  endfunction

  // random traffic on all channels, every value checked by the model
  task automatic port_random(input int count);
    port_ready_pct = 60;
    for (int i = 0; i < count; i++) begin
      plan_write(port_random_address(), random32(), 4'(random32()), port_random_lag(), port_random_lag());
      plan_read(port_random_address(), port_random_lag());
    end
    port_run();
    if (port_effects.size() != count || port_reads.size() != count)
      fail($sformatf("random: %0d writes and %0d reads answered of %0d", port_effects.size(), port_reads.size(),
                     count));
    port_ready_pct = 100;
  endtask

  task automatic run_axil_port();
    string names [12];
    cycle_limit = cycle + 40000;
    start_up(1'b0);
    port_reset_model();
    port_alias_on = register_value(8'h01) !== register_value(AddrId);
    port_check_on = 1'b1;

    port_unaligned();
    port_break_clear();
    port_split_writes();
    port_queued();
    port_meeting();
    port_unlisted();
    port_rate();
    port_random(500);

    // every case was reached
    names = '{"unaligned write", "unaligned read", "unlisted read", "address before data", "data before address",
              "write and read at one edge", "read at the next edge", "write address waited", "write data waited",
              "read address waited", "response stalled", "read data stalled"};
    foreach (names[i]) begin
      if (!port_coverage.exists(names[i])) fail($sformatf("case never reached: %s", names[i]));
      else $display("axil_port: %s %0d", names[i], port_coverage[names[i]]);
    end
  endtask

  //--------------------------------------------------------------------
  // BIST sweep
  //--------------------------------------------------------------------

  function automatic logic [63:0] sweep_mask();
    case (random_range(0, 7))
      0:       return 64'h0;
      1:       return 64'h1 << random_range(0, 63);
      2:       return ~64'h0;
      default: return random64();
    endcase
  endfunction

  // bist_access leaves a select 7 read unchecked, and it must return 0
  task automatic sweep_access(input int select, input int address, input bit write, input bit read,
                              input logic [63:0] data, input logic [63:0] mask);
    bist_access(select, address, write, read, data, mask);
    if (read && select == 7) bist_reads[bist_reads.size() - 1].mask = ~64'h0;
  endtask

  task automatic sweep_wait_read();
    repeat (5) tick();
    if (bist_dout === 64'h0) fail("BIST read returned 0, so the end of access cannot be seen");
  endtask

  task automatic run_bist_sweep();
    int ignored [8];
    cycle_limit = cycle + 30000;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) tick();
    started = 1'b1;
    axil_rst_n = 1'b1;
    bist_begin();
    bist_check_on = 1'b1;

    // whole words
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a++) sweep_access(s, a, 1'b1, 1'b0, random64(), ~64'h0);

    // This read's data must hold through all the writes that follow.
    sweep_access(6, 511, 1'b0, 1'b1, 64'h0, 64'h0);

    // masked writes from the top address down, a select 7 write at each
    for (int a = 511; a >= 0; a--) begin
      for (int s = 0; s < 7; s++) sweep_access(s, a, 1'b1, 1'b0, random64(), sweep_mask());
      sweep_access(7, a, 1'b1, 1'b0, random64(), ~64'h0);
    end

    // every word read back, with a select 7 read after every fourth
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a++) begin
        sweep_access(s, a, 1'b0, 1'b1, 64'h0, 64'h0);
        if (a % 4 == 3) sweep_access(7, random_range(0, 511), 1'b0, 1'b1, 64'h0, 64'h0);
      end

    // write then read in the next cycle, or both in one cycle
    for (int a = 0; a < 512; a++)
      for (int s = 0; s < 7; s++) begin
        if (a % 2 == 0) begin
          sweep_access(s, a, 1'b1, 1'b0, random64(), sweep_mask());
          sweep_access(s, a, 1'b0, 1'b1, 64'h0, 64'h0);
        end else begin
          sweep_access(s, a, 1'b1, 1'b1, random64(), sweep_mask());
        end
      end

    // access ends with bist_en
    sweep_wait_read();
    bist_end();
    if (bist_dout !== 64'h0) fail($sformatf("bist_dout %016h after bist_en fell", bist_dout));

    // access ends with the core reset, bist_en still high
    bist_begin();
    bist_check_on = 1'b1;
    sweep_access(4, 7, 1'b0, 1'b1, 64'h0, 64'h0);
    sweep_wait_read();
    bist_check_on = 1'b0;
    bist_reads.delete();
    bist_have_active = 1'b0;
    rst_n = 1'b1;
    repeat (8) tick();
    if (bist_dout !== 64'h0) fail($sformatf("bist_dout %016h after rst_n rose", bist_dout));

    // strobes with the core running change nothing
    foreach (ignored[i]) ignored[i] = random_range(0, 511);
    for (int s = 0; s < 8; s++)
      foreach (ignored[i]) begin
        bist_sel = 3'(s);
        bist_addr = 9'(ignored[i]);
        bist_din = random64();
        bist_bm = ~64'h0;
        bist_wen = 1'b1;
        bist_ren = random32() % 2 == 0;
        tick();
      end
    bist_idle();
    bist_en = 1'b0;
    rst_n = 1'b0;
    repeat (8) tick();
    bist_begin();
    bist_check_on = 1'b1;
    for (int s = 0; s < 7; s++)
      foreach (ignored[i]) sweep_access(s, ignored[i], 1'b0, 1'b1, 64'h0, 64'h0);
    bist_end();
  endtask
