`timescale 1ns/1ps

// Testbench of sfbc_decoder with the stream at the air interface's pace, one run per +test=NAME
module sfbc_decoder_pace_tb;

  localparam int MaxBeats = 16384;
  localparam int MaxElements = 16384;
  localparam int MaxRows = 16;
  localparam int IdleCycles = 2000;
  localparam int ProgressLimit = 6000;
  localparam longint Open = 64'h3fff_ffff_ffff_ffff;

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

  // After both resets the read at edge 3 can come before or after the
  // first symbol 0 sets SYNCED, so only the other bits are known there.
  localparam logic [31:0] SyncedMask = ~32'h2;

  typedef enum int {ExpectNone, ExpectExact, ExpectPrefix} expect_t;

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

  // Minimum reset lengths of the specification, section "Resets", rst_n in
  // clk cycles and axil_rst_n in axil_clk cycles
  int core_reset_cycles;
  int axil_reset_cycles;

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
  // monitor has sampled it, and the stream drivers at the falling edge.
  task automatic tick();
    @(posedge clk);
    #(tick_ns);
  endtask

  function automatic longint next_axil_edge();
    return (cycle + 1) % 2 == 0 ? cycle + 1 : cycle + 2;
  endfunction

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

  function automatic logic [63:0] random64();
    return {random32(), random32()};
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
  // Cases
  //--------------------------------------------------------------------

  logic [83:0]  case_beats [MaxBeats];
  logic [59:0]  case_elements [MaxElements];
  logic [151:0] case_rows [MaxRows];
  logic [31:0]  case_counts [3];
  int           case_beat_count;
  int           case_element_count;
  int           case_row_count;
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
    case_beat_count = int'(case_counts[0]);
    case_element_count = int'(case_counts[1]);
    case_row_count = int'(case_counts[2]);

    // pad bits set, so that a short file shows
    for (int i = 0; i < MaxBeats; i++) case_beats[i] = {3'b111, 81'h0};
    for (int i = 0; i < MaxElements; i++) case_elements[i] = {3'b111, 57'h0};
    for (int i = 0; i < MaxRows; i++) case_rows[i] = {120'h0, 32'hffff_ffff};
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_elements);
    $readmemh({folder, "settings.hex"}, case_rows);
    for (int i = 0; i < case_beat_count; i++)
      if (case_beats[i][83:81] != 3'b0) begin
        fail($sformatf("case %s: beats.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    for (int i = 0; i < case_element_count; i++)
      if (case_elements[i][59:57] != 3'b0) begin
        fail($sformatf("case %s: expect.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    for (int i = 0; i < case_row_count; i++)
      if (case_rows[i][31:25] != 7'b0) begin
        fail($sformatf("case %s: settings.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    if ((case_beat_count < MaxBeats && case_beats[case_beat_count][83:81] != 3'b111)
        || (case_element_count < MaxElements && case_elements[case_element_count][59:57] != 3'b111))
      fail($sformatf("case %s: more lines than counts.hex gives", name));
    $display("case %s: %0d beats, %0d elements, %0d settings rows", name, case_beat_count, case_element_count,
             case_row_count);
  endtask

  function automatic int beat_symbol(logic [83:0] beat);
    return int'(beat[80:73]);
  endfunction

  function automatic int beat_subcarrier(logic [83:0] beat);
    return int'(beat[72:64]);
  endfunction

  // the row of another case, without loading it
  task automatic other_row(input string name, input int index, output logic [151:0] row);
    logic [151:0] table_rows [MaxRows];
    for (int i = 0; i < MaxRows; i++) table_rows[i] = {120'h0, 32'hffff_ffff};
    $readmemh({"tests/cases/", name, "/settings.hex"}, table_rows);
    row = table_rows[index];
    if (row[31:25] != 7'b0) fail($sformatf("case %s: settings row %0d missing or malformed", name, index));
  endtask

  //--------------------------------------------------------------------
  // Stream plan
  //--------------------------------------------------------------------

  logic [83:0]  stream [MaxBeats];
  int           stream_gap [MaxBeats];
  longint       stream_edge [MaxBeats];
  int           stream_count;
  logic [59:0]  expect_list [MaxElements];
  int           expect_count;
  expect_t      expect_mode;
  logic [151:0] row_value [MaxRows];
  int           row_index [MaxRows];
  int           row_count;

  // Beats first_beat on and elements first_element on of the loaded case,
  // with the settings rows whose symbol 0 lies among those beats
  task automatic take_stream(input int first_beat, input int beats, input int first_element, input int elements);
    int beat;
    if (first_beat + beats > case_beat_count || first_element + elements > case_element_count) begin
      fail($sformatf("bench plan: case %s has no beats %0d to %0d or elements %0d to %0d", case_name, first_beat,
                     first_beat + beats - 1, first_element, first_element + elements - 1));
      finish_run();
    end
    stream_count = beats;
    for (int i = 0; i < beats; i++) begin
      stream[i] = case_beats[first_beat + i];
      stream_gap[i] = 0;
    end
    expect_count = elements;
    for (int i = 0; i < elements; i++) expect_list[i] = case_elements[first_element + i];
    row_count = 0;
    for (int r = 0; r < case_row_count; r++) begin
      beat = int'(case_rows[r][151:120]);
      if (beat >= first_beat && beat < first_beat + beats) begin
        row_value[row_count] = case_rows[r];
        row_index[row_count] = beat - first_beat;
        row_count++;
      end
    end
  endtask

  // Beats ahead of the stream that the input must discard after a reset.
  // None starts a subframe (subcarrier 0 of symbol 0), and some are out of range.
  task automatic lead_beats(input int count);
    logic [83:0] beat;
    for (int i = stream_count - 1; i >= 0; i--) begin
      stream[i + count] = stream[i];
      stream_gap[i + count] = stream_gap[i];
    end
    for (int i = 0; i < count; i++) begin
      beat = case_beats[random_range(0, case_beat_count - 1)];
      if (beat_subcarrier(beat) == 0) beat[72:64] = 9'(random_range(1, 299));
      if (random_range(0, 2) == 0) beat[80:73] = 8'd140;
      stream[i] = beat;
      stream_gap[i] = 0;
    end
    stream_count += count;
    for (int r = 0; r < row_count; r++) row_index[r] += count;
  endtask

  // at least IdleCycles without a beat before every symbol
  task automatic pace_gaps(input int spread);
    for (int i = 1; i < stream_count; i++)
      if (beat_subcarrier(stream[i]) == 0) stream_gap[i] = IdleCycles + random_range(0, spread);
  endtask

  // One stop of at least IdleCycles inside every symbol, and one before
  // every symbol 0, so after symbol 13. Symbol 0 stops after subcarrier 0,
  // which starts the settings copy. Reference symbols stop before their
  // deciding last beat or the beat before it, other symbols anywhere.
  task automatic stop_gaps(input int spread);
    int symbol;
    int position;
    int references;
    references = 0;
    position = -1;
    for (int i = 0; i < stream_count; i++) begin
      symbol = beat_symbol(stream[i]) % 14;
      if (beat_subcarrier(stream[i]) == 0) begin
        if (i > 0 && symbol == 0) stream_gap[i] = IdleCycles + random_range(0, spread);
        if (symbol == 0) begin
          position = 1;
        end else if (symbol == 4 || symbol == 7 || symbol == 11) begin
          references++;
          position = references % 3 == 0 ? random_range(1, 297) : references % 3 == 1 ? 299 : 298;
        end else begin
          position = random_range(1, 299);
        end
      end else if (beat_subcarrier(stream[i]) == position) begin
        stream_gap[i] = IdleCycles + random_range(0, spread);
      end
    end
  endtask

  //--------------------------------------------------------------------
  // Monitor
  //--------------------------------------------------------------------

  // input
  int     in_accepted;
  int     in_limit;
  bit     in_taken;
  bit     in_flush;
  bit     in_noise;
  longint in_held;
  longint in_idle;
  bit     stall_check;

  // output
  int     out_count;
  bit     out_random;
  bit     release_open;
  bit     continuity_check;
  int     release_count;

  // previous samples
  bit          prev_m_valid;
  bit          prev_m_ready;
  logic [35:0] prev_m_data;
  logic [16:0] prev_m_user;
  bit          prev_m_last;
  bit          prev_s_valid;
  bit          prev_s_ready;

  // resets, newest sample in bit 0
  logic [15:0] core_low;
  logic [15:0] axil_low;
  logic [7:0]  bist_low;
  longint      core_window_from;
  longint      core_window_to;
  longint      axil_window_from;
  longint      axil_window_to;

  // register port and its model
  logic [31:0] registers [8];
  bit          aw_held;
  bit          w_held;
  logic [7:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  longint      aw_edge;
  longint      w_edge;
  longint      ar_edge;
  bit          write_due;
  longint      write_due_edge;
  bit          read_open;
  longint      read_due_edge;
  logic [7:0]  read_address;
  bit          read_known;
  logic [31:0] read_expected;
  logic [31:0] last_read_value;
  int          responses;
  int          answers;

  // BIST model
  typedef struct {
    longint      edge_cycle;
    logic [63:0] value;
    logic [63:0] mask;
  } bist_read_t;

  bist_read_t  bist_reads [$];
  bist_read_t  bist_current;
  bit          bist_has_current;
  bit          bist_check;
  bit          bist_noise;
  logic [63:0] bist_memory [7][512];
  logic [63:0] bist_known [7][512];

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

  // STATUS depends on the core, so the program checks it where it knows it
  function automatic logic [32:0] register_value(logic [7:0] address);
    if (address >= 8'h20) return {1'b1, 32'h0};
    if (address[7:2] == 6'd7) return {1'b0, 32'h0};
    return {1'b1, registers[address[4:2]]};
  endfunction

  task automatic reset_register_model();
    registers = '{IdValue, 32'd0, 32'd16, 32'd0, 32'd0, 32'h01ff_ffff, 32'd0, 32'd0};
    aw_held = 1'b0;
    w_held = 1'b0;
    write_due = 1'b0;
    read_open = 1'b0;
  endtask

  task automatic watch_input();
    if (s_axis_tvalid && s_axis_tready) begin
      if (in_accepted < MaxBeats) stream_edge[in_accepted] = cycle;
      in_accepted++;
      in_taken = 1'b1;
    end else begin
      in_taken = 1'b0;
      if (s_axis_tvalid) begin
        in_held++;
        if (stall_check && !(|core_low[7:0]))
          fail($sformatf("beat %0d of case %s offered and not taken, with the output always ready", in_accepted,
                         case_name));
      end else begin
        in_idle++;
      end
    end
  endtask

  task automatic take_element();
    logic [59:0] item;
    string seen;
    seen = $sformatf("tlast %0b symbol %0d subcarrier %0d llr %09h", m_axis_tlast, m_axis_tuser[16:9],
                     m_axis_tuser[8:0], m_axis_tdata);
    if (expect_mode == ExpectNone) begin
      fail($sformatf("element where none is due: %s", seen));
    end else if (out_count >= expect_count) begin
      fail($sformatf("element %0d beyond the %0d of case %s: %s", out_count, expect_count, case_name, seen));
    end else begin
      item = expect_list[out_count];
      if (item[56] !== m_axis_tlast || item[52:36] !== m_axis_tuser || item[35:0] !== m_axis_tdata)
        fail($sformatf("case %s element %0d: expected tlast %0b symbol %0d subcarrier %0d llr %09h, seen %s",
                       case_name, out_count, item[56], item[52:45], item[44:36], item[35:0], seen));
    end
    out_count++;
    release_open = !m_axis_tlast;
    if (m_axis_tlast) release_count++;
  endtask

  task automatic watch_output();
    if (m_axis_tvalid && m_axis_tready) begin
      take_element();
    end else if (continuity_check && release_open && m_axis_tready && !m_axis_tvalid) begin
      fail($sformatf("no element in a cycle inside a release, after element %0d of case %s", out_count - 1,
                     case_name));
      release_open = 1'b0;
    end
  endtask

  task automatic watch_rules();
    if (!(|core_low[9:0])) begin
      if (prev_m_valid && !prev_m_ready
          && !(m_axis_tvalid && m_axis_tdata == prev_m_data && m_axis_tuser == prev_m_user
               && m_axis_tlast == prev_m_last))
        fail("m_axis element changed or withdrawn before it was taken");
      if (prev_s_ready && !prev_s_valid && !s_axis_tready) fail("s_axis_tready withdrawn while no beat was offered");
      if ($isunknown({s_axis_tready, m_axis_tvalid})) fail("stream valid or ready unknown");
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) fail("m_axis element unknown");
    end
    if (cycle >= core_window_from && cycle <= core_window_to && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("core in reset, but s_axis_tready %0b m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
  endtask

  task automatic watch_bist();
    while (bist_reads.size() > 0 && bist_reads[0].edge_cycle <= cycle - 4) begin
      bist_current = bist_reads.pop_front();
      bist_has_current = 1'b1;
    end
    if (bist_check && bist_has_current && ((bist_dout ^ bist_current.value) & bist_current.mask) != 64'd0)
      fail($sformatf("bist_dout %016h, expected %016h (mask %016h) for the read at edge %0d", bist_dout,
                     bist_current.value, bist_current.mask, bist_current.edge_cycle));
    if ((bist_low[3:0] == 4'hf || core_low[5:0] == 6'd0) && bist_dout !== 64'd0)
      fail($sformatf("bist_dout %016h outside BIST access", bist_dout));
  endtask

  task automatic apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int word;
    word = int'(address[7:2]);
    if (word >= 1 && word <= 5) registers[word] = merge(registers[word], data, strobe) & field_mask(word);
  endtask

  // one axil_clk edge
  task automatic watch_registers();
    logic [32:0] value;
    bit quiet;
    quiet = !(|axil_low[5:0]);

    // read data, then a new read address
    if (s_axil_rvalid && s_axil_rready) begin
      if (!read_open) begin
        if (quiet) fail("read data without a read");
      end else begin
        if (s_axil_rresp != 2'd0) fail($sformatf("rresp %0d", s_axil_rresp));
        if (read_known && s_axil_rdata !== read_expected)
          fail($sformatf("read of 0x%02h accepted at edge %0d: expected 0x%08h, seen 0x%08h", read_address, ar_edge,
                         read_expected, s_axil_rdata));
        last_read_value = s_axil_rdata;
        answers++;
        read_open = 1'b0;
      end
    end else if (read_open && cycle >= read_due_edge) begin
      fail($sformatf("no read data for the read accepted at edge %0d", ar_edge));
      read_open = 1'b0;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      value = register_value(s_axil_araddr);
      read_open = 1'b1;
      read_address = s_axil_araddr;
      read_known = value[32];
      read_expected = value[31:0];
      ar_edge = cycle;
      read_due_edge = cycle + 2;
    end

    // write address and data in either order, then the response
    if (s_axil_bvalid && s_axil_bready) begin
      if (!write_due) begin
        if (quiet) fail("write response without a write");
      end else begin
        if (s_axil_bresp != 2'd0) fail($sformatf("bresp %0d", s_axil_bresp));
        responses++;
        write_due = 1'b0;
      end
    end else if (write_due && cycle >= write_due_edge) begin
      fail("no write response in the cycle after the write");
      write_due = 1'b0;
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
      apply_write(aw_address, w_data, w_strobe);
      aw_held = 1'b0;
      w_held = 1'b0;
      write_due = 1'b1;
      write_due_edge = cycle + 2;
    end

    if (quiet && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("AXI4-Lite ready or valid unknown");
    if (cycle >= axil_window_from && cycle <= axil_window_to
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("register file in reset, but a ready or valid is high");
  endtask

  always @(posedge clk) begin
    core_low = {core_low[14:0], !rst_n};
    if (axil_edge) axil_low = {axil_low[14:0], !axil_rst_n};
    bist_low = {bist_low[6:0], !bist_en};
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d of %0d beats accepted, %0d of %0d elements of case %s", in_accepted,
                     stream_count, out_count, expect_count, case_name));
      finish_run();
    end

    // nothing is judged before the first reset has acted
    if (started) begin
      watch_input();
      watch_output();
      watch_rules();
      watch_bist();
      if (axil_edge) watch_registers();
    end

    prev_s_valid = s_axis_tvalid;
    prev_s_ready = s_axis_tready;
    prev_m_valid = m_axis_tvalid;
    prev_m_ready = m_axis_tready;
    prev_m_data = m_axis_tdata;
    prev_m_user = m_axis_tuser;
    prev_m_last = m_axis_tlast;
  end

  //--------------------------------------------------------------------
  // Stream drivers
  //--------------------------------------------------------------------

  // The gap before a beat starts once the beats before it are taken and
  // the limit lets it go. The lines carry noise while valid is low.
  int gap_for;
  int gap_left;

  always @(negedge clk) begin
    logic [83:0] beat;
    if (in_flush) begin
      s_axis_tvalid = 1'b0;
      in_flush = 1'b0;
      gap_for = -1;
    end else if (s_axis_tvalid && !in_taken) begin
      // offered beat waits for tready
    end else if (in_accepted < stream_count && in_accepted < in_limit) begin
      if (gap_for != in_accepted) begin
        gap_for = in_accepted;
        gap_left = stream_gap[in_accepted];
      end
      if (gap_left > 0) begin
        gap_left--;
        s_axis_tvalid = 1'b0;
      end else begin
        beat = stream[in_accepted];
        s_axis_tvalid = 1'b1;
        s_axis_tuser = beat[80:64];
        s_axis_tdata = beat[63:0];
        s_axis_tlast = beat[72:64] == 9'd299;
      end
    end else begin
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && in_noise) begin
      s_axis_tdata = random64();
      s_axis_tuser = 17'(random32());
      s_axis_tlast = random32() % 2 == 0;
    end
  end

  always @(negedge clk) begin
    m_axis_tready = out_random ? random_range(0, 99) < 70 : 1'b1;
    if (bist_noise) begin
      bist_sel = 3'(random32());
      bist_addr = 9'(random32());
      bist_din = random64();
      bist_bm = random64();
      bist_wen = random32() % 2 == 0;
      bist_ren = random32() % 2 == 0;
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

  task automatic read_status(input logic [31:0] expected, input string where);
    logic [31:0] data;
    axil_read(AddrStatus, data);
    if (data !== expected)
      fail($sformatf("STATUS read at edge %0d %s: expected 0x%08h, seen 0x%08h", ar_edge, where, expected, data));
  endtask

  // every register, the model checking all but STATUS
  task automatic read_registers(input logic [31:0] status, input string where);
    logic [31:0] data;
    for (int word = 0; word < 7; word++) axil_read(AddrId + 8'(4 * word), data);
    axil_read(8'h20 + 8'(4 * random_range(0, 55)), data);
    read_status(status, where);
  endtask

  task automatic write_row(input logic [151:0] row);
    axil_write(AddrCellId, {23'b0, row[112:104]});
    axil_write(AddrCoeff, {26'b0, row[101:96]});
    axil_write(AddrModLo, row[63:32]);
    axil_write(AddrModHi, {14'b0, row[81:64]});
    axil_write(AddrAlloc, {7'b0, row[24:0]});
  endtask

  task automatic commit();
    axil_write(AddrCommit, 32'h1);
  endtask

  // random words in the holding registers, at any byte offset and strobe
  task automatic random_holding();
    for (int word = 1; word <= 5; word++)
      axil_write(8'(4 * word + random_range(0, 3)), random32(), 4'(random_range(1, 15)));
  endtask

  // A write of a holding register and a read of STATUS, both presented at
  // this tick and both due at accept_edge. STATUS is compared in the bits of
  // status_mask.
  task automatic first_access(input longint accept_edge, input logic [31:0] status, input logic [31:0] status_mask,
                              input string where);
    logic [7:0] address;
    int write_target;
    int read_target;
    longint write_taken;
    longint read_taken;
    address = 8'(4 * random_range(1, 5));
    write_target = responses + 1;
    read_target = answers + 1;
    s_axil_awaddr = address;
    s_axil_wdata = random32();
    s_axil_wstrb = 4'(random_range(1, 15));
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = AddrStatus;
    s_axil_arvalid = 1'b1;
    write_taken = -1;
    read_taken = -1;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || responses < write_target || answers < read_target) begin
      tick();
      if (axil_edge) begin
        if (aw_edge == cycle) s_axil_awvalid = 1'b0;
        if (w_edge == cycle) s_axil_wvalid = 1'b0;
        if (ar_edge == cycle) begin
          s_axil_arvalid = 1'b0;
          read_taken = cycle;
        end
        if (write_taken < 0 && !s_axil_awvalid && !s_axil_wvalid) write_taken = cycle;
      end
      if (cycle > accept_edge + 30) begin
        fail($sformatf("%s: write and read presented in the first cycle not completed", where));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (write_taken != accept_edge || read_taken != accept_edge)
      fail($sformatf("%s: write taken at edge %0d and read at edge %0d, both due at edge %0d", where, write_taken,
                     read_taken, accept_edge));
    if ((last_read_value & status_mask) !== status)
      fail($sformatf("%s: STATUS read 0x%08h, expected 0x%08h in bits 0x%08h", where, last_read_value, status,
                     status_mask));
    $display("%s: write and read taken at edge %0d", where, read_taken);
  endtask

  //--------------------------------------------------------------------
  // BIST port
  //--------------------------------------------------------------------

  task automatic bist_idle();
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_sel = 3'd7;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
  endtask

  // one access, sampled at the next edge
  task automatic bist_access(input int select, input int address, input bit write, input bit read,
                             input logic [63:0] data, input logic [63:0] mask);
    bist_read_t item;
    logic [63:0] width;
    width = select < 4 ? 64'h0000_0000_ffff_ffff : ~64'h0;
    bist_sel = 3'(select);
    bist_addr = 9'(address);
    bist_din = data;
    bist_bm = mask;
    bist_wen = write;
    bist_ren = read;
    if (write && select < 7) begin
      bist_memory[select][address] = ((bist_memory[select][address] & ~mask) | (data & mask)) & width;
      bist_known[select][address] |= mask | ~width;
    end
    if (read) begin
      item.edge_cycle = cycle + 1;
      item.value = select < 7 ? bist_memory[select][address] : 64'd0;
      item.mask = select < 7 ? bist_known[select][address] : ~64'd0;
      bist_reads.push_back(item);
    end
    tick();
    bist_idle();
  endtask

  // Every word of every macro written whole and read back, then masked
  // writes with a read in the next cycle or in the same one, and select 7
  task automatic bist_session(input int stride);
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a += stride) bist_access(s, a, 1'b1, 1'b0, random64(), ~64'h0);
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a += stride) bist_access(s, a, 1'b0, 1'b1, 64'h0, 64'h0);
    for (int k = 0; k < 70; k++) begin
      int s;
      int a;
      s = k % 7;
      a = random_range(0, 511) / stride * stride;
      if (k % 2 == 0) begin
        bist_access(s, a, 1'b1, 1'b0, random64(), random64());
        bist_access(s, a, 1'b0, 1'b1, 64'h0, 64'h0);
      end else begin
        bist_access(s, a, 1'b1, 1'b1, random64(), random64());
      end
      if (k % 10 == 9) bist_access(7, a, 1'b1, 1'b1, random64(), ~64'h0);
    end
    repeat (6) tick();
    if (bist_reads.size() != 0) fail("BIST reads left unchecked");
  endtask

  //--------------------------------------------------------------------
  // Phases
  //--------------------------------------------------------------------

  task automatic begin_phase(input expect_t mode);
    in_accepted = 0;
    in_limit = 0;
    out_count = 0;
    expect_mode = mode;
    release_open = 1'b0;
    gap_for = -1;
    for (int i = 0; i < stream_count; i++) stream_edge[i] = -1;
  endtask

  task automatic wait_accepted(input int count);
    longint last_progress;
    int last_in;
    int last_out;
    last_progress = cycle;
    last_in = in_accepted;
    last_out = out_count;
    while (in_accepted < count) begin
      tick();
      if (in_accepted != last_in || out_count != last_out) begin
        last_progress = cycle;
        last_in = in_accepted;
        last_out = out_count;
      end
      if (cycle - last_progress > ProgressLimit) begin
        fail($sformatf("case %s stalled at beat %0d of %0d", case_name, in_accepted, stream_count));
        return;
      end
    end
  endtask

  // all beats in, all elements out, and nothing more in the next 600 cycles
  task automatic wait_stream_done();
    longint last_progress;
    int last_in;
    int last_out;
    last_progress = cycle;
    last_in = in_accepted;
    last_out = out_count;
    while (!(in_accepted >= stream_count && out_count >= expect_count)) begin
      tick();
      if (in_accepted != last_in || out_count != last_out) begin
        last_progress = cycle;
        last_in = in_accepted;
        last_out = out_count;
      end
      if (cycle - last_progress > ProgressLimit) begin
        fail($sformatf("case %s stalled: %0d of %0d beats accepted, %0d of %0d elements", case_name, in_accepted,
                       stream_count, out_count, expect_count));
        return;
      end
    end
    repeat (600) tick();
    $display("case %s: %0d beats accepted, %0d of %0d elements", case_name, in_accepted, out_count, expect_count);
  endtask

  // Each settings row is written and committed once every beat before its
  // symbol 0 is in, and that symbol 0 is held until then. With pace or
  // stop gaps this lands in the idle time, where random holding words may
  // follow the commit. Other gaps may get a STATUS read.
  task automatic run_rows(input bit status_reads, input bit holding_noise, input int first_row = 0);
    int next_row;
    next_row = first_row;
    in_limit = row_count > next_row ? row_index[next_row] : stream_count;
    for (int i = 0; i < stream_count; i++) begin
      if (next_row < row_count && row_index[next_row] == i) begin
        wait_accepted(i);
        write_row(row_value[next_row]);
        commit();
        if (holding_noise && i > 0) random_holding();
        next_row++;
        in_limit = next_row < row_count ? row_index[next_row] : stream_count;
      end else if (stream_gap[i] > 0 && status_reads) begin
        wait_accepted(i);
        repeat (8) tick();
        read_status(32'h2, $sformatf("in the stop before beat %0d", i));
      end
    end
  endtask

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

  // Drives the chosen resets low for their minimum lengths, the first edge
  // that samples them on an axil_clk edge or between two, and releases them
  // together. Returns at the tick after the last edge that samples a reset
  // low, which is the first cycle after the resets end, with the edges at
  // which a beat (core_accept) and a register request (axil_accept)
  // presented now are due. That is edge 3 of a domain that was reset, and
  // otherwise the next edge of its clock.
  task automatic pulse_resets(input bit core, input bit registers_too, input bit on_axil_edge,
                              output longint core_accept, output longint axil_accept);
    longint first;
    longint last;
    longint axil_first;
    int     axil_low_edges;
    string  names;
    string  place;
    while ((((cycle + 1) % 2) == 0) != on_axil_edge) tick();
    first = cycle + 1;
    axil_first = first % 2 == 0 ? first : first + 1;
    last = core ? first + core_reset_cycles - 1 : axil_first + 2 * (axil_reset_cycles - 1);
    if (core && registers_too && axil_first + 2 * (axil_reset_cycles - 1) > last)
      last = axil_first + 2 * (axil_reset_cycles - 1);
    if (core) begin
      rst_n = 1'b0;
      in_flush = 1'b1;
      in_limit = 0;
      core_window_from = first + 3;
      core_window_to = last + 3;
    end
    if (registers_too) begin
      axil_rst_n = 1'b0;
      axil_low_edges = 0;
      for (longint e = first; e <= last; e++) if (e % 2 == 0) axil_low_edges++;
      if (axil_low_edges != axil_reset_cycles)
        fail($sformatf("bench plan: axil_rst_n sampled low at %0d axil_clk edges, not %0d", axil_low_edges,
                       axil_reset_cycles));
      axil_window_from = axil_first + 6;
      axil_window_to = axil_first + 2 * (axil_reset_cycles - 1) + 6;
    end
    while (cycle < last) tick();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    release_open = 1'b0;
    core_accept = core ? last + 4 : cycle + 1;
    axil_accept = registers_too ? (last + 1) + ((last + 1) % 2) + 6 : next_axil_edge();
    names = core ? (registers_too ? "rst_n and axil_rst_n" : "rst_n") : "axil_rst_n";
    place = first % 2 == 0 ? "an axil_clk edge" : "between axil_clk edges";
    $display("%s low from edge %0d to %0d (first edge %s), %0d beats and %0d elements taken", names, first, last,
             place, in_accepted, out_count);
  endtask

  // the first beat after a reset, due at its edge
  task automatic check_first_beat(input longint accept_edge, input string where);
    if (stream_edge[0] != accept_edge)
      fail($sformatf("%s: beat presented in the first cycle taken at edge %0d, due at edge %0d", where,
                     stream_edge[0], accept_edge));
  endtask

  // a quiet stretch with no beat and no register access
  task automatic stay_idle(input int cycles);
    repeat (cycles) tick();
  endtask

  //--------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------

  // The workload's subframes symbol by symbol, each 300 beats followed by
  // 2,000 to 2,400 idle cycles, with the settings committed in the idle time
  task automatic run_pace();
    cycle_limit = 160000;
    start_up();
    load_case("workload");
    take_stream(0, case_beat_count, 0, case_element_count);
    pace_gaps(400);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    continuity_check = 1'b1;
    run_rows(1'b0, 1'b1);
    wait_stream_done();
    read_registers(32'h2, "after the workload at pace");
    $display("pace: %0d releases, input idle for %0d of %0d cycles, beats held back %0d cycles", release_count, in_idle,
             cycle, in_held);
  endtask

  // Stops inside every symbol and after every symbol 13, with STATUS read
  // in each, on a case whose settings differ in every subframe
  task automatic run_stops();
    cycle_limit = 170000;
    start_up();
    load_case("commit_edge");
    take_stream(0, case_beat_count, 0, case_element_count);
    stop_gaps(600);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    run_rows(1'b1, 1'b1);
    wait_stream_done();
    read_registers(32'h2, "after the stops");
    $display("stops: %0d releases, input idle for %0d of %0d cycles, beats held back %0d cycles", release_count, in_idle,
             cycle, in_held);
  endtask

  // rst_n alone, after a long wait at symbol 9 and then in mid-traffic
  task automatic run_core_reset();
    logic [151:0] row;
    longint core_accept;
    longint axil_accept;
    int reset_beat;
    cycle_limit = 60000;
    start_up();

    // symbols 0 to 9, so the releases closed by symbols 4 and 7
    load_case("workload");
    take_stream(0, 3000, 0, 1900);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    continuity_check = 1'b1;
    run_rows(1'b0, 1'b0);
    wait_stream_done();

    // The registers keep their values through rst_n, so the next stream's
    // set is committed now and the holding registers then get random words.
    other_row("resume_after_reset", 0, row);
    write_row(row);
    commit();
    random_holding();
    stay_idle(IdleCycles + random_range(0, 200));
    pulse_resets(1'b1, 1'b0, seed % 2 == 1, core_accept, axil_accept);

    // symbols 10 to 13 are discarded, then symbols 0 to 4 decode
    load_case("resume_after_reset");
    take_stream(0, case_beat_count, 0, case_element_count);
    begin_phase(ExpectExact);
    in_limit = stream_count;
    first_access(axil_accept, 32'h0, ~32'h0, "after rst_n alone at symbol 9");
    wait_stream_done();
    check_first_beat(core_accept, "after rst_n alone at symbol 9");
    read_registers(32'h2, "after the stream that followed rst_n");

    // From a busy state: the workload again, a break at its symbol 0,
    // random output stalls and BIST noise, the next set committed and
    // random holding words, then rst_n while a release leaves
    load_case("workload");
    take_stream(0, 4200, 0, case_element_count);
    begin_phase(ExpectPrefix);
    stall_check = 1'b0;
    continuity_check = 1'b0;
    out_random = 1'b1;
    bist_noise = 1'b1;
    write_row(row_value[0]);
    commit();
    in_limit = stream_count;
    wait_accepted(40);
    read_status(32'h3, "after the break at the workload's symbol 0");
    other_row("sweep_set", 0, row);
    write_row(row);
    commit();
    random_holding();
    reset_beat = random_range(1520, 3500);
    wait_accepted(reset_beat);
    pulse_resets(1'b1, 1'b0, seed % 2 == 0, core_accept, axil_accept);

    // a beat that starts a subframe at once
    out_random = 1'b0;
    bist_noise = 1'b0;
    bist_idle();
    load_case("sweep_set");
    take_stream(0, case_beat_count, 0, case_element_count);
    begin_phase(ExpectExact);
    in_limit = stream_count;
    stall_check = 1'b1;
    first_access(axil_accept, 32'h0, ~32'h0, "after rst_n alone in mid-traffic");
    wait_stream_done();
    check_first_beat(core_accept, "after rst_n alone in mid-traffic");
    read_registers(32'h2, "after the stream that followed rst_n in mid-traffic");
  endtask

  // axil_rst_n alone inside one subframe, after a long wait and then in
  // mid-traffic. Each comes after a random commit that it must clear, so
  // the next subframe decodes with the reset values.
  task automatic run_register_reset();
    longint core_accept;
    longint axil_accept;
    int hold_beat;
    cycle_limit = 40000;
    start_up();
    load_case("register_reset");
    if (case_rows[1][119:0] != {16'd0, 8'd16, 64'd0, 32'h01ff_ffff})
      fail("case register_reset: the second subframe is not decoded with the reset values");
    take_stream(0, case_beat_count, 0, case_element_count);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    continuity_check = 1'b1;
    write_row(row_value[0]);
    commit();

    // stop after symbol 2 of the first subframe
    hold_beat = 900;
    in_limit = hold_beat;
    wait_accepted(hold_beat);
    random_holding();
    commit();
    random_holding();
    stay_idle(IdleCycles + random_range(0, 200));
    pulse_resets(1'b0, 1'b1, seed % 2 == 1, core_accept, axil_accept);
    reset_register_model();
    in_limit = 4200;
    first_access(axil_accept, 32'h2, ~32'h0, "after axil_rst_n alone at symbol 2");
    check_first_beat_at(hold_beat, core_accept, "after axil_rst_n alone at symbol 2");
    read_registers(32'h2, "after axil_rst_n alone at symbol 2");

    // busy state with output stalls, BIST noise and a random commit
    out_random = 1'b1;
    bist_noise = 1'b1;
    stall_check = 1'b0;
    continuity_check = 1'b0;
    wait_accepted(random_range(1900, 3000));
    random_holding();
    commit();
    repeat (random_range(0, 300)) tick();
    pulse_resets(1'b0, 1'b1, seed % 2 == 0, core_accept, axil_accept);
    reset_register_model();
    first_access(axil_accept, 32'h2, ~32'h0, "after axil_rst_n alone in mid-traffic");
    out_random = 1'b0;
    bist_noise = 1'b0;
    bist_idle();
    read_registers(32'h2, "after axil_rst_n alone in mid-traffic");

    // nothing committed since, so symbol 0 copies the reset values
    in_limit = stream_count;
    wait_stream_done();
    read_registers(32'h2, "at the end");
  endtask

  // the beat at index, presented when the reset ended, due at its edge
  task automatic check_first_beat_at(input int index, input longint accept_edge, input string where);
    wait_accepted(index + 1);
    if (stream_edge[index] != accept_edge)
      fail($sformatf("%s: beat presented in the first cycle taken at edge %0d, due at edge %0d", where,
                     stream_edge[index], accept_edge));
  endtask

  // Both resets together, after a long wait and then in mid-traffic. The
  // stream after each is the second subframe of register_reset, which
  // decodes with the reset values.
  task automatic run_both_resets();
    longint core_accept;
    longint axil_accept;
    cycle_limit = 50000;
    start_up();
    load_case("workload");
    take_stream(0, 1500, 0, 1100);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    continuity_check = 1'b1;
    run_rows(1'b0, 1'b0);
    wait_stream_done();

    // a random set committed, then the wait
    random_holding();
    commit();
    random_holding();
    stay_idle(IdleCycles + random_range(0, 200));
    pulse_resets(1'b1, 1'b1, seed % 2 == 1, core_accept, axil_accept);
    reset_register_model();
    load_case("register_reset");
    take_stream(4200, 1500, 3600, 1100);
    begin_phase(ExpectExact);
    in_limit = stream_count;
    first_access(axil_accept, 32'h0, SyncedMask, "after both resets after a wait");
    wait_stream_done();
    check_first_beat(core_accept, "after both resets after a wait");
    read_registers(32'h2, "after both resets after a wait");

    // busy state, the workload with a break at its symbol 0, output stalls,
    // BIST noise and a random commit
    load_case("workload");
    take_stream(0, 4200, 0, case_element_count);
    begin_phase(ExpectPrefix);
    stall_check = 1'b0;
    continuity_check = 1'b0;
    out_random = 1'b1;
    bist_noise = 1'b1;
    write_row(row_value[0]);
    commit();
    in_limit = stream_count;
    wait_accepted(40);
    read_status(32'h3, "after the break at the workload's symbol 0");
    random_holding();
    commit();
    random_holding();
    wait_accepted(random_range(1520, 3500));
    pulse_resets(1'b1, 1'b1, seed % 2 == 0, core_accept, axil_accept);
    reset_register_model();

    // discarded beats first, then symbol 0
    out_random = 1'b0;
    bist_noise = 1'b0;
    bist_idle();
    load_case("register_reset");
    take_stream(4200, 1500, 3600, 1100);
    lead_beats(random_range(1, 3));
    begin_phase(ExpectExact);
    in_limit = stream_count;
    stall_check = 1'b1;
    continuity_check = 1'b1;
    first_access(axil_accept, 32'h0, SyncedMask, "after both resets in mid-traffic");
    wait_stream_done();
    check_first_beat(core_accept, "after both resets in mid-traffic");
    read_registers(32'h2, "after both resets in mid-traffic");
  endtask

  // A BIST session from power-up that ends with bist_en, then one subframe.
  // A second session ends with rst_n while bist_en stays high, and symbols
  // 0 to 4 follow with BIST requests that must be ignored.
  task automatic run_bist_exit();
    logic [151:0] row;
    longint core_accept;
    cycle_limit = 40000;
    repeat (8) tick();
    started = 1'b1;
    while (cycle % 2 == 0) tick();
    axil_rst_n = 1'b1;
    reset_register_model();
    repeat (4) tick();
    other_row("workload", 0, row);
    write_row(row);
    commit();

    bist_idle();
    bist_en = 1'b1;
    repeat (2) tick();
    bist_check = 1'b1;
    bist_session(1);
    bist_check = 1'b0;
    bist_has_current = 1'b0;
    bist_en = 1'b0;
    repeat (8) tick();

    // one subframe and the next symbol 0, the first beat in the first cycle
    load_case("workload");
    take_stream(0, 4500, 0, 3600);
    begin_phase(ExpectExact);
    stall_check = 1'b1;
    continuity_check = 1'b1;
    while (cycle % 2 == 1) tick();
    rst_n = 1'b1;
    core_accept = cycle + 4;
    run_rows(1'b0, 1'b0, 1);
    wait_stream_done();
    check_first_beat(core_accept, "after the BIST session ended by bist_en");

    // second session, ended by the core reset
    stay_idle(IdleCycles);
    rst_n = 1'b0;
    core_window_from = cycle + 4;
    core_window_to = Open;
    repeat (8) tick();
    bist_en = 1'b1;
    repeat (2) tick();
    bist_check = 1'b1;
    bist_session(37);
    other_row("sweep_set", 0, row);
    write_row(row);
    commit();
    bist_check = 1'b0;
    bist_has_current = 1'b0;
    load_case("sweep_set");
    take_stream(0, case_beat_count, 0, case_element_count);
    begin_phase(ExpectExact);
    continuity_check = 1'b0;
    core_window_to = cycle + 3;
    rst_n = 1'b1;
    in_limit = stream_count;
    core_accept = cycle + 4;
    bist_noise = 1'b1;
    wait_stream_done();
    check_first_beat(core_accept, "after the BIST session ended by rst_n");
    bist_noise = 1'b0;
    bist_idle();
    bist_en = 1'b0;
    read_registers(32'h2, "after BIST");
  endtask

  //--------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------

  initial begin
    errors = 0;
    started = 1'b0;
    cycle_limit = 200000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "pace";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 4;
    if (!$value$plusargs("axil_reset_cycles=%d", axil_reset_cycles)) axil_reset_cycles = 2;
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
    bist_idle();

    // bench state
    stream_count = 0;
    expect_count = 0;
    row_count = 0;
    case_name = "none";
    expect_mode = ExpectNone;
    in_accepted = 0;
    in_limit = 0;
    in_taken = 1'b0;
    in_flush = 1'b0;
    in_noise = 1'b1;
    in_held = 0;
    in_idle = 0;
    stall_check = 1'b0;
    out_count = 0;
    out_random = 1'b0;
    release_open = 1'b0;
    continuity_check = 1'b0;
    release_count = 0;
    gap_for = -1;
    gap_left = 0;
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b1;
    prev_s_valid = 1'b0;
    prev_s_ready = 1'b0;
    core_low = 16'hffff;
    axil_low = 16'hffff;
    bist_low = 8'hff;
    core_window_from = -1;
    core_window_to = -1;
    axil_window_from = -1;
    axil_window_to = -1;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    responses = 0;
    answers = 0;
    last_read_value = 32'd0;
    reset_register_model();
    bist_has_current = 1'b0;
    bist_check = 1'b0;
    bist_noise = 1'b0;
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a++) begin
        bist_memory[s][a] = 64'd0;
        bist_known[s][a] = 64'd0;
      end

    $display("run %s seed %0d, clk period %0.3f ns, minimum resets %0d clk and %0d axil_clk cycles", test_name, seed,
             period_ns, core_reset_cycles, axil_reset_cycles);
    case (test_name)
      "pace":           run_pace();
      "stops":          run_stops();
      "core_reset":     run_core_reset();
      "register_reset": run_register_reset();
      "both_resets":    run_both_resets();
      "bist_exit":      run_bist_exit();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
