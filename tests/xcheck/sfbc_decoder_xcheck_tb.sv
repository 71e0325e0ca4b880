`timescale 1ns/1ps

// Four-state check: no control output unknown, and no SRAM control unknown or stray, once the resets have acted
module sfbc_decoder_xcheck_tb;

  localparam real PeriodNs = 8.695;
  localparam int Beats = 4500;
  localparam int CycleLimit = 12000;
  localparam int Macros = 7;
  localparam int Outputs = 10;
  localparam int Checks = Outputs + 4 * Macros;
  localparam int DrainEdges = 200;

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

  // SRAM wrappers: the channel grids, then the buffer banks 0 to 2
`define SFBC_GRID(p, j) dut.u_grid.g_port[p].g_link[j].u_link
`define SFBC_BANK(b) dut.u_buffer.g_bank[b].u_bank
`define SFBC_BIST_PINS(w) {w.u_macro.A_BIST_EN, w.u_macro.A_BIST_MEN, w.u_macro.A_BIST_WEN, w.u_macro.A_BIST_REN}
`define SFBC_STROBES(w) {w.u_macro.A_MEN, w.u_macro.A_WEN, w.u_macro.A_REN}

  logic       wrapper_select [Macros];
  logic [3:0] macro_bist [Macros];
  logic [2:0] macro_strobes [Macros];

  assign wrapper_select[0] = `SFBC_GRID(0, 0).bist_active;
  assign wrapper_select[1] = `SFBC_GRID(0, 1).bist_active;
  assign wrapper_select[2] = `SFBC_GRID(1, 0).bist_active;
  assign wrapper_select[3] = `SFBC_GRID(1, 1).bist_active;
  assign wrapper_select[4] = `SFBC_BANK(0).bist_active;
  assign wrapper_select[5] = `SFBC_BANK(1).bist_active;
  assign wrapper_select[6] = `SFBC_BANK(2).bist_active;
  assign macro_bist[0] = `SFBC_BIST_PINS(`SFBC_GRID(0, 0));
  assign macro_bist[1] = `SFBC_BIST_PINS(`SFBC_GRID(0, 1));
  assign macro_bist[2] = `SFBC_BIST_PINS(`SFBC_GRID(1, 0));
  assign macro_bist[3] = `SFBC_BIST_PINS(`SFBC_GRID(1, 1));
  assign macro_bist[4] = `SFBC_BIST_PINS(`SFBC_BANK(0));
  assign macro_bist[5] = `SFBC_BIST_PINS(`SFBC_BANK(1));
  assign macro_bist[6] = `SFBC_BIST_PINS(`SFBC_BANK(2));
  assign macro_strobes[0] = `SFBC_STROBES(`SFBC_GRID(0, 0));
  assign macro_strobes[1] = `SFBC_STROBES(`SFBC_GRID(0, 1));
  assign macro_strobes[2] = `SFBC_STROBES(`SFBC_GRID(1, 0));
  assign macro_strobes[3] = `SFBC_STROBES(`SFBC_GRID(1, 1));
  assign macro_strobes[4] = `SFBC_STROBES(`SFBC_BANK(0));
  assign macro_strobes[5] = `SFBC_STROBES(`SFBC_BANK(1));
  assign macro_strobes[6] = `SFBC_STROBES(`SFBC_BANK(2));

