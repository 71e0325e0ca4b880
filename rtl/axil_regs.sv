// AXI4-Lite register file on axil_clk. Software fills the holding registers,
// and a COMMIT write copies all of them into the committed set at one edge.
// A write takes effect at the edge that completes both its address and its
// data, in whichever order they came, and a read returns the register as it
// was at the edge that accepted its address. STATUS shows the core's BREAK and
// SYNCED bits, and writing 1 to BREAK sends the core a one-cycle clear.
// The handshake registers load on free leaves, the registers behind them
// through clock gates opened by the write strobes.
module axil_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        gate_reset_n,
  input  logic        scan_en,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [8:0]  cell_id,
  output logic [5:0]  coeff,
  output logic [49:0] modulation,
  output logic [24:0] allocation,
  input  logic        status_break,
  input  logic        status_synced,
  output logic        break_clear
);

  localparam logic [31:0] BLOCK_ID = 32'h5346_4243;
  localparam logic [5:0]  COEFF_RESET = 6'd16;

  // word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CELL_ID = 6'h01;
  localparam logic [5:0] ADDRESS_COEFF = 6'h02;
  localparam logic [5:0] ADDRESS_MOD_LO = 6'h03;
  localparam logic [5:0] ADDRESS_MOD_HI = 6'h04;
  localparam logic [5:0] ADDRESS_ALLOC = 6'h05;
  localparam logic [5:0] ADDRESS_COMMIT = 6'h06;
  localparam logic [5:0] ADDRESS_STATUS = 6'h07;

  logic        address_accepted;
  logic        data_accepted;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_done;
  logic        write_response_next;
  logic [5:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_cell_id;
  logic        write_coeff;
  logic        write_modulation_low;
  logic        write_modulation_high;
  logic        write_allocation;
  logic        commit;
  logic        clear_break;
  logic [8:0]  cell_id_holding;
  logic [5:0]  coeff_holding;
  logic [31:0] modulation_low;
  logic [17:0] modulation_high;
  logic [24:0] allocation_holding;
  logic        coeff_clk;
  logic        commit_clk;
  logic        clear_clk;
  logic        read_accepted;
  logic        read_response_next;
  logic [31:0] read_value;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write handshake
  assign address_accepted = s_axil_awvalid & s_axil_awready;
  assign data_accepted = s_axil_wvalid & s_axil_wready;
  assign write_done = (address_accepted | address_held) & (data_accepted | data_held);
  assign address_held_next = (address_accepted | address_held) & ~write_done;
  assign data_held_next = (data_accepted | data_held) & ~write_done;
  assign write_response_next = write_done | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_awready <= ~address_held_next & ~write_response_next;
      s_axil_wready <= ~data_held_next & ~write_response_next;
      s_axil_bvalid <= write_response_next;
    end
  end

  // address or data that arrived first
  always_ff @(posedge clk) begin
    if (address_accepted) held_address <= s_axil_awaddr[7:2];
    if (data_accepted) held_data <= s_axil_wdata;
    if (data_accepted) held_strobe <= s_axil_wstrb;
  end

  assign write_address = address_held ? held_address : s_axil_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  // write decode
  assign write_cell_id = write_done & (write_address == ADDRESS_CELL_ID);
  assign write_coeff = write_done & (write_address == ADDRESS_COEFF);
  assign write_modulation_low = write_done & (write_address == ADDRESS_MOD_LO);
  assign write_modulation_high = write_done & (write_address == ADDRESS_MOD_HI);
  assign write_allocation = write_done & (write_address == ADDRESS_ALLOC);
  assign commit = write_done & (write_address == ADDRESS_COMMIT) & write_strobe[0] & write_data[0];
  assign clear_break = write_done & (write_address == ADDRESS_STATUS) & write_strobe[0] & write_data[0];

  // Holding registers, one clock gate per byte lane. A gate opens on the
  // write of its lane and on the register reset.
  for (genvar b = 0; b < 2; b++) begin : g_cell_id
    localparam int WIDTH = (b == 0) ? 8 : 1;
    logic             lane_clk;
    logic [WIDTH-1:0] lane;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((write_cell_id && write_strobe[b]) || !gate_reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge reset_n) begin
      if (!reset_n)
        lane <= '0;
      else if (write_cell_id && write_strobe[b])
        lane <= write_data[8*b +: WIDTH];
    end

    assign cell_id_holding[8*b +: WIDTH] = lane;
  end

  clock_gate u_coeff_gate (
    .clk         (clk),
    .enable      ((write_coeff && write_strobe[0]) || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk or negedge reset_n) begin
    if (!reset_n)
      coeff_holding <= COEFF_RESET;
    else if (write_coeff && write_strobe[0])
      coeff_holding <= write_data[5:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_modulation_low
    logic       lane_clk;
    logic [7:0] lane;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((write_modulation_low && write_strobe[b]) || !gate_reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge reset_n) begin
      if (!reset_n)
        lane <= '0;
      else if (write_modulation_low && write_strobe[b])
        lane <= write_data[8*b +: 8];
    end

    assign modulation_low[8*b +: 8] = lane;
  end

  for (genvar b = 0; b < 3; b++) begin : g_modulation_high
    localparam int WIDTH = (b == 2) ? 2 : 8;
    logic             lane_clk;
    logic [WIDTH-1:0] lane;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((write_modulation_high && write_strobe[b]) || !gate_reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge reset_n) begin
      if (!reset_n)
        lane <= '0;
      else if (write_modulation_high && write_strobe[b])
        lane <= write_data[8*b +: WIDTH];
    end

    assign modulation_high[8*b +: WIDTH] = lane;
  end

  for (genvar b = 0; b < 4; b++) begin : g_allocation
    localparam int WIDTH = (b == 3) ? 1 : 8;
    logic             lane_clk;
    logic [WIDTH-1:0] lane;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((write_allocation && write_strobe[b]) || !gate_reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge reset_n) begin
      if (!reset_n)
        lane <= '1;
      else if (write_allocation && write_strobe[b])
        lane <= write_data[8*b +: WIDTH];
    end

    assign allocation_holding[8*b +: WIDTH] = lane;
  end

  // committed set
  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge reset_n) begin
    if (!reset_n) begin
      cell_id <= '0;
      coeff <= COEFF_RESET;
      modulation <= '0;
      allocation <= '1;
    end else if (commit) begin
      cell_id <= cell_id_holding;
      coeff <= coeff_holding;
      modulation <= {modulation_high, modulation_low};
      allocation <= allocation_holding;
    end
  end

  // BREAK itself is kept in the core domain, which clears it on this pulse.
  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_break || break_clear || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge reset_n) begin
    if (!reset_n)
      break_clear <= 1'b0;
    else if (clear_break || break_clear)
      break_clear <= clear_break;
  end

  // read handshake
  assign read_accepted = s_axil_arvalid & s_axil_arready;
  assign read_response_next = read_accepted | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= ~read_response_next;
      s_axil_rvalid <= read_response_next;
    end
  end

  // read select
  always_comb begin
    case (s_axil_araddr[7:2])
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CELL_ID: read_value = {23'b0, cell_id_holding};
      ADDRESS_COEFF: read_value = {26'b0, coeff_holding};
      ADDRESS_MOD_LO: read_value = modulation_low;
      ADDRESS_MOD_HI: read_value = {14'b0, modulation_high};
      ADDRESS_ALLOC: read_value = {7'b0, allocation_holding};
      ADDRESS_STATUS: read_value = {30'b0, status_synced, status_break};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rdata <= '0;
    end else if (read_accepted) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
