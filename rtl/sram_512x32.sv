// Channel grid macro with the BIST port muxed onto its functional inputs
module sram_512x32 (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        activity,
  input  logic        bist_active,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data,
  input  logic [31:0] bist_mask
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_mask;
  logic [31:0] macro_read_data;
  logic        read_issued;
  logic        capture_clk;

  // Input select. Outside BIST every strobe is low while the macro has no
  // access, so the macro on the ungated clock draws no clock power in a wait.
  always_comb begin
    if (bist_active) begin
      macro_enable = bist_select & (bist_write | bist_read);
      macro_write = bist_write;
      macro_read = bist_read;
      macro_address = bist_address;
      macro_write_data = bist_write_data;
      macro_mask = bist_mask;
    end else begin
      macro_enable = select;
      macro_write = write;
      macro_read = select & ~write;
      macro_address = address;
      macro_write_data = write_data;
      macro_mask = '1;
    end
  end

  // The macro runs on the ungated clock, so that it is clocked ahead of its
  // capture registers. Its own BIST port is left idle, and A_DLY is tied high
  // as the kit's datasheet recommends.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // read capture
  always_ff @(posedge clk) begin
    read_issued <= macro_enable & macro_read;
  end

  assign activity = (macro_enable & macro_read) | read_issued;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The clock-to-output of the macro leaves about 1 ns of the cycle, so
  // A_DOUT goes straight into these flops, which are placed at its pins.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
