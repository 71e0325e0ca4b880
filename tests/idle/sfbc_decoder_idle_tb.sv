`timescale 1ns/1ps

// Idle window of the final netlist: one subframe of the workload case decoded, then the stream waits
module sfbc_decoder_idle_tb;

  localparam int Beats = 4500;
  localparam int FirstSubframe = 4200;
  localparam int Elements = 3600;

  localparam logic [7:0] AddrCellId = 8'h04;
  localparam logic [7:0] AddrCoeff = 8'h08;
  localparam logic [7:0] AddrModLo = 8'h0c;
  localparam logic [7:0] AddrModHi = 8'h10;
  localparam logic [7:0] AddrAlloc = 8'h14;
  localparam logic [7:0] AddrCommit = 8'h18;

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

  // case tables
  logic [83:0]  stimulus [16384];
  logic [59:0]  expected [16384];
  logic [151:0] rows [4];

  // run control
  real    period_ns;
  real    high_ns;
  int     drain_cycles;
  int     window_cycles;
  int     limit_cycles;
  string  vcd_file;
  longint cycle;
  int     errors;
  int     out_count;
  longint last_element_cycle;
  longint window_cycle;
  realtime window_from;
  realtime window_to;

  // Clocks: axil_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = cycle[0] == 1'b0;
      #(high_ns);
      clk = 1'b0;
      if (cycle[0] == 1'b1) axil_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("limit=%d", limit_cycles)) limit_cycles = 40000;
    wait (cycle == limit_cycles);
    $display("IDLE FAIL: no idle window after %0d cycles (%0d of %0d elements)", limit_cycles, out_count,
             Elements);
    $finish;
  end

  // Output check, at the falling edge before the accepting edge
  initial begin
    out_count = 0;
    last_element_cycle = 0;
    errors = 0;
    forever begin
      @(negedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (out_count >= Elements) begin
          $display("IDLE FAIL: extra element at cycle %0d", cycle);
          errors++;
        end else if (expected[out_count][56] !== m_axis_tlast || expected[out_count][52:36] !== m_axis_tuser
                     || expected[out_count][35:0] !== m_axis_tdata) begin
          $display("IDLE FAIL: element %0d expected %0b %05h %09h, seen %0b %05h %09h", out_count,
                   expected[out_count][56], expected[out_count][52:36], expected[out_count][35:0],
                   m_axis_tlast, m_axis_tuser, m_axis_tdata);
          errors++;
        end
        out_count++;
        last_element_cycle = cycle + 1;
      end
    end
  end

  // AXI4-Lite write: inputs change after the falling edge, handshakes are judged there for the next rising edge
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_go;
    bit data_go;
    bit response_go;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      #1;
      address_go = s_axil_awvalid && s_axil_awready === 1'b1;
      data_go = s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge axil_clk);
      if (address_go) s_axil_awvalid = 1'b0;
      if (data_go) s_axil_wvalid = 1'b0;
    end
    do begin
      #1;
      response_go = s_axil_bvalid === 1'b1;
      @(negedge axil_clk);
    end while (!response_go);
  endtask

  task automatic write_row(input logic [151:0] row);
    axil_write(AddrCellId, {23'b0, row[112:104]});
    axil_write(AddrCoeff, {26'b0, row[101:96]});
    axil_write(AddrModLo, row[63:32]);
    axil_write(AddrModHi, {14'b0, row[81:64]});
    axil_write(AddrAlloc, {7'b0, row[24:0]});
    axil_write(AddrCommit, 32'h1);
    repeat (8) @(negedge clk);
  endtask

  // Stream beats from first to last, one a cycle where ready
  task automatic send_beats(input int first, input int last);
    int index;
    bit go;
    index = first;
    @(negedge clk);
    while (index <= last) begin
      s_axis_tdata = stimulus[index][63:0];
      s_axis_tuser = stimulus[index][80:64];
      s_axis_tlast = stimulus[index][72:64] == 9'd299;
      s_axis_tvalid = 1'b1;
      #1;
      go = s_axis_tready === 1'b1;
      @(negedge clk);
      if (go) index++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 17'd0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 64;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 2048;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle.vcd";
    $readmemh("tests/cases/workload/beats.hex", stimulus);
    $readmemh("tests/cases/workload/expect.hex", expected);
    $readmemh("tests/cases/workload/settings.hex", rows);
    if (rows[1][151:120] != FirstSubframe) begin
      $display("IDLE FAIL: the second settings row starts at beat %0d, not %0d", rows[1][151:120], FirstSubframe);
      $finish;
    end

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tuser = 17'd0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    bist_en = 1'b0;
    bist_sel = 3'd0;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;

    // Reset, settings of the first subframe, then its 14 symbols
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    write_row(rows[0]);
    send_beats(0, FirstSubframe - 1);

    // Settings of the next subframe, whose symbol 0 closes the last release
    write_row(rows[1]);
    send_beats(FirstSubframe, Beats - 1);
    wait (out_count == Elements);
    $display("idle: %0d beats in, %0d elements out, last element at cycle %0d", Beats, out_count,
             last_element_cycle);

    // With +hold_reset the block waits in reset instead: both resets fall at the
    // start of the drain and stay low through the window
    if ($test$plusargs("hold_reset")) begin
      @(negedge clk);
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
    end

    // Idle window after the drain, from one rising edge of clk to another, dumped on its own
    repeat (drain_cycles) @(posedge clk);
    window_from = $realtime;
    window_cycle = cycle;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    repeat (window_cycles) @(posedge clk);
    window_to = $realtime;
    #1;
    $dumpflush;
    $display("idle window: cycles %0d to %0d, ps %0d %0d", window_cycle, cycle, longint'(window_from * 1000.0),
             longint'(window_to * 1000.0));
    if (out_count != Elements) errors++;
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
