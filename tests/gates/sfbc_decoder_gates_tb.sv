`timescale 1ns/1ps

// Rising edges passed by each clock gate cell, by instance path below dut
package gate_edges_pkg;

  int unsigned edges [string];

  // Drops the testbench's scope and the counter's own name, and the
  // backslashes and spaces of an escaped name in a flattened netlist, so
  // that u_front_gate.u_cell names the same gate in the RTL and the netlist.
  function automatic string gate_path(string scope);
    string path;
    int from;
    int to;
    from = 0;
    for (int i = 0; i + 4 < scope.len(); i++)
      if (scope.substr(i, i + 3) == "dut.") begin
        from = i + 4;
        break;
      end
    to = scope.len() - 1;
    for (int i = scope.len() - 1; i >= from; i--)
      if (scope[i] == ".") begin
        to = i - 1;
        break;
      end
    path = "";
    for (int i = from; i <= to; i++)
      if (scope[i] != "\\" && scope[i] != " ") path = {path, string'(scope[i])};
    return path;
  endfunction

endpackage

module gate_edge_counter (
  input logic gated_clk
);

  string path;

  initial begin
    path = gate_edges_pkg::gate_path($sformatf("%m"));
    gate_edges_pkg::edges[path] = 0;
  end

  always @(posedge gated_clk) gate_edges_pkg::edges[path]++;

endmodule

bind sg13g2_slgcp_1 gate_edge_counter u_edges (.gated_clk(GCLK));

// Testbench of sfbc_decoder that counts the edges of its clock gates, one run per +test=NAME
module sfbc_decoder_gates_tb;

  localparam int MaxBeats = 16384;
  localparam int MaxElements = 16384;
  localparam int MaxRows = 16;
  localparam int MaxSymbols = 64;
  localparam int StartCycles = 42;
  localparam int Drain = 64;
  localparam int IdleWindow = 256;
  localparam int ProgressLimit = 4000;

  // register map
  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrCellId = 8'h04;
  localparam logic [7:0] AddrCoeff = 8'h08;
  localparam logic [7:0] AddrModLo = 8'h0c;
  localparam logic [7:0] AddrModHi = 8'h10;
  localparam logic [7:0] AddrAlloc = 8'h14;
  localparam logic [7:0] AddrCommit = 8'h18;
  localparam logic [7:0] AddrStatus = 8'h1c;
  localparam logic [31:0] IdValue = 32'h5346_4243;

  // ports
  logic        clk;
  logic        axil_clk;
  logic        rst_n;
  logic        axil_rst_n;
  logic [63:0] s_axis_tdata;
  logic [16:0] s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [35:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;

  sfbc_decoder dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout)
  );

  // run control
  string  test_name;
  int     seed;
  int     errors;
  bit     started;
  longint cycle_limit;

  //--------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------

  // cycle numbers the latest rising edge of clk, and axil_clk rises with the even ones
  real    period_ns;
  real    high_ns;
  real    tick_ns;
  longint cycle;
  bit     axil_edge;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    axil_edge = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    tick_ns = high_ns / 2.0;
    forever begin
      #(period_ns - high_ns);
      cycle = cycle + 1;
      axil_edge = cycle[0] == 1'b0;
      clk = 1'b1;
      axil_clk = axil_edge;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The program acts a quarter period after each rising edge, once the
  // monitor has sampled it, and the stream driver at the falling edge.
  task automatic tick();
    @(posedge clk);
    #(tick_ns);
  endtask

  //--------------------------------------------------------------------
  // Random numbers and failures
  //--------------------------------------------------------------------

  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'({32'b0, random32()} % longint'(high - low + 1));
  endfunction

  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles", test_name, seed, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s edge %0d: %s", test_name, cycle, message);
    if (errors >= 20) finish_run();
  endtask

  //--------------------------------------------------------------------
  // Case
  //--------------------------------------------------------------------

  logic [83:0]  case_beats [MaxBeats];
  logic [59:0]  case_elements [MaxElements];
  logic [151:0] case_rows [MaxRows];
  logic [31:0]  case_counts [3];
  int           beat_count;
  int           element_count;
  string        case_name;

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: %scounts.hex missing", name, folder));
      finish_run();
    end
    $fclose(handle);
    case_counts[0] = 32'hffff_ffff;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[0] > MaxBeats || case_counts[1] > MaxElements || case_counts[2] > MaxRows) begin
      fail($sformatf("case %s: counts out of range", name));
      finish_run();
    end
    case_name = name;
    beat_count = int'(case_counts[0]);
    element_count = int'(case_counts[1]);

    // pad bits set, so that a short file shows
    for (int i = 0; i < MaxBeats; i++) case_beats[i] = {3'b111, 81'h0};
    for (int i = 0; i < MaxElements; i++) case_elements[i] = {3'b111, 57'h0};
    for (int i = 0; i < MaxRows; i++) case_rows[i] = {120'h0, 32'hffff_ffff};
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_elements);
    $readmemh({folder, "settings.hex"}, case_rows);
    for (int i = 0; i < beat_count; i++)
      if (case_beats[i][83:81] != 3'b0) begin
        fail($sformatf("case %s: beats.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    for (int i = 0; i < element_count; i++)
      if (case_elements[i][59:57] != 3'b0) begin
        fail($sformatf("case %s: expect.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    for (int i = 0; i < int'(case_counts[2]); i++)
      if (case_rows[i][31:25] != 7'b0) begin
        fail($sformatf("case %s: settings.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    if ((beat_count < MaxBeats && case_beats[beat_count][83:81] != 3'b111)
        || (element_count < MaxElements && case_elements[element_count][59:57] != 3'b111))
      fail($sformatf("case %s: more lines than counts.hex gives", name));
  endtask

  function automatic int beat_symbol(logic [83:0] beat);
    return int'(beat[80:73]);
  endfunction

  function automatic int beat_subcarrier(logic [83:0] beat);
    return int'(beat[72:64]);
  endfunction

  function automatic bit is_reference(int symbol);
    return symbol % 14 == 0 || symbol % 14 == 4 || symbol % 14 == 7 || symbol % 14 == 11;
  endfunction

  // n of the reference symbol that closes the release of data symbol n
  function automatic int closing_symbol(int symbol);
    int l;
    l = symbol % 14;
    if (l >= 1 && l <= 4) return symbol - l + 4;
    if (l >= 5 && l <= 7) return symbol - l + 7;
    if (l >= 8 && l <= 11) return symbol - l + 11;
    return (symbol - l + 14) % 140;
  endfunction

  //--------------------------------------------------------------------
  // Monitor
  //--------------------------------------------------------------------

  int          in_accepted;
  int          in_limit;
  bit          in_taken;
  int          out_count;
  longint      last_beat_edge;
  longint      last_element_edge;
  longint      element_edge [MaxElements];
  longint      beat_edge [MaxBeats];

  // register port
  logic [31:0] registers [8];
  bit          aw_held;
  bit          w_held;
  logic [7:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  longint      aw_edge;
  longint      w_edge;
  longint      ar_edge;
  longint      write_edge;
  bit          write_due;
  bit          read_open;
  bit          read_known;
  logic [7:0]  read_address;
  logic [31:0] read_expected;
  logic [31:0] last_read_value;
  int          responses;
  int          answers;

  function automatic logic [31:0] field_mask(int word);
    case (word)
      1:       return 32'h0000_01ff;
      2:       return 32'h0000_003f;
      3:       return 32'hffff_ffff;
      4:       return 32'h0003_ffff;
      5:       return 32'h01ff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  task automatic reset_register_model();
    registers = '{IdValue, 32'd0, 32'd16, 32'd0, 32'd0, 32'h01ff_ffff, 32'd0, 32'd0};
    aw_held = 1'b0;
    w_held = 1'b0;
    write_due = 1'b0;
    read_open = 1'b0;
  endtask

  task automatic watch_stream();
    logic [59:0] item;
    if (s_axis_tvalid && s_axis_tready) begin
      if (in_accepted < MaxBeats) beat_edge[in_accepted] = cycle;
      in_accepted++;
      in_taken = 1'b1;
      last_beat_edge = cycle;
    end else begin
      in_taken = 1'b0;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_count >= element_count) begin
        fail($sformatf("element %0d beyond the %0d of case %s", out_count, element_count, case_name));
      end else begin
        item = case_elements[out_count];
        element_edge[out_count] = cycle;
        if (item[56] !== m_axis_tlast || item[52:36] !== m_axis_tuser || item[35:0] !== m_axis_tdata)
          fail($sformatf({"case %s element %0d: expected tlast %0b symbol %0d subcarrier %0d llr %09h, ",
                          "seen tlast %0b symbol %0d subcarrier %0d llr %09h"},
                         case_name, out_count, item[56], item[52:45], item[44:36], item[35:0], m_axis_tlast,
                         m_axis_tuser[16:9], m_axis_tuser[8:0], m_axis_tdata));
      end
      out_count++;
      last_element_edge = cycle;
    end
    if ($isunknown({s_axis_tready, m_axis_tvalid})) fail("stream valid or ready unknown");
  endtask

  // one axil_clk edge
  task automatic watch_registers();
    if (s_axil_rvalid && s_axil_rready) begin
      if (!read_open) begin
        fail("read data without a read");
      end else begin
        if (s_axil_rresp != 2'd0) fail($sformatf("rresp %0d", s_axil_rresp));
        if (read_known && s_axil_rdata !== read_expected)
          fail($sformatf("read of 0x%02h accepted at edge %0d: expected 0x%08h, seen 0x%08h", read_address, ar_edge,
                         read_expected, s_axil_rdata));
        last_read_value = s_axil_rdata;
        answers++;
        read_open = 1'b0;
      end
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_open = 1'b1;
      read_address = s_axil_araddr;
      read_known = s_axil_araddr < 8'h1c || s_axil_araddr >= 8'h20;
      read_expected = s_axil_araddr >= 8'h20 ? 32'h0 : registers[s_axil_araddr[4:2]];
      ar_edge = cycle;
    end

    if (s_axil_bvalid && s_axil_bready) begin
      if (!write_due) begin
        fail("write response without a write");
      end else begin
        if (s_axil_bresp != 2'd0) fail($sformatf("bresp %0d", s_axil_bresp));
        responses++;
        write_due = 1'b0;
      end
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_held = 1'b1;
      aw_address = s_axil_awaddr;
      aw_edge = cycle;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_held = 1'b1;
      w_data = s_axil_wdata;
      w_strobe = s_axil_wstrb;
      w_edge = cycle;
    end
    if (aw_held && w_held) begin
      if (aw_address[7:2] >= 6'd1 && aw_address[7:2] <= 6'd5)
        registers[aw_address[4:2]] = merge(registers[aw_address[4:2]], w_data, w_strobe)
                                     & field_mask(int'(aw_address[7:2]));
      aw_held = 1'b0;
      w_held = 1'b0;
      write_due = 1'b1;
      write_edge = cycle;
    end
  endtask

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d of %0d beats accepted, %0d of %0d elements", in_accepted, beat_count, out_count,
                     element_count));
      finish_run();
    end
    if (started) begin
      watch_stream();
      if (axil_edge) watch_registers();
    end
  end

  //--------------------------------------------------------------------
  // Stream driver
  //--------------------------------------------------------------------

  // Beats go back to back up to the limit that the program sets.
  always @(negedge clk) begin
    logic [83:0] beat;
    if (s_axis_tvalid && !in_taken) begin
      // offered beat waits for tready
    end else if (in_accepted < in_limit) begin
      beat = case_beats[in_accepted];
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beat[80:64];
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[72:64] == 9'd299;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {random32(), random32()};
      s_axis_tuser = 17'(random32());
      s_axis_tlast = 1'b0;
    end
  end

  //--------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    int target;
    longint start;
    target = responses + 1;
    start = cycle;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid || responses < target) begin
      tick();
      if (axil_edge && aw_edge == cycle) s_axil_awvalid = 1'b0;
      if (axil_edge && w_edge == cycle) s_axil_wvalid = 1'b0;
      if (cycle - start > 40) begin
        fail($sformatf("write of 0x%02h not completed within 40 cycles", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int target;
    longint start;
    target = answers + 1;
    start = cycle;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid || answers < target) begin
      tick();
      if (axil_edge && ar_edge == cycle) s_axil_arvalid = 1'b0;
      if (cycle - start > 40) begin
        fail($sformatf("read of 0x%02h not completed within 40 cycles", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    data = last_read_value;
  endtask

  task automatic read_registers();
    logic [31:0] data;
    for (int word = 0; word < 7; word++) axil_read(AddrId + 8'(4 * word), data);
  endtask

  task automatic write_row(input logic [151:0] row);
    axil_write(AddrCellId, {23'b0, row[112:104]});
    axil_write(AddrCoeff, {26'b0, row[101:96]});
    axil_write(AddrModLo, row[63:32]);
    axil_write(AddrModHi, {14'b0, row[81:64]});
    axil_write(AddrAlloc, {7'b0, row[24:0]});
    axil_write(AddrCommit, 32'h1);
  endtask

  //--------------------------------------------------------------------
  // Gate counts
  //--------------------------------------------------------------------

  typedef int unsigned count_table_t [string];

  string region_gates [4] = '{"u_front_gate.u_cell", "u_memory_gate.u_cell", "u_back_gate.u_cell",
                              "u_bist_gate.u_cell"};
  string weight_gates [8] = '{"u_smoother.u_link_0_i.u_weight_gate.u_cell",
                              "u_smoother.u_link_0_q.u_weight_gate.u_cell",
                              "u_smoother.u_link_1_i.u_weight_gate.u_cell",
                              "u_smoother.u_link_1_q.u_weight_gate.u_cell",
                              "u_smoother.u_link_2_i.u_weight_gate.u_cell",
                              "u_smoother.u_link_2_q.u_weight_gate.u_cell",
                              "u_smoother.u_link_3_i.u_weight_gate.u_cell",
                              "u_smoother.u_link_3_q.u_weight_gate.u_cell"};

  // A gate that the counters did not find is a failure, not a zero.
  task automatic check_gates_found();
    int found;
    found = 0;
    foreach (gate_edges_pkg::edges[name]) found++;
    $display("%0d clock gates counted", found);
    foreach (region_gates[i])
      if (!gate_edges_pkg::edges.exists(region_gates[i])) fail($sformatf("clock gate %s not found", region_gates[i]));
    foreach (weight_gates[i])
      if (!gate_edges_pkg::edges.exists(weight_gates[i])) fail($sformatf("clock gate %s not found", weight_gates[i]));
    if (errors > 0) finish_run();
  endtask

  function automatic count_table_t snapshot();
    return gate_edges_pkg::edges;
  endfunction

  function automatic int unsigned passed(count_table_t opening, count_table_t closing, string name);
    return closing[name] - opening[name];
  endfunction

  // No gate may pass an edge while the block waits.
  task automatic idle_window(input string where);
    count_table_t opening;
    count_table_t closing;
    int gates_open;
    opening = snapshot();
    repeat (IdleWindow) tick();
    closing = snapshot();
    gates_open = 0;
    foreach (closing[name])
      if (passed(opening, closing, name) != 0) begin
        gates_open++;
        if (gates_open <= 6)
          fail($sformatf("idle window %s: %s passed %0d of %0d edges", where, name, passed(opening, closing, name),
                         IdleWindow));
      end
    if (gates_open > 6) fail($sformatf("idle window %s: %0d gates passed edges", where, gates_open));
  endtask

  //--------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------

  // power-up, both resets low from time zero and released so that the next
  // edge is an axil_clk edge
  task automatic start_up();
    repeat (8) tick();
    started = 1'b1;
    while (cycle % 2 == 0) tick();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    reset_register_model();
    repeat (8) tick();
  endtask

  // all beats up to the limit in and the count of elements out
  task automatic wait_elements(input int count);
    longint last_progress;
    int last_in;
    int last_out;
    last_progress = cycle;
    last_in = in_accepted;
    last_out = out_count;
    while (in_accepted < in_limit || out_count < count) begin
      tick();
      if (in_accepted != last_in || out_count != last_out) begin
        last_progress = cycle;
        last_in = in_accepted;
        last_out = out_count;
      end
      if (cycle - last_progress > ProgressLimit) begin
        fail($sformatf("case %s stalled: %0d of %0d beats accepted, %0d of %0d elements", case_name, in_accepted,
                       in_limit, out_count, count));
        finish_run();
      end
    end
  endtask

  // The workload case symbol by symbol. After each symbol and the release
  // that it closes, the block drains and then waits, and no gate may pass
  // an edge in the wait. Inside each symbol the weight gate of every
  // recursion passes one edge, at pilot 0 of its port, if the symbol is a
  // reference symbol, and none otherwise. Each release offers its first
  // element exactly StartCycles after its closing symbol's last pilot.
  task automatic run_gates();
    int symbols;
    int symbol;
    int next_row;
    int last_pilot;
    int elements_due [MaxSymbols];
    int first_element [MaxSymbols];
    int closed_by;
    count_table_t opening;
    count_table_t closing;
    cycle_limit = 100000;
    start_up();
    check_gates_found();
    load_case("workload");
    symbols = beat_count / 300;
    if (beat_count % 300 != 0 || symbols > MaxSymbols || beat_symbol(case_beats[0]) != 0
        || beat_subcarrier(case_beats[0]) != 0 || int'(case_rows[0][151:120]) != 0)
      fail("case workload: not whole symbols from symbol 0, subcarrier 0");

    // elements out once each symbol is in
    for (int j = 0; j < symbols; j++) begin
      elements_due[j] = 0;
      first_element[j] = -1;
    end
    for (int e = 0; e < element_count; e++) begin
      closed_by = closing_symbol(int'(case_elements[e][52:45]));
      for (int j = 0; j < symbols; j++)
        if (beat_symbol(case_beats[300 * j]) == closed_by) begin
          if (first_element[j] < 0) first_element[j] = e;
          for (int later = j; later < symbols; later++) elements_due[later] = e + 1;
          break;
        end
    end

    next_row = 0;
    for (int j = 0; j < symbols; j++) begin
      symbol = beat_symbol(case_beats[300 * j]);

      // settings committed in the wait before their symbol 0
      if (next_row < int'(case_counts[2]) && int'(case_rows[next_row][151:120]) == 300 * j) begin
        write_row(case_rows[next_row]);
        next_row++;
        repeat (Drain) tick();
        idle_window($sformatf("after the commit for symbol %0d", symbol));
      end

      opening = snapshot();
      in_limit = 300 * (j + 1);
      wait_elements(elements_due[j]);
      while (cycle - last_beat_edge < Drain || cycle - last_element_edge < Drain) tick();
      closing = snapshot();
      foreach (weight_gates[i])
        if (passed(opening, closing, weight_gates[i]) != (is_reference(symbol) ? 1 : 0))
          fail($sformatf("symbol %0d: %s passed %0d edges, expected %0d", symbol, weight_gates[i],
                         passed(opening, closing, weight_gates[i]), is_reference(symbol) ? 1 : 0));

      // the release that this symbol closes
      if (first_element[j] >= 0) begin
        if (case_elements[first_element[j]][44:36] != 9'd0)
          fail($sformatf("case %s: the release closed by symbol %0d does not send subcarrier 0 first", case_name,
                         symbol));
        last_pilot = 300 * j + 297 + int'(case_rows[next_row - 1][112:104]) % 3;
        if (element_edge[first_element[j]] - beat_edge[last_pilot] != StartCycles)
          fail($sformatf("release closed by symbol %0d: first element at edge %0d, %0d after the last pilot, not %0d",
                         symbol, element_edge[first_element[j]], element_edge[first_element[j]] - beat_edge[last_pilot],
                         StartCycles));
      end
      idle_window($sformatf("after symbol %0d", symbol));
    end
    if (next_row != int'(case_counts[2])) fail($sformatf("case %s: %0d of %0d settings rows used", case_name, next_row,
                                                        case_counts[2]));
    if (out_count != element_count)
      fail($sformatf("case %s: %0d of %0d elements", case_name, out_count, element_count));
    read_registers();
    $display("gates: %0d symbols, %0d elements, %0d idle windows of %0d cycles", symbols, out_count,
             symbols + int'(case_counts[2]), IdleWindow);
  endtask

  // In test mode the register file leaves reset from its port, while the
  // gates' reset term lasts two more axil_clk edges. A write presented in
  // the first cycle after the reset is taken at the second of those edges,
  // and must still change only the lanes that it strobes. Every holding
  // register gets every strobe pattern, each after its own reset.
  task automatic run_test_mode();
    longint released;
    cycle_limit = 20000;
    test_mode = 1'b1;
    start_up();
    for (int word = 1; word <= 5; word++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        while (cycle % 2 == 1) tick();
        axil_rst_n = 1'b0;
        repeat (4) tick();
        axil_rst_n = 1'b1;
        released = cycle;
        reset_register_model();
        axil_write(8'(4 * word), random32(), 4'(strobe));
        if (write_edge != released + 4)
          fail($sformatf("write of 0x%02h after the reset sampled low up to edge %0d taken at edge %0d, due at %0d",
                         4 * word, released, write_edge, released + 4));
        read_registers();
      end
    test_mode = 1'b0;
  endtask

  //--------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------

  initial begin
    errors = 0;
    started = 1'b0;
    cycle_limit = 100000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "gates";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17) ^ 64'(seed);
    repeat (8) void'(random32());

    // idle inputs, both resets low from time zero
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 17'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 8'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    bist_en = 1'b0;
    bist_sel = 3'd7;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;

    // bench state
    case_name = "none";
    beat_count = 0;
    element_count = 0;
    in_accepted = 0;
    in_limit = 0;
    in_taken = 1'b0;
    out_count = 0;
    last_beat_edge = 0;
    last_element_edge = 0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    write_edge = -1;
    responses = 0;
    answers = 0;
    last_read_value = 32'd0;
    reset_register_model();

    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "gates":     run_gates();
      "test_mode": run_test_mode();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
