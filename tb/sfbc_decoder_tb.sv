`timescale 1ns/1ps

// Top-level testbench of sfbc_decoder, one run per +test=NAME
module sfbc_decoder_tb;

  localparam int MaxBeats = 32768;
  localparam int MaxElements = 16384;
  localparam int MaxRows = 64;
  localparam int Open = 32'h3fff_ffff;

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

  // Where a row's commit lands. The first four put it just after the
  // previous row's symbol 0 and need that beat held until the holding
  // registers are written.
  typedef enum int {
    RowEarly,
    RowSameEdge,
    RowAfter,
    RowAfterOnAxil,
    RowLate,
    RowBefore,
    RowBeforeOnAxil,
    RowPlain,
    RowDecoy,
    RowHoldingWrite
  } row_mode_t;

  typedef enum int {ExpectNone, ExpectExact, ExpectPrefix} expect_mode_t;
  typedef enum int {OutReady, OutRandom, OutSteady} out_mode_t;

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

  // Clocks. cycle numbers the latest rising edge of clk, and axil_clk
  // rises with every even-numbered one.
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

  // The test programs act a quarter period after each rising edge, when
  // the monitor has recorded that edge. The stream drivers act at the
  // falling edge, after the programs.
  task automatic tick();
    @(posedge clk);
    #(tick_ns);
  endtask

  // xorshift, so that a seed gives the same run in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'({32'b0, random32()} % longint'(high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // failures
  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles", test_name, seed, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s edge %0d: %s", test_name, cycle, message);
    if (errors >= 20) finish_run();
  endtask

  // case tables
  logic [83:0]  stimulus [MaxBeats];
  logic [59:0]  expected [MaxElements];
  logic [59:0]  expected_other [MaxElements];
  bit           either_stream;
  bit           match_main;
  bit           match_other;
  logic [151:0] rows [MaxRows];
  logic [31:0]  counts [3];
  int           stimulus_count;
  int           expect_count;
  int           row_count;
  int           stimulus_offset;
  string        case_name;

  function automatic logic [83:0] make_beat(int symbol, int subcarrier);
    return {3'b0, 8'(symbol), 9'(subcarrier), 64'h0};
  endfunction

  // input stream state
  int     in_limit;
  int     in_gap_pct;
  bit     in_flush;
  bit     in_scramble;
  int     in_accepted;
  bit     in_taken_last;
  longint beat_cycle [MaxBeats];
  longint in_stall_cycles;
  longint in_held_cycles;
  bit     sample_s_valid;
  bit     sample_s_ready;

  // output stream state
  expect_mode_t expect_mode;
  out_mode_t    out_mode;
  int     out_count;
  int     out_ready_pct;
  int     out_stall_pct;
  bit     out_hold;
  int     stall_left;
  int     release_serial;
  int     stall_seen_serial;
  bit     release_open;
  longint release_start;
  longint figure_elements;
  longint figure_cycles;
  longint wait_run;
  longint longest_wait;

  // previous samples for the handshake rules
  bit          prev_m_valid;
  bit          prev_m_ready;
  logic [35:0] prev_m_data;
  logic [16:0] prev_m_user;
  bit          prev_m_last;
  bit          prev_s_valid;
  bit          prev_s_ready;

  // register model and AXI4-Lite bookkeeping
  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    bit          known;
    longint      edge_cycle;
  } read_item_t;

  read_item_t  read_queue [$];
  bit          aw_held;
  bit          w_held;
  logic [7:0]  aw_held_address;
  logic [31:0] w_held_data;
  logic [3:0]  w_held_strobe;
  longint      aw_taken_cycle;
  longint      w_taken_cycle;
  longint      ar_taken_cycle;
  longint      write_effect_cycle;
  longint      b_due_cycle;
  longint      r_due_cycle;
  int          write_count;
  int          b_count;
  int          r_count;
  logic [31:0] last_read_data;
  longint      last_read_cycle;
  bit          write_busy;
  bit          read_busy;
  logic [8:0]  reg_cell_id;
  logic [5:0]  reg_coeff;
  logic [31:0] reg_mod_lo;
  logic [17:0] reg_mod_hi;
  logic [24:0] reg_alloc;
  int          commit_count;
  longint      commit_cycle;
  bit          prev_bvalid;
  bit          prev_bready;
  logic [1:0]  prev_bresp;
  bit          prev_rvalid;
  bit          prev_rready;
  logic [31:0] prev_rdata;
  logic [1:0]  prev_rresp;

  // reset tracking, newest sample in bit 0
  logic [15:0] core_reset_history;
  logic [15:0] axil_reset_history;
  longint      core_window_from;
  longint      core_window_to;
  longint      axil_window_from;
  longint      axil_window_to;
  longint      core_ready_edge;
  longint      axil_ready_edge;

  // BIST model
  typedef struct {
    longint      edge_cycle;
    logic [63:0] value;
    logic [63:0] mask;
  } bist_read_t;

  bist_read_t  bist_reads [$];
  bist_read_t  bist_active;
  bit          bist_have_active;
  bit          bist_check_on;
  bit          bist_noise;
  logic [3:0]  bist_en_history;
  logic [63:0] bist_model [7][512];
  logic [63:0] bist_known [7][512];

  // settings rows
  row_mode_t row_mode [MaxRows];
  longint    row_commit_cycle [MaxRows];
  bit        row_released [MaxRows];
  int        rows_go;
  bit        rows_waiting;
  bit        rows_lags;
  bit        rows_strict;

  function automatic int row_beat_index(int i);
    return int'(rows[i][151:120]) + stimulus_offset;
  endfunction

  function automatic bit after_type(row_mode_t mode);
    return mode == RowEarly || mode == RowSameEdge || mode == RowAfter || mode == RowAfterOnAxil;
  endfunction

  //--------------------------------------------------------------------
  // Monitor
  //--------------------------------------------------------------------

  // Address bits 1:0 are not decoded
  function automatic logic [32:0] register_value(logic [7:0] address);
    case ({address[7:2], 2'b00})
      AddrId:     return {1'b1, IdValue};
      AddrCellId: return {1'b1, 23'b0, reg_cell_id};
      AddrCoeff:  return {1'b1, 26'b0, reg_coeff};
      AddrModLo:  return {1'b1, reg_mod_lo};
      AddrModHi:  return {1'b1, 14'b0, reg_mod_hi};
      AddrAlloc:  return {1'b1, 7'b0, reg_alloc};
      AddrCommit: return {1'b1, 32'b0};
      AddrStatus: return {1'b0, 32'b0};
      default:    return {1'b1, 32'b0};
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
    end
    return result;
  endfunction

  task automatic apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case ({address[7:2], 2'b00})
      AddrCellId: begin
        value = merge({23'b0, reg_cell_id}, data, strobe);
        reg_cell_id = value[8:0];
      end
      AddrCoeff: begin
        value = merge({26'b0, reg_coeff}, data, strobe);
        reg_coeff = value[5:0];
      end
      AddrModLo: reg_mod_lo = merge(reg_mod_lo, data, strobe);
      AddrModHi: begin
        value = merge({14'b0, reg_mod_hi}, data, strobe);
        reg_mod_hi = value[17:0];
      end
      AddrAlloc: begin
        value = merge({7'b0, reg_alloc}, data, strobe);
        reg_alloc = value[24:0];
      end
      AddrCommit: begin
        if (strobe[0] && data[0]) begin
          commit_count++;
          commit_cycle = cycle;
        end
      end
      default: ;
    endcase
  endtask

  task automatic reset_register_model();
    reg_cell_id = 9'd0;
    reg_coeff = 6'd16;
    reg_mod_lo = 32'd0;
    reg_mod_hi = 18'd0;
    reg_alloc = 25'h1ff_ffff;
    aw_held = 1'b0;
    w_held = 1'b0;
    read_queue.delete();
    b_due_cycle = -1;
    r_due_cycle = -1;
    b_count = write_count;
    r_count = 0;
    prev_bvalid = 1'b0;
    prev_rvalid = 1'b0;
  endtask

  task automatic monitor_input();
    if (s_axis_tvalid && s_axis_tready) begin
      if (in_accepted < MaxBeats) beat_cycle[in_accepted] = cycle;
      in_accepted++;
      in_taken_last = 1'b1;
    end else begin
      in_taken_last = 1'b0;
      if (s_axis_tvalid) begin
        in_held_cycles++;
        if (in_accepted > 0 && in_accepted < stimulus_count) in_stall_cycles++;
      end
    end
  endtask

  task automatic take_element();
    logic [59:0] item;
    string seen;
    seen = $sformatf("tlast %0b symbol %0d subcarrier %0d llr %09h",
                     m_axis_tlast, m_axis_tuser[16:9], m_axis_tuser[8:0], m_axis_tdata);
    if (expect_mode == ExpectNone) begin
      fail($sformatf("element where none is due: %s", seen));
    end else if (out_count >= expect_count) begin
      fail($sformatf("extra element %0d of %0d in case %s: %s", out_count, expect_count, case_name, seen));
    end else if (either_stream) begin
      // the whole stream must be one of the two, never a mix
      item = expected[out_count];
      if (item[56] !== m_axis_tlast || item[52:36] !== m_axis_tuser || item[35:0] !== m_axis_tdata)
        match_main = 1'b0;
      item = expected_other[out_count];
      if (item[56] !== m_axis_tlast || item[52:36] !== m_axis_tuser || item[35:0] !== m_axis_tdata)
        match_other = 1'b0;
      if (!match_main && !match_other)
        fail($sformatf("case %s element %0d matches neither expected stream since element 0: %s", case_name,
                       out_count, seen));
    end else begin
      item = expected[out_count];
      if (item[56] !== m_axis_tlast || item[52:36] !== m_axis_tuser || item[35:0] !== m_axis_tdata)
        fail($sformatf("case %s element %0d: expected tlast %0b symbol %0d subcarrier %0d llr %09h, seen %s",
                       case_name, out_count, item[56], item[52:45], item[44:36], item[35:0], seen));
    end
    out_count++;

    // release figures
    if (!release_open) begin
      release_open = 1'b1;
      release_start = cycle;
      release_serial++;
    end
    figure_elements++;
    if (m_axis_tlast) begin
      figure_cycles += cycle - release_start + 1;
      release_open = 1'b0;
    end
  endtask

  task automatic monitor_output();
    if (m_axis_tvalid && m_axis_tready) take_element();
    if (m_axis_tvalid && !m_axis_tready) begin
      wait_run++;
      if (wait_run > longest_wait) longest_wait = wait_run;
    end else begin
      wait_run = 0;
    end
  endtask

  task automatic check_streams();
    if (!(|core_reset_history[9:0])) begin
      if (prev_m_valid && !prev_m_ready)
        assert (m_axis_tvalid && m_axis_tdata == prev_m_data && m_axis_tuser == prev_m_user
                && m_axis_tlast == prev_m_last)
        else fail("m_axis element changed or withdrawn before it was taken");
      if (prev_s_ready && !prev_s_valid)
        assert (s_axis_tready)
        else fail("s_axis_tready withdrawn while no beat was offered");
      assert (!$isunknown({s_axis_tready, m_axis_tvalid}))
      else fail("stream valid or ready unknown");
      if (m_axis_tvalid)
        assert (!$isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        else fail("m_axis element unknown");
    end
    if (cycle >= core_window_from && cycle <= core_window_to)
      assert (!s_axis_tready && !m_axis_tvalid)
      else fail($sformatf("core in reset but s_axis_tready %0b m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
    if (cycle == core_ready_edge)
      assert (s_axis_tready)
      else fail("s_axis_tready still low two edges after rst_n rose in test mode");
  endtask

  task automatic check_bist();
    while (bist_reads.size() > 0 && bist_reads[0].edge_cycle <= cycle - 4) begin
      bist_active = bist_reads.pop_front();
      bist_have_active = 1'b1;
    end
    if (bist_check_on && bist_have_active && ((bist_dout ^ bist_active.value) & bist_active.mask) != 64'd0)
      fail($sformatf("bist_dout %016h, expected %016h (mask %016h) for the read at edge %0d",
                     bist_dout, bist_active.value, bist_active.mask, bist_active.edge_cycle));
    if ((bist_en_history == 4'd0 || core_reset_history[5:0] == 6'd0) && bist_dout !== 64'd0)
      fail($sformatf("bist_dout %016h outside BIST access", bist_dout));
  endtask

  task automatic monitor_axil();
    read_item_t item;
    logic [32:0] value;

    // read address, then read data
    if (s_axil_arvalid && s_axil_arready) begin
      value = register_value(s_axil_araddr);
      item.address = s_axil_araddr;
      item.known = value[32];
      item.value = value[31:0];
      item.edge_cycle = cycle;
      read_queue.push_back(item);
      ar_taken_cycle = cycle;
      r_due_cycle = cycle + 2;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_count++;
      if (read_queue.size() == 0) begin
        fail("read data without a read address");
      end else begin
        item = read_queue.pop_front();
        if (s_axil_rresp != 2'd0) fail($sformatf("rresp %0d", s_axil_rresp));
        if (item.known && s_axil_rdata !== item.value)
          fail($sformatf("read of 0x%02h accepted at edge %0d: expected 0x%08h, seen 0x%08h",
                         item.address, item.edge_cycle, item.value, s_axil_rdata));
        last_read_data = s_axil_rdata;
        last_read_cycle = item.edge_cycle;
      end
    end

    // write address and data, in either order
    if (s_axil_awvalid && s_axil_awready) begin
      aw_held = 1'b1;
      aw_held_address = s_axil_awaddr;
      aw_taken_cycle = cycle;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_held = 1'b1;
      w_held_data = s_axil_wdata;
      w_held_strobe = s_axil_wstrb;
      w_taken_cycle = cycle;
    end
    if (aw_held && w_held) begin
      apply_write(aw_held_address, w_held_data, w_held_strobe);
      aw_held = 1'b0;
      w_held = 1'b0;
      write_effect_cycle = cycle;
      write_count++;
      b_due_cycle = cycle + 2;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_count++;
      if (s_axil_bresp != 2'd0) fail($sformatf("bresp %0d", s_axil_bresp));
      if (b_count > write_count) fail("write response without a write");
    end

    // handshake rules and the response timing of the interface page
    if (started && !(|axil_reset_history[5:0])) begin
      if (prev_bvalid && !prev_bready)
        assert (s_axil_bvalid && s_axil_bresp == prev_bresp)
        else fail("write response withdrawn before it was taken");
      if (prev_rvalid && !prev_rready)
        assert (s_axil_rvalid && s_axil_rdata == prev_rdata && s_axil_rresp == prev_rresp)
        else fail("read data changed or withdrawn before it was taken");
      if (cycle == b_due_cycle)
        assert (s_axil_bvalid) else fail("no write response in the cycle after the write");
      if (cycle == r_due_cycle)
        assert (s_axil_rvalid) else fail("no read data in the cycle after the read address");
      assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      else fail("AXI4-Lite ready or valid unknown");
    end
    if (cycle >= axil_window_from && cycle <= axil_window_to)
      assert (!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid)
      else fail("register file in reset but a ready or valid is high");
    if (cycle == axil_ready_edge)
      assert (s_axil_awready && s_axil_wready && s_axil_arready)
      else fail("AXI4-Lite readies still low two axil_clk edges after axil_rst_n rose in test mode");

    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_rdata = s_axil_rdata;
    prev_rresp = s_axil_rresp;
  endtask

  always @(posedge clk) begin
    core_reset_history = {core_reset_history[14:0], !rst_n};
    if (axil_edge) axil_reset_history = {axil_reset_history[14:0], !axil_rst_n};
    bist_en_history = {bist_en_history[2:0], bist_en};
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d of %0d beats accepted, %0d of %0d elements", in_accepted, stimulus_count,
                     out_count, expect_count));
      finish_run();
    end

    // nothing is judged before the first reset has acted
    if (started) begin
      monitor_input();
      monitor_output();
      check_streams();
      check_bist();
      if (axil_edge) monitor_axil();
    end

    sample_s_valid = s_axis_tvalid;
    sample_s_ready = s_axis_tready;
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

  always @(negedge clk) begin
    logic [83:0] beat;
    if (in_flush) begin
      s_axis_tvalid = 1'b0;
      in_flush = 1'b0;
    end else if (s_axis_tvalid && !in_taken_last) begin
      // offered beat waits for tready
    end else if (in_accepted < stimulus_count && in_accepted < in_limit
                 && !(in_gap_pct > 0 && random_range(0, 99) < in_gap_pct)) begin
      beat = stimulus[in_accepted];
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beat[80:64];
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[72:64] == 9'd299;
      // Lane bits 15:12 and tlast are not read, so some runs fill them at random.
      if (in_scramble) begin
        for (int lane = 0; lane < 4; lane++) s_axis_tdata[16*lane+12 +: 4] = 4'(random32());
        s_axis_tlast = random32() % 2 == 0;
      end
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (out_hold) begin
      m_axis_tready = 1'b0;
    end else if (out_mode == OutReady) begin
      m_axis_tready = 1'b1;
    end else if (out_mode == OutSteady) begin
      m_axis_tready = random_range(0, 99) < out_ready_pct;
    end else begin
      if (release_serial != stall_seen_serial) begin
        stall_seen_serial = release_serial;
        if (release_serial == 1 || random_range(0, 99) < out_stall_pct) stall_left = random_range(301, 900);
      end else if (stall_left == 0 && random_range(0, 999) < 2) begin
        stall_left = random_range(301, 600);
      end
      if (stall_left > 0) begin
        m_axis_tready = 1'b0;
        stall_left--;
      end else begin
        m_axis_tready = random_range(0, 99) < out_ready_pct;
      end
    end
  end

  always @(negedge clk) begin
    if (bist_noise) begin
      bist_en = random_range(0, 3) != 0;
      bist_sel = 3'(random32());
      bist_addr = random32() % 2 == 0 ? 9'd505 : 9'd511;
      bist_din = random64();
      bist_bm = random64();
      bist_wen = random32() % 2 == 0;
      bist_ren = random32() % 2 == 0;
    end
  end

  //--------------------------------------------------------------------
  // AXI4-Lite master, driven from the program ticks
  //--------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hf, input int address_lag = 0,
                            input int data_lag = 0, input int response_lag = 0);
    bit address_done;
    bit data_done;
    int target;
    while (write_busy) tick();
    write_busy = 1'b1;
    target = b_count + 1;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = response_lag == 0;
    forever begin
      s_axil_awvalid = !address_done && address_lag <= 0;
      s_axil_wvalid = !data_done && data_lag <= 0;
      tick();
      if (axil_edge) begin
        if (aw_taken_cycle == cycle) address_done = 1'b1;
        if (w_taken_cycle == cycle) data_done = 1'b1;
        address_lag--;
        data_lag--;
      end
      if (address_done && data_done) break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (b_count < target) begin
      if (axil_edge && s_axil_bvalid && response_lag > 0) response_lag--;
      s_axil_bready = response_lag == 0;
      tick();
    end
    s_axil_bready = 1'b1;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                           input int response_lag = 0);
    int target;
    while (read_busy) tick();
    read_busy = 1'b1;
    target = r_count + 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = response_lag == 0;
    do tick(); while (!(axil_edge && ar_taken_cycle == cycle));
    s_axil_arvalid = 1'b0;
    while (r_count < target) begin
      if (axil_edge && s_axil_rvalid && response_lag > 0) response_lag--;
      s_axil_rready = response_lag == 0;
      tick();
    end
    data = last_read_data;
    s_axil_rready = 1'b1;
    read_busy = 1'b0;
  endtask

  // reads a register that the monitor checks against the model
  task automatic axil_check(input logic [7:0] address);
    logic [31:0] data;
    axil_read(address, data);
  endtask

  task automatic read_status(input logic [31:0] expected_value, input string where);
    logic [31:0] data;
    axil_read(AddrStatus, data);
    if (data !== expected_value)
      fail($sformatf("STATUS read at edge %0d %s: expected 0x%08h, seen 0x%08h",
                     last_read_cycle, where, expected_value, data));
  endtask

  task automatic check_all_registers();
    axil_check(AddrId);
    axil_check(AddrCellId);
    axil_check(AddrCoeff);
    axil_check(AddrModLo);
    axil_check(AddrModHi);
    axil_check(AddrAlloc);
    axil_check(AddrCommit);
  endtask

  task automatic wait_write_idle();
    while (write_busy) tick();
  endtask

  //--------------------------------------------------------------------
  // BIST access
  //--------------------------------------------------------------------

  task automatic bist_idle();
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_sel = 3'd7;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
  endtask

  // one access per tick, sampled at the next edge
  task automatic bist_access(input int select, input int address, input bit write, input bit read,
                             input logic [63:0] data, input logic [63:0] mask);
    bist_read_t item;
    logic [63:0] width_mask;
    width_mask = select < 4 ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_ffff_ffff;
    bist_sel = 3'(select);
    bist_addr = 9'(address);
    bist_din = data;
    bist_bm = mask;
    bist_wen = write;
    bist_ren = read;
    if (write && select < 7) begin
      bist_model[select][address] = (bist_model[select][address] & ~mask) | (data & mask);
      bist_model[select][address] &= width_mask;
      bist_known[select][address] |= mask | ~width_mask;
    end
    if (read) begin
      item.edge_cycle = cycle + 1;
      if (select < 7) begin
        item.value = bist_model[select][address];
        item.mask = bist_known[select][address];
      end else begin
        item.value = 64'd0;
        item.mask = 64'd0;
      end
      bist_reads.push_back(item);
    end
    tick();
    bist_idle();
  endtask

  task automatic bist_begin();
    bist_idle();
    bist_en = 1'b1;
    repeat (2) tick();
  endtask

  task automatic bist_end();
    bist_idle();
    repeat (6) tick();
    bist_check_on = 1'b0;
    bist_reads.delete();
    bist_have_active = 1'b0;
    bist_en = 1'b0;
    repeat (6) tick();
  endtask

  // random memory contents, with the core held in reset
  task automatic bist_fill();
    bist_begin();
    for (int select = 0; select < 7; select++) begin
      for (int address = 0; address < 512; address++) begin
        bist_access(select, address, 1'b1, 1'b0, random64(), 64'hffff_ffff_ffff_ffff);
      end
    end
    bist_end();
  endtask

  //--------------------------------------------------------------------
  // Cases and phases
  //--------------------------------------------------------------------

  task automatic load_case(input string name, input int offset);
    string directory;
    int handle;
    directory = {"tests/cases/", name, "/"};
    handle = $fopen({directory, "counts.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: %scounts.hex missing", name, directory));
      finish_run();
    end
    $fclose(handle);
    case_name = name;
    stimulus_offset = offset;
    counts[0] = 32'hffff_ffff;
    $readmemh({directory, "counts.hex"}, counts);
    if (counts[0] + offset > MaxBeats || counts[1] > MaxElements || counts[2] > MaxRows || counts[2] == 0) begin
      fail($sformatf("case %s: counts %0d %0d %0d out of range", name, counts[0], counts[1], counts[2]));
      finish_run();
    end
    stimulus_count = int'(counts[0]) + offset;
    expect_count = int'(counts[1]);
    row_count = int'(counts[2]);

    // Fill with a pattern whose pad bits are set, to show a short or long file.
    for (int i = offset; i <= stimulus_count && i < MaxBeats; i++) stimulus[i] = {3'b111, 81'h0};
    for (int i = 0; i <= expect_count && i < MaxElements; i++) expected[i] = {3'b111, 57'h0};
    for (int i = 0; i <= row_count && i < MaxRows; i++) rows[i] = {120'h0, 32'hffff_ffff};
    $readmemh({directory, "beats.hex"}, stimulus, offset);
    $readmemh({directory, "expect.hex"}, expected);
    $readmemh({directory, "settings.hex"}, rows);
    for (int i = offset; i < stimulus_count; i++)
      if (stimulus[i][83:81] != 3'b0) begin
        fail($sformatf("case %s: beats.hex line %0d missing or malformed", name, i - offset));
        finish_run();
      end
    if (stimulus_count < MaxBeats && stimulus[stimulus_count][83:81] != 3'b111) fail($sformatf("case %s: beats.hex too long", name));
    for (int i = 0; i < expect_count; i++)
      if (expected[i][59:57] != 3'b0) begin
        fail($sformatf("case %s: expect.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    if (expect_count < MaxElements && expected[expect_count][59:57] != 3'b111)
      fail($sformatf("case %s: expect.hex too long", name));
    for (int i = 0; i < row_count; i++)
      if (rows[i][31:25] != 7'b0) begin
        fail($sformatf("case %s: settings.hex line %0d missing or malformed", name, i));
        finish_run();
      end
    if (rows[row_count][31:25] != 7'h7f) fail($sformatf("case %s: settings.hex too long", name));
    $display("case %s: %0d beats, %0d elements, %0d settings rows", name, stimulus_count - offset, expect_count,
             row_count);
  endtask

  task automatic begin_phase(input expect_mode_t mode);
    in_accepted = 0;
    in_stall_cycles = 0;
    out_count = 0;
    expect_mode = mode;
    release_open = 1'b0;
    figure_elements = 0;
    figure_cycles = 0;
    in_limit = 0;
    for (int i = 0; i < stimulus_count; i++) beat_cycle[i] = -1;
    for (int i = 0; i < MaxRows; i++) begin
      row_commit_cycle[i] = -1;
      row_released[i] = 1'b0;
    end
  endtask

  task automatic wait_stream_done(input int idle_limit);
    longint last_progress;
    int last_in;
    int last_out;
    last_progress = cycle;
    last_in = in_accepted;
    last_out = out_count;
    while (!(in_accepted >= stimulus_count && (expect_mode != ExpectExact || out_count >= expect_count))) begin
      tick();
      if (in_accepted != last_in || out_count != last_out) begin
        last_progress = cycle;
        last_in = in_accepted;
        last_out = out_count;
      end
      if (cycle - last_progress > idle_limit) begin
        fail($sformatf("case %s stalled: %0d of %0d beats accepted, %0d of %0d elements", case_name,
                       in_accepted, stimulus_count, out_count, expect_count));
        return;
      end
    end

    // extra elements would show here
    repeat (600) tick();
    $display("case %s: %0d beats accepted, %0d of %0d elements", case_name, in_accepted, out_count,
             expect_count);
  endtask

  //--------------------------------------------------------------------
  // Settings rows through the register file
  //--------------------------------------------------------------------

  task automatic write_holding(input int i);
    write_row(rows[i]);
  endtask

  task automatic write_row(input logic [151:0] row);
    int address_delay;
    int data_delay;
    address_delay = 0;
    data_delay = 0;
    if (rows_lags) begin
      address_delay = random_range(0, 2);
      data_delay = random_range(0, 2);
    end
    axil_write(AddrCellId, {23'b0, row[112:104]}, 4'hf, address_delay, data_delay);
    axil_write(AddrCoeff, {26'b0, row[101:96]}, 4'hf, data_delay, address_delay);
    axil_write(AddrModLo, row[63:32]);
    axil_write(AddrModHi, {14'b0, row[81:64]}, 4'hf, address_delay, 0);
    axil_write(AddrAlloc, {7'b0, row[24:0]}, 4'hf, 0, data_delay);
  endtask

  // returns at the tick after the commit took effect
  task automatic commit_row(input int i);
    int target;
    wait_write_idle();
    target = commit_count + 1;
    fork
      axil_write(AddrCommit, 32'h1);
    join_none
    while (commit_count < target) tick();
    row_commit_cycle[i] = commit_cycle;
  endtask

  task automatic release_row(input int i);
    in_limit = i + 1 < row_count ? row_beat_index(i + 1) : Open;
    row_released[i] = 1'b1;
  endtask

  task automatic wait_accepted(input int count);
    while (in_accepted < count) begin
      rows_waiting = 1'b1;
      tick();
    end
    rows_waiting = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    while (in_accepted < count) tick();
  endtask

  // A tick after edge P at which every beat before index was taken, no beat
  // is offered and tready is high, so that a beat offered now is taken at P+1.
  task automatic wait_input_idle(input int index, input bit axil_next);
    wait_write_idle();
    forever begin
      if (in_accepted == index && !sample_s_valid && sample_s_ready && (((cycle + 1) % 2 == 0) == axil_next))
        break;
      tick();
    end
  endtask

  task automatic landing(input bit ok, input int i, input string what);
    if (!ok) begin
      if (rows_strict) fail($sformatf("row %0d: %s not reached", i, what));
      else $display("note: row %0d: %s not reached", i, what);
    end
  endtask

  task automatic decoy_settings(input int i);
    logic [151:0] row;
    row = rows[i];
    axil_write(AddrCellId, {23'b0, ~row[112:104]});
    axil_write(AddrCoeff, {26'b0, ~row[101:96]});
    axil_write(AddrModLo, 32'hffff_ffff);
    axil_write(AddrModHi, 32'h0003_ffff);
    axil_write(AddrAlloc, 32'h0);

    // none of these may commit
    axil_write(AddrCommit, 32'h1, 4'b1110);
    axil_write(AddrCommit, 32'h0);
    axil_write(AddrCommit, 32'hffff_fffe);
    axil_check(AddrCommit);
  endtask

  task automatic run_rows();
    longint beat_edge;
    longint target_beat;
    longint last_axil;
    longint next_axil;
    for (int i = 1; i < row_count; i++)
      if (after_type(row_mode[i])
          && (row_mode[i - 1] inside {RowLate, RowBefore, RowBeforeOnAxil, RowHoldingWrite})) begin
        fail($sformatf("bench plan: row %0d mode %s cannot follow %s", i, row_mode[i].name(),
                       row_mode[i - 1].name()));
        return;
      end
    in_limit = row_beat_index(0);
    for (int i = 0; i < row_count; i++) begin
      while (rows_go <= i) begin
        rows_waiting = 1'b1;
        tick();
      end
      rows_waiting = 1'b0;
      write_holding(i);
      if (i == 0) begin
        commit_row(0);
      end else begin
        case (row_mode[i])
          RowEarly: begin
            release_row(i - 1);
            wait_accepted(row_beat_index(i - 1) + 1);
            commit_row(i);
          end
          RowSameEdge: begin
            wait_input_idle(row_beat_index(i - 1), 1'b1);
            release_row(i - 1);
            commit_row(i);
            landing(row_commit_cycle[i] == beat_cycle[row_beat_index(i - 1)], i,
                    "commit at the edge of the previous symbol 0");
          end
          RowAfter, RowAfterOnAxil: begin
            wait_input_idle(row_beat_index(i - 1), row_mode[i] == RowAfterOnAxil);
            release_row(i - 1);
            tick();
            beat_edge = cycle;
            commit_row(i);
            landing(beat_cycle[row_beat_index(i - 1)] == beat_edge
                    && row_commit_cycle[i] == beat_edge + (row_mode[i] == RowAfterOnAxil ? 2 : 1),
                    i, "commit in the cycle after the previous symbol 0");
          end
          RowLate: begin
            wait_accepted(row_beat_index(i - 1) + 1);
            wait_write_idle();
            // launch when the next axil_clk edge is the last one before the beat
            forever begin
              target_beat = cycle + 1 + (row_beat_index(i) - in_accepted);
              last_axil = (target_beat - 1) % 2 == 0 ? target_beat - 1 : target_beat - 2;
              next_axil = (cycle + 1) % 2 == 0 ? cycle + 1 : cycle + 2;
              if (next_axil >= last_axil) break;
              rows_waiting = 1'b1;
              tick();
            end
            rows_waiting = 1'b0;
            commit_row(i);
            release_row(i);
          end
          RowBefore, RowBeforeOnAxil: begin
            wait_input_idle(row_beat_index(i), 1'b1);
            commit_row(i);
            if (row_mode[i] == RowBeforeOnAxil) tick();
            release_row(i);
            tick();
            landing(beat_cycle[row_beat_index(i)] == row_commit_cycle[i] + (row_mode[i] == RowBeforeOnAxil ? 2 : 1),
                    i, "commit in the cycle before symbol 0");
          end
          default: begin
            wait_accepted(row_beat_index(i - 1) + 1);
            commit_row(i);
            if (row_mode[i] == RowDecoy) decoy_settings(i);
            if (row_mode[i] == RowHoldingWrite) begin
              // a holding register written at the edge that takes symbol 0
              wait_input_idle(row_beat_index(i), 1'b1);
              release_row(i);
              fork
                axil_write(AddrCellId, {23'b0, ~rows[i][112:104]});
              join_none
              tick();
              beat_edge = cycle;
              wait_write_idle();
              landing(beat_cycle[row_beat_index(i)] == beat_edge && write_effect_cycle == beat_edge, i,
                      "holding write at the edge of symbol 0");
            end
          end
        endcase
      end
      if (!row_released[i] && !(i + 1 < row_count && after_type(row_mode[i + 1]))) release_row(i);
    end
    rows_waiting = 1'b1;
  endtask

  // Each row's set must be committed before its symbol 0 is taken and not
  // before the previous row's symbol 0.
  task automatic check_rows(input bit all_taken);
    longint beat_edge;
    longint previous_edge;
    for (int i = 0; i < row_count; i++) begin
      beat_edge = beat_cycle[row_beat_index(i)];
      if (beat_edge < 0) begin
        if (all_taken) fail($sformatf("row %0d: symbol 0 never taken", i));
        continue;
      end
      previous_edge = i > 0 ? beat_cycle[row_beat_index(i - 1)] : -1;
      $display("row %0d (%s): commit at edge %0d, symbol 0 taken at edge %0d (%0d later)", i,
               row_mode[i].name(), row_commit_cycle[i], beat_edge, beat_edge - row_commit_cycle[i]);
      if (row_commit_cycle[i] < 0 || row_commit_cycle[i] >= beat_edge
          || (i > 0 && row_commit_cycle[i] < previous_edge))
        fail($sformatf("bench: row %0d committed outside its window", i));
    end
  endtask

  //--------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------

  task automatic start_up(input bit fill);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) tick();
    if (fill) bist_fill();
    started = 1'b1;

    // both released so that the next edge is an axil_clk edge
    while (cycle % 2 == 0) tick();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    reset_register_model();

    // first access in the first axil_clk cycle after the reset
    tick();
    axil_check(AddrId);
    repeat (4) tick();
  endtask

  // Asserts rst_n for its minimum of 4 clk cycles so that the first edge
  // sampling it low is an axil_clk edge or not, and axil_rst_n with it for
  // 2 axil_clk cycles when both is set. Returns at the tick after the last
  // edge sampling rst_n low, having released both. In test mode the resets
  // skip their synchronizers, so the windows start at the first edge that
  // samples them low and the readies are back two edges after they rise.
  task automatic pulse_resets(input bit on_axil_edge, input bit core, input bit both, output longint first_edge);
    while ((((cycle + 1) % 2) == 0) != on_axil_edge) tick();
    first_edge = cycle + 1;
    if (core) begin
      rst_n = 1'b0;
      core_window_from = test_mode ? first_edge : first_edge + 3;
      core_window_to = test_mode ? first_edge + 3 : first_edge + 6;
      core_ready_edge = test_mode ? first_edge + 5 : -1;
    end
    if (both) begin
      axil_rst_n = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      if (test_mode) begin
        axil_window_from = on_axil_edge ? first_edge : first_edge + 1;
        axil_window_to = axil_window_from + 2;
        axil_ready_edge = axil_window_from + 6;
      end else if (on_axil_edge) begin
        axil_window_from = first_edge + 6;
        axil_window_to = first_edge + 8;
      end else begin
        axil_window_from = first_edge + 7;
        axil_window_to = first_edge + 9;
      end
    end
    repeat (4) tick();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------

  task automatic traffic(input string name, input row_mode_t mode1, input row_mode_t mode2,
                         input row_mode_t mode3);
    load_case(name, 0);
    begin_phase(ExpectExact);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    row_mode[1] = mode1;
    row_mode[2] = mode2;
    row_mode[3] = mode3;
    fork
      run_rows();
    join_none
    wait_stream_done(4000);
    check_rows(1'b1);
  endtask

  task automatic run_workload();
    cycle_limit = cycle + 40000;
    start_up(1'b0);
    traffic("workload", RowEarly, RowLate, RowLate);
    if (figure_cycles > 0)
      $display("FIGURE elements_per_kcycle %0d", figure_elements * 1000 / figure_cycles);
    else
      fail("no release completed");
    $display("FIGURE input_stall_cycles %0d", in_stall_cycles);
    $display("workload: %0d elements in releases over %0d cycles", figure_elements, figure_cycles);
  endtask

  task automatic run_backpressure();
    cycle_limit = cycle + 60000;
    start_up(1'b1);
    out_mode = OutRandom;
    out_ready_pct = 70;
    out_stall_pct = 60;
    in_scramble = 1'b1;
    traffic("backpressure", RowEarly, RowHoldingWrite, RowPlain);
    $display("backpressure: input held back %0d cycles, longest wait of an offered element %0d cycles",
             in_held_cycles, longest_wait);
    if (longest_wait < 301) fail("no output stall longer than one symbol");
    if (in_held_cycles == 0) fail("the input was never held back");
  endtask

  task automatic run_settings();
    cycle_limit = cycle + 50000;
    start_up(1'b1);
    in_gap_pct = 10;
    rows_lags = 1'b1;
    out_mode = OutRandom;
    out_ready_pct = 90;
    out_stall_pct = 0;
    traffic("settings", RowDecoy, RowDecoy, RowDecoy);
  endtask

  task automatic run_fullscale();
    cycle_limit = cycle + 30000;
    start_up(1'b0);
    in_scramble = 1'b1;
    rows_strict = 1'b1;
    traffic("fullscale", RowAfterOnAxil, RowBeforeOnAxil, RowPlain);
  endtask

  task automatic run_breaks();
    cycle_limit = cycle + 70000;
    start_up(1'b1);
    load_case("breaks", 0);
    begin_phase(ExpectExact);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none

    // discarded without a break before the first symbol 0, then in step
    wait_beats(50);
    read_status(32'h0, "before the first subframe");
    wait_beats(1000);
    read_status(32'h2, "inside the first subframe");
    wait_stream_done(4000);
    check_rows(1'b1);

    // BREAK clears only on a 1 written in byte 0
    read_status(32'h1, "after the breaks");
    axil_write(AddrStatus, 32'h1, 4'b1110);
    read_status(32'h1, "after a write without byte 0");
    axil_write(AddrStatus, 32'hffff_fffe);
    read_status(32'h1, "after writing 0 to BREAK");
    axil_write(AddrStatus, 32'h1, 4'b0001);
    read_status(32'h0, "after clearing BREAK");

    held_release("held_release");
    held_release("direct_start");
    cut_reference();
  endtask

  // The release of symbols 1 to 4 is decided, then a break follows and the
  // input reaches the next symbol 0, which brings another set: after
  // discarded beats (held_release) or at once (direct_start). The output is
  // held from inside the release of symbols 12 and 13 until that symbol 0 is
  // taken, so the decided release starts only after the pending set has
  // been overwritten, and the symbol 0 waits for its grid slot.
  task automatic held_release(input string name);
    int hold_from;
    int zero_beat;
    int held_at;
    longint hold_start;
    longint zero_edge;
    longint held_before;
    longint held_at_zero;
    load_case(name, 0);
    begin_phase(ExpectExact);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none

    // BREAK cleared inside the first subframe, to be set again by the break
    wait_beats(1000);
    axil_write(AddrStatus, 32'h1);
    read_status(32'h2, $sformatf("inside the first subframe of %s", name));

    // hold from inside symbol 13 of the first subframe
    hold_from = -1;
    for (int i = 0; i < expect_count && hold_from < 0; i++)
      if (expected[i][52:45] % 8'd14 == 8'd13) hold_from = i + random_range(0, 250);
    zero_beat = row_beat_index(2);
    held_before = in_held_cycles;
    while (out_count < hold_from) tick();
    out_hold = 1'b1;
    hold_start = cycle;
    held_at = out_count;
    while (in_accepted <= zero_beat && cycle - hold_start < 3000) tick();
    held_at_zero = in_held_cycles;
    repeat (8) tick();
    out_hold = 1'b0;
    zero_edge = beat_cycle[zero_beat];
    $display("%s: output held from edge %0d at element %0d for %0d cycles, next symbol 0 taken at edge %0d", name,
             hold_start, held_at, cycle - hold_start, zero_edge);
    if (zero_edge < 0 || out_count != held_at)
      fail("the next symbol 0 was not taken while the decided release waited");
    if (in_held_cycles == held_at_zero)
      fail("the input was not held back after the next symbol 0, so it never waited for its grid slot");

    wait_stream_done(4000);
    check_rows(1'b1);
    $display("%s: input held back %0d cycles", name, in_held_cycles - held_before);
    read_status(32'h3, $sformatf("after %s", name));
  endtask

  // Reference symbols cut after one to three beats or ended at their last
  // pilot, each followed at once by a symbol 0 that starts a subframe
  task automatic cut_reference();
    load_case("cut_reference", 0);
    begin_phase(ExpectExact);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none
    wait_stream_done(4000);
    check_rows(1'b1);
    read_status(32'h3, "after the cut reference symbols");
  endtask

  task automatic run_reset_core();
    longint first_edge;
    int reset_beat;
    int elements_before;
    cycle_limit = cycle + 50000;
    start_up(1'b1);

    // Beats 0, 1 and 5 of the workload ahead of it set BREAK, and the
    // workload's own first beat then starts the subframe.
    load_case("workload", 3);
    stimulus[0] = stimulus[3];
    stimulus[1] = stimulus[4];
    stimulus[2] = stimulus[8];
    begin_phase(ExpectPrefix);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none
    wait_beats(200);
    read_status(32'h3, "after the break ahead of the workload");

    // rst_n alone while the release of symbols 1 to 4 of the second subframe leaves
    reset_beat = 3 + 5750 + random_range(0, 800);
    while (!(in_accepted >= reset_beat && rows_waiting)) tick();
    pulse_resets(seed % 2 == 1, 1'b1, 1'b0, first_edge);
    disable fork;
    elements_before = out_count;
    $display("rst_n low from edge %0d (%s axil_clk edge), %0d beats and %0d elements taken", first_edge,
             first_edge % 2 == 0 ? "an" : "not an", in_accepted, elements_before);
    if (elements_before == 0) fail("no element before the reset");

    // the stream that follows starts mid-subframe
    load_case("reset_tail", 0);
    in_flush = 1'b1;
    begin_phase(ExpectExact);
    in_limit = row_beat_index(0);

    // access in the first cycle after the reset; registers kept, BREAK cleared
    tick();
    read_status(32'h0, "in the first cycle after rst_n");
    check_all_registers();
    for (int i = 0; i < row_count; i++) row_mode[i] = i == 1 ? RowBeforeOnAxil : RowPlain;
    fork
      run_rows();
    join_none
    wait_stream_done(4000);
    check_rows(1'b1);
    $display("reset_core: first beat after the reset taken at edge %0d, reset released at edge %0d",
             beat_cycle[0], first_edge + 4);
  endtask

  task automatic run_reset_axil();
    int reset_beat;
    longint first_edge;
    cycle_limit = cycle + 40000;
    start_up(1'b0);
    load_case("commit_edge", 0);
    begin_phase(ExpectExact);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    rows_go = 2;
    fork
      run_rows();
    join_none

    // A write to CELL_ID has its address offered but no data when
    // axil_rst_n is asserted, during the second subframe.
    reset_beat = row_beat_index(1) + 1600 + random_range(0, 1500);
    while (!(in_accepted >= reset_beat && rows_waiting && !write_busy && !read_busy)) tick();
    s_axil_awaddr = AddrCellId;
    s_axil_awvalid = 1'b1;
    repeat (3) tick();
    while (cycle % 2 == 1) tick();
    first_edge = cycle + 2;
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    axil_window_from = first_edge + 6;
    axil_window_to = first_edge + 8;
    repeat (3) tick();
    reset_register_model();
    tick();
    axil_rst_n = 1'b1;
    $display("axil_rst_n low at edges %0d and %0d, %0d beats and %0d elements taken", first_edge,
             first_edge + 2, in_accepted, out_count);

    // first access in the first axil_clk cycle after the reset
    repeat (2) tick();
    axil_check(AddrId);
    check_all_registers();
    read_status(32'h2, "after axil_rst_n in mid-subframe");

    // the committed set is back at its reset values, so the next row is written again
    rows_go = Open;
    wait_stream_done(4000);
    check_rows(1'b1);
  endtask

  task automatic reset_both_in_traffic(input bit on_axil_edge, input int reset_from, input int reset_span,
                                       input string next_case, input expect_mode_t next_mode);
    longint first_edge;
    int reset_beat;
    reset_beat = reset_from + random_range(0, reset_span);
    while (!(in_accepted >= reset_beat && rows_waiting)) tick();
    pulse_resets(on_axil_edge, 1'b1, 1'b1, first_edge);
    disable fork;
    reset_register_model();
    $display("rst_n and axil_rst_n low from edge %0d (%s axil_clk edge), %0d beats and %0d elements taken",
             first_edge, on_axil_edge ? "an" : "not an", in_accepted, out_count);
    load_case(next_case, 0);
    in_flush = 1'b1;
    begin_phase(next_mode);
    in_limit = row_beat_index(0);
    tick();
    while (cycle % 2 == 1) tick();
    axil_check(AddrId);
    check_all_registers();
    read_status(32'h0, "after both resets");
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none
  endtask

  //--------------------------------------------------------------------
  // Resets over the transfers between the clocks
  //--------------------------------------------------------------------

  typedef enum int {CopyTransfer, ClearTransfer, StatusTransfer} transfer_t;

  localparam int SweepElements = 100;

  int  sweep_outcomes [3][2][2];

  task automatic wait_elements(input int count);
    longint start;
    start = cycle;
    while (out_count < count && cycle - start < 4000) tick();
    if (out_count < count)
      fail($sformatf("case %s: %0d of %0d elements after the reset", case_name, out_count, count));
  endtask

  // Core reset, then the holding registers and the committed set at the
  // row of sweep_set, with the input idle
  task automatic sweep_prepare();
    longint first_edge;
    pulse_resets(cycle % 2 == 0, 1'b1, 1'b0, first_edge);
    either_stream = 1'b0;
    begin_phase(ExpectNone);
    in_flush = 1'b1;
    load_case("sweep_set", 0);
    write_holding(0);
    axil_write(AddrCommit, 32'h1);
  endtask

  // BREAK set by a skipped beat, then 12 beats in step, so STATUS is 0x3
  task automatic sweep_break();
    load_case("sweep_set", 2);
    stimulus[0] = make_beat(0, 0);
    stimulus[1] = make_beat(0, 2);
    begin_phase(ExpectNone);
    in_limit = 14;
    wait_beats(14);
    repeat (6) tick();
    read_status(32'h3, "before a reset trial");
  endtask

  // After rst_n the input discards three beats from inside symbol 0 and
  // then decodes a symbol 0 from scratch.
  task automatic sweep_after_core();
    in_flush = 1'b1;
    load_case("sweep_set", 3);
    for (int i = 0; i < 3; i++) stimulus[i] = stimulus[4 + i];
    begin_phase(ExpectPrefix);
    in_limit = stimulus_count;
    read_status(32'h0, "after rst_n");
    wait_elements(SweepElements);
  endtask

  // One reset, rst_n (core) or axil_rst_n, for its minimum of 4 clk
  // cycles, first sampled at reset_edge, around one transfer at
  // transfer_edge: the symbol 0 copy, the BREAK clear or the STATUS read.
  task automatic sweep_trial(input transfer_t transfer, input bit core, input bit transfer_on_axil,
                             input int offset);
    longint transfer_edge;
    longint reset_edge;
    longint axil_first;
    longint either_from;
    longint either_to;
    longint taken_edge;
    bit     offered;
    bit     released;
    bit     use_reset_set;
    string  outcome;
    string  reset_name;
    string  place;

    sweep_prepare();
    if (transfer == CopyTransfer) begin
      if (!core) begin
        load_case("sweep_reset", 0);
        for (int i = 0; i < expect_count; i++) expected_other[i] = expected[i];
        load_case("sweep_set", 0);
      end
      begin_phase(ExpectPrefix);
      either_stream = !core;
      match_main = 1'b1;
      match_other = 1'b1;
      wait_input_idle(0, transfer_on_axil);
    end else begin
      sweep_break();
      while ((cycle + 1) % 2 != 0) tick();
    end
    transfer_edge = cycle + 9;
    reset_edge = transfer_edge + offset;
    axil_first = reset_edge % 2 == 0 ? reset_edge : reset_edge + 1;
    either_from = reset_edge;
    either_to = core ? reset_edge + 6 : axil_first + 6;

    // edges around the transfer
    offered = 1'b0;
    released = 1'b0;
    taken_edge = -1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(released && offered && (taken_edge >= 0 || transfer == CopyTransfer))) begin
      if (cycle + 1 == reset_edge) begin
        if (core) begin
          rst_n = 1'b0;
          core_window_from = reset_edge + 3;
          core_window_to = reset_edge + 6;
        end else begin
          axil_rst_n = 1'b0;
          axil_window_from = axil_first + 6;
          axil_window_to = axil_first + 8;
        end
      end
      if (cycle + 1 == reset_edge + 4) begin
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        if (!core) reset_register_model();
        released = 1'b1;
      end
      if (cycle + 1 == transfer_edge) begin
        offered = 1'b1;
        case (transfer)
          CopyTransfer: in_limit = core ? 1 : stimulus_count;
          ClearTransfer: begin
            write_busy = 1'b1;
            s_axil_awaddr = AddrStatus;
            s_axil_wdata = 32'h1;
            s_axil_wstrb = 4'hf;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
          end
          default: begin
            read_busy = 1'b1;
            s_axil_araddr = AddrStatus;
            s_axil_arvalid = 1'b1;
          end
        endcase
      end
      tick();

      // The core drops a symbol 0 refused at its edge, so that whatever
      // the reset did, the next beats are discarded.
      if (transfer == CopyTransfer && cycle == transfer_edge) begin
        if (beat_cycle[0] == transfer_edge) taken_edge = cycle;
        if (core) begin
          in_limit = 0;
          in_flush = beat_cycle[0] != transfer_edge;
        end
      end
      if (transfer == ClearTransfer && axil_edge) begin
        if (aw_taken_cycle == cycle) s_axil_awvalid = 1'b0;
        if (w_taken_cycle == cycle) s_axil_wvalid = 1'b0;
        if (offered && !s_axil_awvalid && !s_axil_wvalid && taken_edge < 0) taken_edge = write_effect_cycle;
      end
      if (transfer == StatusTransfer && axil_edge && s_axil_arvalid && ar_taken_cycle == cycle) begin
        s_axil_arvalid = 1'b0;
        taken_edge = cycle;
      end
      if (cycle > transfer_edge + 40) begin
        fail($sformatf("transfer offered at edge %0d never taken", transfer_edge));
        return;
      end
    end

    // responses
    repeat (4) tick();
    write_busy = 1'b0;
    read_busy = 1'b0;

    // what each port must show afterwards
    outcome = "";
    case (transfer)
      CopyTransfer: begin
        if (core) begin
          outcome = taken_edge >= 0 ? "symbol 0 taken, then cleared" : "symbol 0 refused";
          sweep_outcomes[0][1][taken_edge >= 0] = 1;
          sweep_after_core();
        end else begin
          tick();
          read_status(32'h2, "in the first cycle after axil_rst_n");
          check_all_registers();
          wait_elements(SweepElements);
          use_reset_set = !match_main;
          outcome = use_reset_set ? "reset set" : "old set";
          if (match_main && match_other) fail("the two expected streams do not differ");
          if (taken_edge != transfer_edge) fail("symbol 0 not taken at its edge with the core running");
          if (transfer_edge <= either_from && use_reset_set)
            fail($sformatf("copy at edge %0d, before the reset at %0d, took the reset set", transfer_edge,
                           reset_edge));
          if (transfer_edge >= either_to && !use_reset_set)
            fail($sformatf("copy at edge %0d, after the register file reset, took the old set", transfer_edge));
          sweep_outcomes[0][0][use_reset_set] = 1;
        end
      end
      ClearTransfer: begin
        if (core) begin
          outcome = "BREAK 0";
          if (taken_edge != transfer_edge) fail("BREAK clear not taken at its edge");
          sweep_after_core();
        end else begin
          logic [31:0] data;
          axil_read(AddrStatus, data);
          outcome = $sformatf("clear taken at edge %0d, STATUS 0x%0h", taken_edge, data);
          if (data !== 32'h2 && data !== 32'h3)
            fail($sformatf("STATUS 0x%08h after axil_rst_n", data));
          else if ((taken_edge < either_from || taken_edge > either_to) && data !== 32'h2)
            fail($sformatf("BREAK clear taken at edge %0d, outside the reset at %0d, was lost", taken_edge,
                           reset_edge));
          sweep_outcomes[1][0][data[0]] = 1;
          check_all_registers();
        end
      end
      default: begin
        if (core) begin
          outcome = last_read_cycle == taken_edge ? $sformatf("STATUS 0x%0h", last_read_data) : "no data";
          if (last_read_cycle != taken_edge || taken_edge != transfer_edge)
            fail("STATUS read not answered with the core in reset");
          else if (last_read_data !== 32'h3 && last_read_data !== 32'h0)
            fail($sformatf("STATUS read 0x%08h, neither the old value nor the reset value", last_read_data));
          else if ((transfer_edge <= either_from && last_read_data !== 32'h3)
                   || (transfer_edge >= reset_edge + 3 && last_read_data !== 32'h0))
            fail($sformatf("STATUS read at edge %0d with rst_n from edge %0d gave 0x%0h", transfer_edge,
                           reset_edge, last_read_data));
          sweep_outcomes[2][1][last_read_data == 32'h0] = 1;
          sweep_after_core();
        end else begin
          outcome = last_read_cycle == taken_edge ? $sformatf("STATUS 0x%0h", last_read_data)
                                                  : "no data, read lost in the reset";
          if (last_read_cycle == taken_edge && last_read_data !== 32'h3)
            fail($sformatf("STATUS read 0x%08h with only the register file in reset", last_read_data));
          if (last_read_cycle != taken_edge && (taken_edge < either_from || taken_edge > either_to))
            fail($sformatf("STATUS read taken at edge %0d, outside the reset, not answered", taken_edge));
          sweep_outcomes[2][0][last_read_cycle != taken_edge] = 1;
          read_status(32'h3, "after axil_rst_n");
          check_all_registers();
        end
      end
    endcase
    reset_name = core ? "rst_n" : "axil_rst_n";
    place = transfer_edge % 2 == 0 ? "axil_clk edge" : "between axil_clk edges";
    $display("sweep: %s, %s from edge %0d, transfer at edge %0d (%s): %s", transfer.name(), reset_name,
             reset_edge, transfer_edge, place, outcome);
  endtask

  // Every reset alone, first sampled from six clk edges before each
  // transfer to two after it, so that both the port edge and the edge at
  // which the synchronized reset acts pass over the transfer.
  task automatic reset_sweep();
    longint first_edge;
    for (int offset = -6; offset <= 2; offset++) begin
      sweep_trial(CopyTransfer, 1'b1, 1'b1, offset);
      sweep_trial(CopyTransfer, 1'b0, 1'b1, offset);
      sweep_trial(CopyTransfer, 1'b0, 1'b0, offset);
      sweep_trial(ClearTransfer, 1'b1, 1'b1, offset);
      sweep_trial(ClearTransfer, 1'b0, 1'b1, offset);
      sweep_trial(StatusTransfer, 1'b1, 1'b1, offset);
      sweep_trial(StatusTransfer, 1'b0, 1'b1, offset);
    end

    // the sweep must have crossed each reset's acting edge
    if (!(sweep_outcomes[0][0][0] && sweep_outcomes[0][0][1]))
      fail("symbol 0 copies never took both the old set and the reset set");
    if (!(sweep_outcomes[0][1][0] && sweep_outcomes[0][1][1]))
      fail("symbol 0 never both taken and refused around rst_n");
    if (!(sweep_outcomes[2][1][0] && sweep_outcomes[2][1][1]))
      fail("STATUS reads around rst_n never gave both the old value and 0");

    // nothing of the last trial may follow into the next phase
    pulse_resets(cycle % 2 == 0, 1'b1, 1'b0, first_edge);
    either_stream = 1'b0;
    in_flush = 1'b1;
  endtask

  task automatic run_reset_both();
    cycle_limit = cycle + 200000;
    start_up(1'b1);
    reset_sweep();
    load_case("backpressure", 0);
    begin_phase(ExpectPrefix);
    for (int i = 0; i < row_count; i++) row_mode[i] = RowPlain;
    fork
      run_rows();
    join_none
    reset_both_in_traffic(1'b1, 1700, 600, "reset_tail", ExpectPrefix);
    reset_both_in_traffic(1'b0, 2650, 600, "reset_tail", ExpectPrefix);

    // Test mode takes both resets straight from their ports, in and out.
    // It stays on to the end, so the synchronizers never take over again.
    while (!(in_accepted >= 1200 && rows_waiting)) tick();
    test_mode = 1'b1;
    reset_both_in_traffic(random32() % 2 == 0, 2400, 600, "reset_tail", ExpectExact);
    wait_stream_done(4000);
    check_rows(1'b1);
  endtask

  //--------------------------------------------------------------------
  // Both resets together, long resets, first access after a reset
  //--------------------------------------------------------------------

  typedef enum int {CommitCrossing, SettingsCopy, BreakSetClear} crossing_t;

  localparam int TogetherElements = 300;

  // per crossing: transfer beat taken, refused; write taken before the
  // register reset acted, taken after it
  bit together_seen [3][4];
  int together_zero;

  // row 0 of a case's settings, read without loading the case
  task automatic read_case_row(input string name, output logic [151:0] row);
    logic [151:0] table_rows [MaxRows];
    for (int i = 0; i < MaxRows; i++) table_rows[i] = {120'h0, 32'hffff_ffff};
    $readmemh({"tests/cases/", name, "/settings.hex"}, table_rows);
    row = table_rows[0];
    if (row[31:25] != 7'b0) fail($sformatf("case %s: settings.hex row 0 missing or malformed", name));
  endtask

  // random words in every holding register, some through partial strobes
  task automatic random_holding(input bit whole);
    logic [7:0] holding [5];
    holding = '{AddrCellId, AddrCoeff, AddrModLo, AddrModHi, AddrAlloc};
    foreach (holding[i])
      axil_write(holding[i], random32(), whole ? 4'hf : 4'(random_range(1, 15)), random_range(0, 1),
                 random_range(0, 1));
  endtask

  // A write and a read of one holding register presented together at this
  // tick, while the register file comes out of reset. Both must be taken at
  // accept_edge, the read with the value from before the write, and each
  // answered in the next cycle.
  task automatic first_access(input longint accept_edge, input string where);
    logic [7:0] holding [5];
    logic [7:0] address;
    longint write_taken;
    longint read_taken;
    int reads;
    holding = '{AddrCellId, AddrCoeff, AddrModLo, AddrModHi, AddrAlloc};
    wait_write_idle();
    while (read_busy) tick();
    write_busy = 1'b1;
    read_busy = 1'b1;
    reads = r_count;
    address = holding[random_range(0, 4)];
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = random32();
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    write_taken = -1;
    read_taken = -1;
    while (write_taken < 0 || read_taken < 0) begin
      tick();
      if (axil_edge) begin
        if (aw_taken_cycle == cycle) s_axil_awvalid = 1'b0;
        if (w_taken_cycle == cycle) s_axil_wvalid = 1'b0;
        if (ar_taken_cycle == cycle) s_axil_arvalid = 1'b0;
        if (write_taken < 0 && !s_axil_awvalid && !s_axil_wvalid) begin
          write_taken = cycle;
          if (!s_axil_bvalid) fail($sformatf("%s: no write response in the cycle after the write", where));
        end
        if (read_taken < 0 && !s_axil_arvalid) begin
          read_taken = cycle;
          if (!s_axil_rvalid) fail($sformatf("%s: no read data in the cycle after the read", where));
        end
      end
      if (cycle > accept_edge + 20) begin
        fail($sformatf("%s: write and read presented in the first cycle never taken", where));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (4) tick();
    if (write_taken != accept_edge || read_taken != accept_edge)
      fail($sformatf("%s: write taken at edge %0d, read at edge %0d, expected both at edge %0d", where,
                     write_taken, read_taken, accept_edge));
    if (r_count != reads + 1 || b_count != write_count)
      fail($sformatf("%s: %0d read and %0d write responses missing", where, reads + 1 - r_count,
                     write_count - b_count));
    write_busy = 1'b0;
    read_busy = 1'b0;
    axil_check(address);
  endtask

  // With the check stream past its symbol 0: STATUS and the registers after
  // both resets, then random holding words committed as the old set and the
  // new set written for the next crossing. Returns once every beat of the
  // stream is in and its first elements have left.
  task automatic together_settle(input crossing_t next);
    wait_beats(together_zero + 24);
    read_status(32'h2, "after both resets");
    check_all_registers();
    random_holding(1'b0);
    axil_write(AddrCommit, 32'h1);
    random_holding(1'b1);
    if (next == SettingsCopy) axil_write(AddrCommit, 32'h1);
    wait_beats(stimulus_count);
    wait_elements(TogetherElements);
  endtask

  // Both resets at their minimum lengths around one transfer between the
  // clocks, at transfer edge E: a COMMIT write at E with symbol 0 taken at E
  // or E + 1, symbol 0 alone at E, or a BREAK clear at E with the break beat
  // taken two or three edges before. rst_n is first sampled low at E + offset
  // for 4 clk edges, and axil_rst_n is driven low lag clk cycles after it
  // for 2 axil_clk edges. The block must come out as after power-up.
  //
  // After a COMMIT crossing the check stream waits until the COMMIT write has
  // been taken, so that its symbol 0 copies whatever a COMMIT taken after the
  // register reset left. Its refused symbol 0 is therefore withdrawn, as by
  // a master reset with the block, and not left waiting.
  task automatic together_trial(input crossing_t crossing, input int offset, input int lag, input bit on_axil);
    logic [7:0]  holding [5];
    logic [7:0]  first_address;
    longint transfer_edge;
    longint beat_edge;
    longint write_edge;
    longint write_due;
    longint core_edge;
    longint drop_edge;
    longint register_edge;
    longint write_taken;
    longint first_write_taken;
    longint read_taken;
    longint stream_edge;
    longint first_due;
    int     discards;
    int     first_after;
    bit     beat_offered;
    bit     beat_taken;
    bit     stream_open;
    bit     write_open;
    bit     first_write;
    string  place;
    string  beat_outcome;
    holding = '{AddrCellId, AddrCoeff, AddrModLo, AddrModHi, AddrAlloc};
    together_settle(crossing);

    // Next check stream: the transfer beat, beats to be discarded, then
    // sweep_reset. The output of the running one is still checked.
    discards = random_range(0, 3);
    load_case("sweep_reset", 1 + discards);
    together_zero = 1 + discards;
    for (int i = 1; i <= discards; i++)
      stimulus[i] = random_range(0, 3) == 0 ? make_beat(140, 0)
                                            : stimulus[together_zero + random_range(1, 1499)];
    stimulus[0] = crossing == BreakSetClear ? stimulus[together_zero + random_range(1, 1499)]
                                            : stimulus[together_zero];
    in_limit = 0;
    in_accepted = 0;
    for (int i = 0; i < stimulus_count; i++) beat_cycle[i] = -1;

    // plan the edges
    while (!(sample_s_ready && !sample_s_valid && !write_busy && !read_busy)) tick();
    transfer_edge = cycle + 10;
    if ((transfer_edge % 2 == 0) != (crossing != SettingsCopy || on_axil)) transfer_edge++;
    write_edge = -1;
    case (crossing)
      CommitCrossing: begin
        write_edge = transfer_edge;
        beat_edge = transfer_edge + (offset == -6 ? 0 : random_range(0, 1));
      end
      SettingsCopy: beat_edge = transfer_edge;
      default: begin
        write_edge = transfer_edge;
        beat_edge = transfer_edge - random_range(2, 3);
      end
    endcase
    core_edge = transfer_edge + offset;
    drop_edge = core_edge + lag;
    register_edge = drop_edge % 2 == 0 ? drop_edge : drop_edge + 1;

    beat_offered = 1'b0;
    beat_taken = 1'b0;
    stream_open = 1'b0;
    write_open = 1'b0;
    first_write = 1'b0;
    first_after = -1;
    stream_edge = core_edge + 4;
    write_taken = -1;
    first_write_taken = -1;
    read_taken = -1;
    write_busy = 1'b1;
    read_busy = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      // inputs for the next edge
      if (cycle + 1 == core_edge) begin
        rst_n = 1'b0;
        core_window_from = core_edge + 2;
        core_window_to = core_edge + 6;
      end
      if (cycle + 1 == drop_edge) begin
        axil_rst_n = 1'b0;
        axil_window_from = register_edge + 4;
        axil_window_to = register_edge + 8;
      end
      if (cycle + 1 == beat_edge) begin
        beat_offered = 1'b1;
        in_limit = stream_open ? stimulus_count : 1;
      end
      if (cycle + 1 == write_edge) begin
        write_open = 1'b1;
        s_axil_awaddr = crossing == CommitCrossing ? AddrCommit : AddrStatus;
        s_axil_wdata = 32'h1;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (cycle == register_edge + 2) reset_register_model();

      // The check stream is presented in the first clk cycle after rst_n
      // rises, and the old stream's output has been cleared by then.
      if (cycle + 1 == core_edge + 4) begin
        rst_n = 1'b1;
        stream_open = crossing != CommitCrossing;
        if (stream_open && beat_offered) in_limit = stimulus_count;
        out_count = 0;
        expect_mode = ExpectPrefix;
        release_open = 1'b0;
      end
      if (crossing == CommitCrossing && !stream_open && cycle + 1 >= core_edge + 4 && write_taken >= 0
          && cycle >= beat_edge && !in_flush) begin
        stream_open = 1'b1;
        stream_edge = cycle + 1;
        in_limit = stimulus_count;
      end

      // a read, and a write unless the transfer's own write still waits,
      // presented in the first axil_clk cycle after axil_rst_n rises
      if (cycle + 1 == register_edge + 4) begin
        axil_rst_n = 1'b1;
        first_address = holding[random_range(0, 4)];
        s_axil_araddr = first_address;
        s_axil_arvalid = 1'b1;
        if (write_edge < 0 || write_taken >= 0) begin
          first_write = 1'b1;
          write_open = 1'b1;
          s_axil_awaddr = first_address;
          s_axil_wdata = random32();
          s_axil_wstrb = 4'hf;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
        end
      end
      tick();

      // A symbol 0 not taken before the reset opens the check stream itself.
      if (cycle == beat_edge) begin
        beat_taken = beat_cycle[0] == beat_edge && beat_edge <= core_edge + 1;
        first_after = beat_taken ? 1 : 0;
        if ((beat_cycle[0] == beat_edge) != (beat_edge <= core_edge + 1 || beat_edge >= core_edge + 7))
          fail($sformatf("transfer beat at edge %0d %s with rst_n first low at edge %0d", beat_edge,
                         beat_cycle[0] == beat_edge ? "taken" : "refused", core_edge));
        if (!beat_taken && crossing == CommitCrossing) begin
          in_flush = 1'b1;
          in_limit = 0;
          in_accepted = 1;
          first_after = 1;
        end else if (!beat_taken && crossing == SettingsCopy) begin
          load_case("sweep_reset", 0);
          together_zero = 0;
          if (stream_open) in_limit = stimulus_count;
        end
      end
      if (axil_edge) begin
        if (aw_taken_cycle == cycle) s_axil_awvalid = 1'b0;
        if (w_taken_cycle == cycle) s_axil_wvalid = 1'b0;
        if (ar_taken_cycle == cycle && s_axil_arvalid) begin
          s_axil_arvalid = 1'b0;
          read_taken = cycle;
        end
        if (write_open && !s_axil_awvalid && !s_axil_wvalid) begin
          write_open = 1'b0;
          if (write_edge >= 0 && write_taken < 0) write_taken = cycle;
          else first_write_taken = cycle;
        end
      end
      if (first_after >= 0 && stream_open && !write_open && !s_axil_arvalid && cycle >= stream_edge + 4
          && cycle >= core_edge + 8 && cycle >= register_edge + 12)
        break;
      if (cycle > transfer_edge + 60) begin
        fail($sformatf("requests around the resets at edges %0d and %0d never taken", core_edge, register_edge));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (4) tick();
    write_busy = 1'b0;
    read_busy = 1'b0;

    // Acceptance edges: edge 3 after the reset is first seen high at edge 0,
    // and a request accepted up to the edge at which the register reset
    // acts is taken there.
    first_due = stream_edge > core_edge + 7 ? stream_edge : core_edge + 7;
    if (first_after >= 0 && beat_cycle[first_after] != first_due)
      fail($sformatf("first beat after rst_n, presented for edge %0d, taken at edge %0d, expected edge %0d",
                     stream_edge, beat_cycle[first_after], first_due));
    if (read_taken != register_edge + 10)
      fail($sformatf("read presented in the first cycle after axil_rst_n taken at edge %0d, expected %0d",
                     read_taken, register_edge + 10));
    if (r_count != 1 || b_count != write_count) fail("responses missing after axil_rst_n");
    if (first_write && first_write_taken != register_edge + 10)
      fail($sformatf("write presented in the first cycle after axil_rst_n taken at edge %0d, expected %0d",
                     first_write_taken, register_edge + 10));
    if (write_edge >= 0) begin
      if (write_edge <= register_edge + 2) write_due = write_edge;
      else if (write_edge >= register_edge + 10) write_due = write_edge;
      else write_due = register_edge + 10;
      if (write_taken != write_due)
        fail($sformatf("%s write offered for edge %0d taken at edge %0d, expected %0d", crossing.name(),
                       write_edge, write_taken, write_due));
      together_seen[crossing][write_taken <= register_edge + 2 ? 2 : 3] = 1'b1;
    end
    together_seen[crossing][beat_taken ? 0 : 1] = 1'b1;
    place = transfer_edge % 2 == 0 ? "axil_clk edge" : "between axil_clk edges";
    if (beat_taken) beat_outcome = "taken";
    else if (beat_cycle[0] == beat_edge) beat_outcome = "taken after the reset";
    else beat_outcome = "refused";
    $display("together: %s at edge %0d (%s), beat at edge %0d %s, rst_n from edge %0d, axil_rst_n from edge %0d%s",
             crossing.name(), transfer_edge, place, beat_edge, beat_outcome, core_edge, register_edge,
             write_edge >= 0 ? $sformatf(", write taken at edge %0d", write_taken) : "");
  endtask

  // Sweeps the COMMIT write, the BREAK set and clear, and the symbol 0 copy
  // on and between axil_clk edges: rst_n from six
  // edges before the transfer to two after it, axil_rst_n one clk cycle
  // before rst_n, with it, or one after.
  task automatic run_reset_together();
    crossing_t crossing;
    cycle_limit = cycle + 320000;
    start_up(1'b1);
    out_mode = OutSteady;
    out_ready_pct = 85;
    in_scramble = 1'b1;
    load_case("sweep_reset", 0);
    begin_phase(ExpectPrefix);
    in_limit = stimulus_count;
    together_zero = 0;
    for (int pass = 0; pass < 4; pass++) begin
      crossing = pass == 0 ? CommitCrossing : pass == 1 ? BreakSetClear : SettingsCopy;
      for (int offset = -6; offset <= 2; offset++)
        for (int lag = -1; lag <= 1; lag++) together_trial(crossing, offset, lag, pass != 1 && pass != 3);
    end

    // the last check stream to its end
    wait_beats(together_zero + 24);
    read_status(32'h2, "after the last trial");
    check_all_registers();
    expect_mode = ExpectExact;
    wait_stream_done(4000);

    // the sweep must have crossed each reset's acting edge
    for (int c = 0; c < 3; c++) begin
      crossing = crossing_t'(c);
      if (!(together_seen[c][0] && together_seen[c][1]))
        fail($sformatf("%s: transfer beat never both taken and refused", crossing.name()));
      if (crossing != SettingsCopy && !(together_seen[c][2] && together_seen[c][3]))
        fail($sformatf("%s: write never both taken before the register reset and after it", crossing.name()));
    end
  endtask

  // Each reset alone at three times its minimum in traffic, then at its
  // minimum, each time with the first access presented in the first cycle
  // after the reset ends.
  task automatic run_reset_long();
    logic [151:0] row;
    logic [31:0]  data;
    longint core_edge;
    longint register_edge;
    int     beats_before;
    cycle_limit = cycle + 30000;
    start_up(1'b1);
    out_mode = OutSteady;
    out_ready_pct = 85;
    in_scramble = 1'b1;

    // stream with the reset set, cut in its release
    load_case("sweep_reset", 0);
    begin_phase(ExpectPrefix);
    in_limit = stimulus_count;
    wait_beats(stimulus_count);
    wait_elements(random_range(20, 600));

    // rst_n for 12 clk cycles, while the register file commits the next
    // stream's set and answers a STATUS read
    read_case_row("sweep_set", row);
    write_row(row);
    wait_write_idle();
    repeat (random_range(0, 1)) tick();
    core_edge = cycle + 1;
    rst_n = 1'b0;
    core_window_from = core_edge + 2;
    core_window_to = core_edge + 14;
    fork
      axil_write(AddrCommit, 32'h1);
    join_none
    while (cycle < core_edge + 2) tick();
    axil_read(AddrStatus, data);
    if (data !== 32'h0 || last_read_cycle > core_edge + 14)
      fail($sformatf("STATUS read at edge %0d with rst_n held: 0x%08h", last_read_cycle, data));
    wait_write_idle();
    while (cycle + 1 < core_edge + 12) tick();

    // symbol 0 of the next stream in the first clk cycle after rst_n rises
    rst_n = 1'b1;
    load_case("sweep_set", 0);
    begin_phase(ExpectExact);
    in_limit = stimulus_count;
    while (in_accepted == 0 && cycle < core_edge + 30) tick();
    $display("reset_long: rst_n low at edges %0d to %0d, first beat taken at edge %0d", core_edge,
             core_edge + 11, beat_cycle[0]);
    if (beat_cycle[0] != core_edge + 15)
      fail($sformatf("beat presented with rst_n high at edge %0d taken at edge %0d, expected %0d", core_edge + 12,
                     beat_cycle[0], core_edge + 15));
    check_all_registers();

    // axil_rst_n for 6 axil_clk cycles while the beats go on
    wait_beats(random_range(200, 1300));
    wait_write_idle();
    while (read_busy) tick();
    register_edge = (cycle + 1) % 2 == 0 ? cycle + 1 : cycle + 2;
    axil_rst_n = 1'b0;
    axil_window_from = register_edge + 4;
    axil_window_to = register_edge + 16;
    beats_before = in_accepted;
    while (cycle < register_edge + 2) tick();
    reset_register_model();
    while (cycle + 1 < register_edge + 12) tick();
    axil_rst_n = 1'b1;
    tick();
    $display("reset_long: axil_rst_n low at axil_clk edges %0d to %0d, %0d beats taken meanwhile", register_edge,
             register_edge + 10, in_accepted - beats_before);
    if (in_accepted - beats_before < 8) fail("the input stopped while only axil_rst_n was applied");

    // presented after edge 0, in the first whole axil_clk cycle
    first_access(register_edge + 18, "after axil_rst_n held 6 cycles");
    check_all_registers();
    wait_stream_done(4000);
    read_status(32'h2, "after axil_rst_n held 6 cycles");

    // rst_n alone at its minimum; the committed set is back at its reset values
    wait_write_idle();
    core_edge = cycle + 1;
    rst_n = 1'b0;
    core_window_from = core_edge + 2;
    core_window_to = core_edge + 6;
    while (cycle + 1 < core_edge + 4) tick();
    rst_n = 1'b1;
    load_case("sweep_reset", 0);
    begin_phase(ExpectExact);
    in_limit = stimulus_count;
    while (in_accepted == 0 && cycle < core_edge + 30) tick();
    if (beat_cycle[0] != core_edge + 7)
      fail($sformatf("beat presented with rst_n high at edge %0d taken at edge %0d, expected %0d", core_edge + 4,
                     beat_cycle[0], core_edge + 7));

    // axil_rst_n alone at its minimum, requests presented as it rises
    wait_beats(random_range(200, 1300));
    wait_write_idle();
    while (read_busy) tick();
    register_edge = (cycle + 1) % 2 == 0 ? cycle + 1 : cycle + 2;
    axil_rst_n = 1'b0;
    axil_window_from = register_edge + 4;
    axil_window_to = register_edge + 8;
    while (cycle < register_edge + 2) tick();
    reset_register_model();
    tick();
    axil_rst_n = 1'b1;
    first_access(register_edge + 10, "after axil_rst_n at its minimum");
    check_all_registers();
    wait_stream_done(4000);
    read_status(32'h2, "at the end");
  endtask

  task automatic land_write_and_read(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] seen;
    bit landed;
    landed = 1'b0;
    for (int attempt = 0; attempt < 3 && !landed; attempt++) begin
      wait_write_idle();
      while (cycle % 2 == 1) tick();
      fork
        axil_write(address, data + attempt);
        axil_read(address, seen);
      join
      landed = write_effect_cycle == last_read_cycle;
    end
    if (!landed) fail($sformatf("write and read of 0x%02h never taken at one edge", address));
  endtask

  // BREAK set by the core and cleared by software at chosen edges
  task automatic break_trial(input bit beat_on_axil, input int distance, input bit clear,
                             output bit result);
    longint break_edge;
    longint target;
    logic [31:0] data;
    stimulus[0] = make_beat(0, 0);
    stimulus[1] = make_beat(0, 2);
    stimulus_count = 2;
    begin_phase(ExpectNone);
    in_limit = 1;
    wait_input_idle(1, beat_on_axil);
    in_limit = 2;
    tick();
    break_edge = cycle;
    if (beat_cycle[1] != break_edge) fail("break beat not taken at the planned edge");

    // the distance-th axil_clk edge after the break beat
    target = (break_edge + 1) % 2 == 0 ? break_edge + 1 : break_edge + 2;
    target += 2 * (distance - 1);
    while (cycle < target - 1) tick();
    if (clear) begin
      axil_write(AddrStatus, 32'h1);
      if (write_effect_cycle != target) fail("BREAK clear not taken at the planned edge");
      repeat (8) tick();
      axil_read(AddrStatus, data);
    end else begin
      axil_read(AddrStatus, data);
      if (last_read_cycle != target) fail("STATUS read not taken at the planned edge");
    end
    result = data[0];

    // clear for the next trial, and out of step after the break
    repeat (6) tick();
    axil_write(AddrStatus, 32'h1);
    read_status(32'h0, "after a trial");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit polled [9];
    bit cleared [9];
    int first_set;
    logic [7:0] address;
    logic [7:0] holding [5];
    logic [32:0] value;
    cycle_limit = cycle + 20000;
    start_up(1'b0);
    expect_mode = ExpectNone;
    holding = '{AddrCellId, AddrCoeff, AddrModLo, AddrModHi, AddrAlloc};

    // reset values, unmapped addresses read 0
    check_all_registers();
    read_status(32'h0, "after reset");
    foreach (holding[i]) axil_check(8'h20 + 8'(4 * i));
    axil_check(8'h3c);
    axil_check(8'h80);
    axil_check(8'hfc);

    // all ones and all zeros, RO and WO registers included
    for (int a = 0; a < 8; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'hffff_ffff);
    check_all_registers();
    for (int a = 0; a < 8; a++) if (8'(4 * a) != AddrStatus) axil_write(8'(4 * a), 32'h0);
    check_all_registers();
    read_status(32'h0, "after writes to other registers");

    // byte strobes, with address or data first
    for (int k = 0; k < 30; k++) begin
      address = holding[random_range(0, 4)];
      axil_write(address, random32(), 4'(random_range(0, 15)), random_range(0, 2), random_range(0, 2));
      axil_check(address);
    end

    // Every strobe pattern on every register, each write the complement of
    // the value held, so a lane written without its strobe reads back wrong.
    foreach (holding[i])
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = register_value(holding[i]);
        axil_write(holding[i], ~value[31:0], 4'(strobe), strobe % 3, (strobe / 3) % 3);
        axil_check(holding[i]);
      end

    // address and data in either order, and a slow master
    axil_write(AddrModLo, 32'h1234_5678, 4'hf, 3, 0);
    axil_check(AddrModLo);
    axil_write(AddrModLo, 32'h8765_4321, 4'hf, 0, 3);
    axil_check(AddrModLo);
    axil_write(AddrAlloc, 32'h0155_aa55, 4'hf, 2, 2, 3);
    axil_read(AddrAlloc, data, 3);
    axil_write(AddrCellId, 32'h0000_01a5, 4'hf, 0, 1, 1);
    axil_read(AddrCellId, data, 1);

    // write and read of one register at the same edge read the old value
    foreach (holding[i]) land_write_and_read(holding[i], random32());

    // Unmapped addresses that differ from a register in one address bit
    // read 0 and leave the register alone.
    foreach (holding[i]) axil_write(holding[i], 32'h5555_5555 ^ (32'h1 << i));
    for (int bit_index = 5; bit_index < 8; bit_index++) begin
      foreach (holding[i]) axil_check(holding[i] | 8'(1 << bit_index));
      foreach (holding[i]) axil_write(holding[i] | 8'(1 << bit_index), 32'haaaa_aaaa);
      check_all_registers();
    end

    // SYNCED follows symbol 0, subcarrier 0, and a break drops it and sets BREAK
    for (int k = 0; k < 10; k++) stimulus[k] = make_beat(0, k);
    stimulus[10] = make_beat(0, 20);
    stimulus_count = 11;
    begin_phase(ExpectNone);
    in_limit = 10;
    wait_beats(10);
    repeat (10) tick();
    read_status(32'h2, "in step");
    in_limit = 11;
    wait_beats(11);
    repeat (10) tick();
    read_status(32'h1, "after a skipped subcarrier");
    axil_write(AddrStatus, 32'h1, 4'b1110);
    read_status(32'h1, "after a write without byte 0");
    axil_write(AddrStatus, 32'h0);
    read_status(32'h1, "after writing 0");
    axil_write(AddrStatus, 32'h1, 4'b0001);
    read_status(32'h0, "after clearing BREAK");

    // Set wins: a clear at the edge that sets BREAK leaves it set. The
    // reads find that edge, the clears must match them, for both phases.
    for (int phase = 0; phase < 2; phase++) begin
      first_set = 0;
      for (int d = 1; d <= 8; d++) begin
        break_trial(phase == 1, d, 1'b0, polled[d]);
        break_trial(phase == 1, d, 1'b1, cleared[d]);
        if (polled[d] && first_set == 0) first_set = d;
        if (first_set != 0 && !polled[d]) fail("BREAK read as set and then clear");
        if (cleared[d] == polled[d])
          fail($sformatf("BREAK clear %0d axil_clk edges after the break beat: read %0b after, %0b before",
                         d, cleared[d], polled[d]));
      end
      $display("registers: BREAK first read as set %0d axil_clk edges after the break beat (%s)", first_set,
               phase == 1 ? "beat on an axil_clk edge" : "beat between axil_clk edges");
      if (first_set == 0) fail("BREAK never set within 8 axil_clk edges");
      if (first_set == 1) fail("BREAK set before the first axil_clk edge, so no clear can meet the set");
    end
  endtask

  task automatic run_bist();
    int addresses [12];
    logic [63:0] mask;
    int select;
    int address;
    cycle_limit = cycle + 30000;
    // Every address bit alone, so that a stuck bit makes two words one.
    addresses = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 505, 511};
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) tick();
    started = 1'b1;
    axil_rst_n = 1'b1;
    bist_begin();
    bist_check_on = 1'b1;

    // whole words, then read back to back
    for (int s = 0; s < 7; s++)
      foreach (addresses[a]) bist_access(s, addresses[a], 1'b1, 1'b0, random64(), 64'hffff_ffff_ffff_ffff);
    for (int s = 0; s < 7; s++)
      foreach (addresses[a]) bist_access(s, addresses[a], 1'b0, 1'b1, 64'h0, 64'h0);

    // masked writes, each read back in the next cycle
    for (int k = 0; k < 28; k++) begin
      select = random_range(0, 6);
      address = addresses[random_range(0, 11)];
      mask = random64();
      bist_access(select, address, 1'b1, 1'b0, random64(), mask);
      bist_access(select, address, 1'b0, 1'b1, 64'h0, 64'h0);
    end

    // write and read together return the new word
    for (int s = 0; s < 7; s++) bist_access(s, addresses[s], 1'b1, 1'b1, random64(), random64());

    // select 7 touches no macro
    bist_access(7, 0, 1'b1, 1'b0, random64(), 64'hffff_ffff_ffff_ffff);
    bist_access(7, 511, 1'b1, 1'b1, random64(), 64'hffff_ffff_ffff_ffff);
    for (int s = 0; s < 7; s++) begin
      bist_access(s, 0, 1'b0, 1'b1, 64'h0, 64'h0);
      bist_access(s, 511, 1'b0, 1'b1, 64'h0, 64'h0);
    end

    // read data holds until the next read
    bist_access(4, 505, 1'b0, 1'b1, 64'h0, 64'h0);
    repeat (8) tick();
    bist_access(0, 505, 1'b0, 1'b1, 64'h0, 64'h0);
    repeat (8) tick();
    bist_end();

    // BIST requests with the core running are ignored
    while (cycle % 2 == 0) tick();
    rst_n = 1'b1;
    repeat (6) tick();
    bist_noise = 1'b1;
    traffic("fullscale", RowPlain, RowPlain, RowPlain);
    bist_noise = 1'b0;
    bist_en = 1'b0;
    bist_idle();
    repeat (6) tick();

    // the words the ignored requests aimed at are unchanged
    rst_n = 1'b0;
    repeat (6) tick();
    bist_begin();
    bist_check_on = 1'b1;
    for (int s = 0; s < 7; s++) begin
      bist_access(s, 505, 1'b0, 1'b1, 64'h0, 64'h0);
      bist_access(s, 511, 1'b0, 1'b1, 64'h0, 64'h0);
    end
    repeat (4) tick();
    bist_end();
  endtask

  // Bench state at the start of a run, and again between the parts of a run
  // that chains several
  task automatic clear_bench_state();
    stimulus_count = 0;
    expect_count = 0;
    row_count = 0;
    stimulus_offset = 0;
    case_name = "none";
    in_limit = 0;
    in_gap_pct = 0;
    in_flush = 1'b0;
    in_scramble = 1'b0;
    in_accepted = 0;
    in_taken_last = 1'b0;
    in_stall_cycles = 0;
    in_held_cycles = 0;
    sample_s_valid = 1'b0;
    sample_s_ready = 1'b0;
    expect_mode = ExpectNone;
    out_mode = OutReady;
    out_count = 0;
    out_ready_pct = 100;
    out_stall_pct = 0;
    out_hold = 1'b0;
    stall_left = 0;
    release_serial = 0;
    stall_seen_serial = 0;
    release_open = 1'b0;
    release_start = 0;
    figure_elements = 0;
    figure_cycles = 0;
    wait_run = 0;
    longest_wait = 0;
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b0;
    prev_m_data = 36'd0;
    prev_m_user = 17'd0;
    prev_m_last = 1'b0;
    prev_s_valid = 1'b0;
    prev_s_ready = 1'b0;
    aw_taken_cycle = -1;
    w_taken_cycle = -1;
    ar_taken_cycle = -1;
    write_effect_cycle = -1;
    write_count = 0;
    b_count = 0;
    r_count = 0;
    last_read_data = 32'd0;
    last_read_cycle = -1;
    write_busy = 1'b0;
    read_busy = 1'b0;
    commit_count = 0;
    commit_cycle = -1;
    prev_bready = 1'b1;
    prev_bresp = 2'd0;
    prev_rready = 1'b1;
    prev_rdata = 32'd0;
    prev_rresp = 2'd0;
    aw_held_address = 8'd0;
    w_held_data = 32'd0;
    w_held_strobe = 4'd0;
    reset_register_model();
    core_reset_history = 16'hffff;
    axil_reset_history = 16'hffff;
    core_window_from = -1;
    core_window_to = -1;
    axil_window_from = -1;
    axil_window_to = -1;
    core_ready_edge = -1;
    axil_ready_edge = -1;
    bist_have_active = 1'b0;
    bist_check_on = 1'b0;
    bist_noise = 1'b0;
    bist_en_history = 4'd0;
    bist_active.edge_cycle = -1;
    bist_active.value = 64'd0;
    bist_active.mask = 64'd0;
    for (int s = 0; s < 7; s++)
      for (int a = 0; a < 512; a++) begin
        bist_model[s][a] = 64'd0;
        bist_known[s][a] = 64'd0;
      end
    rows_go = Open;
    rows_waiting = 1'b0;
    rows_lags = 1'b0;
    rows_strict = 1'b0;

  endtask

  task automatic next_part();
    repeat (20) tick();
    disable fork;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    bist_en = 1'b0;
    bist_idle();
    repeat (4) tick();
    clear_bench_state();
  endtask

  // Register and BIST port runs
  `include "sfbc_decoder_tb_ports.svh"

  //--------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------

  initial begin
    errors = 0;
    started = 1'b0;
    cycle_limit = 100000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    repeat (4) void'(random32());

    // idle inputs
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

    clear_bench_state();

    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "settings":     run_settings();
      "fullscale":    run_fullscale();
      "breaks":       run_breaks();
      "reset_core":   run_reset_core();
      "reset_axil":   run_reset_axil();
      "reset_both": begin
        run_reset_both();
        next_part();
        run_reset_together();
        next_part();
        run_reset_long();
      end
      "registers": begin
        run_registers();
        next_part();
        run_axil_port();
      end
      "bist": begin
        run_bist();
        next_part();
        run_bist_sweep();
      end
      "commit_edge": begin
        cycle_limit = cycle + 40000;
        start_up(1'b1);
        rows_strict = 1'b1;
        traffic("commit_edge", RowSameEdge, RowAfter, RowBefore);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