`undef SFBC_GRID
`undef SFBC_BANK
`undef SFBC_BIST_PINS
`undef SFBC_STROBES

  // clocks, axil_clk rising with every second rising edge of clk
  longint cycle;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PeriodNs / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = cycle[0] == 1'b0;
      #(PeriodNs / 2.0);
      clk = 1'b0;
    end
  end

  // Each domain is judged from the second edge after the first that samples
  // its reset low, because the synchronizer's two stages start unknown.
  int     core_edges;
  int     axil_edges;
  int     errors;
  string  names [Checks];
  int     fault_count [Checks];
  longint fault_first [Checks];
  int     accepted;
  int     elements;
  int     lasts;
  longint last_element_edge;
  longint strobe_idle_edges;
  logic [83:0] beats [Beats];

  task automatic fail(string message);
    errors++;
    $error("XCHECK FAIL: %s", message);
  endtask

  function automatic bit strobes_idle();
    return accepted == 0 || (accepted == Beats && cycle - last_element_edge > DrainEdges);
  endfunction

  task automatic judge(input int index, input bit fault);
    if (fault) begin
      if (fault_count[index] == 0) fault_first[index] = cycle;
      fault_count[index]++;
    end
  endtask

  task automatic finish_run();
    foreach (names[i])
      if (fault_count[i] > 0) fail($sformatf("%s at %0d edges, first at edge %0d", names[i], fault_count[i],
                                             fault_first[i]));
    $display("xcheck: %0d edges, %0d beats accepted, %0d elements with %0d tlast", cycle, accepted, elements, lasts);
    $display("xcheck: SRAM strobes judged idle at %0d edges", strobe_idle_edges);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (core_edges > 0 || !rst_n) core_edges++;
    if (cycle % 2 == 0 && (axil_edges > 0 || !axil_rst_n)) axil_edges++;

    if (core_edges > 2) begin
      judge(0, $isunknown(s_axis_tready));
      judge(1, $isunknown(m_axis_tvalid));
      judge(2, $isunknown(m_axis_tlast));
      judge(3, $isunknown(bist_dout));
      judge(4, $isunknown(scan_out));
    end
    if (axil_edges > 2) begin
      judge(5, $isunknown(s_axil_awready));
      judge(6, $isunknown(s_axil_wready));
      judge(7, $isunknown(s_axil_bvalid));
      judge(8, $isunknown(s_axil_arready));
      judge(9, $isunknown(s_axil_rvalid));
    end

    // With bist_en low every BIST select and BIST pin is 0, and the
    // functional strobes are known, and 0 while there is no work: from the
    // reset to the first beat, and once the stream has drained.
    if (core_edges > 2) begin
      if (strobes_idle()) strobe_idle_edges++;
      for (int m = 0; m < Macros; m++) begin
        judge(Outputs + 4 * m, wrapper_select[m] !== 1'b0);
        judge(Outputs + 4 * m + 1, macro_bist[m] !== 4'b0);
        judge(Outputs + 4 * m + 2, $isunknown(macro_strobes[m]));
        judge(Outputs + 4 * m + 3, strobes_idle() && macro_strobes[m] !== 3'b0);
      end
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) accepted++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      elements++;
      last_element_edge = cycle;
      if (m_axis_tlast === 1'b1) lasts++;
    end
    if (cycle > CycleLimit) begin
      fail($sformatf("watchdog at edge %0d: %0d of %0d beats accepted", cycle, accepted, Beats));
      finish_run();
    end
  end

  // stream drivers at the falling edge
  always @(negedge clk) begin
    if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
      // offered beat waits
    end else if (rst_n && accepted < Beats) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beats[accepted][80:64];
      s_axis_tdata = beats[accepted][63:0];
      s_axis_tlast = beats[accepted][72:64] == 9'd299;
    end else begin
      s_axis_tvalid = 1'b0;
    end

    // back-pressure in one cycle of five
    m_axis_tready = cycle % 5 != 0;
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge axil_clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      #1;
    end
    do @(posedge axil_clk); while (s_axil_bvalid !== 1'b1);
    #1;
  endtask

  task automatic axil_read(input logic [7:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (s_axil_arready !== 1'b1);
    #1;
    s_axil_arvalid = 1'b0;
    do @(posedge axil_clk); while (s_axil_rvalid !== 1'b1);
    #1;
  endtask

  initial begin
    errors = 0;
    names[0] = "s_axis_tready unknown";
    names[1] = "m_axis_tvalid unknown";
    names[2] = "m_axis_tlast unknown";
    names[3] = "bist_dout unknown";
    names[4] = "scan_out unknown";
    names[5] = "s_axil_awready unknown";
    names[6] = "s_axil_wready unknown";
    names[7] = "s_axil_bvalid unknown";
    names[8] = "s_axil_arready unknown";
    names[9] = "s_axil_rvalid unknown";
    for (int m = 0; m < Macros; m++) begin
      string macro;
      macro = m < 4 ? $sformatf("grid g_port[%0d].g_link[%0d]", m / 2, m % 2) : $sformatf("buffer bank %0d", m - 4);
      names[Outputs + 4 * m] = {macro, " BIST select unknown or high"};
      names[Outputs + 4 * m + 1] = {macro, " A_BIST_EN, A_BIST_MEN, A_BIST_WEN or A_BIST_REN unknown or high"};
      names[Outputs + 4 * m + 2] = {macro, " A_MEN, A_WEN or A_REN unknown"};
      names[Outputs + 4 * m + 3] = {macro, " A_MEN, A_WEN or A_REN high with no work"};
    end
    foreach (names[i]) begin
      fault_count[i] = 0;
      fault_first[i] = -1;
    end
    core_edges = 0;
    axil_edges = 0;
    accepted = 0;
    elements = 0;
    lasts = 0;
    last_element_edge = 0;
    strobe_idle_edges = 0;

    // one subframe and the next symbol 0 of the workload case
    beats[Beats - 1] = '1;
    $readmemh("tests/cases/workload/beats.hex", beats, 0, Beats - 1);
    if ($isunknown(beats[Beats - 1]) || beats[Beats - 1][83:81] != 3'b0) begin
      fail("tests/cases/workload/beats.hex missing or short");
      finish_run();
    end

    // Inputs are known from the start, the design's state is not. The resets
    // are low for their minimum lengths: 4 clk and 2 axil_clk cycles.
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    bist_en = 1'b0;
    bist_sel = 3'd7;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // register traffic, then the stream
    axil_write(8'h04, 32'd300);
    axil_write(8'h18, 32'd1);
    axil_read(8'h1c);
    wait (accepted == Beats);
    repeat (2000) @(posedge clk);
    axil_read(8'h1c);
    if (elements == 0 || lasts == 0) fail("no release came out, so the outputs were never exercised");
    finish_run();
  end

endmodule
