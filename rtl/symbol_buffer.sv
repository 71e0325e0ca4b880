// Symbol buffer: three 512x64 banks, subcarrier k in bank k mod 3. A release
// read always gets its bank; an input write that meets it waits one cycle in
// a skid register. Read data is captured at each macro's pins by its wrapper,
// then the bank multiplexer and the pairing of k0 with k1 follow.
module symbol_buffer (
  input  logic               clk,
  input  logic               macro_clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // input writes
  input  logic               write_valid,
  input  logic        [1:0]  write_bank,
  input  logic        [8:0]  write_address,
  input  logic        [47:0] write_data,
  output logic               write_ready,

  // release reads, k0 then k1 of a pair in consecutive cycles
  input  logic               read_valid,
  input  logic        [1:0]  read_bank,
  input  logic        [8:0]  read_address,
  input  logic               read_second,

  // pairs for the combiner
  output logic               pair_valid,
  output logic [3:0][11:0]   pair_first,
  output logic [3:0][11:0]   pair_second,

  // BIST
  input  logic               bist_active,
  input  logic        [2:0]  bist_select,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic        [8:0]  bist_address,
  input  logic        [63:0] bist_write_data,
  input  logic        [63:0] bist_mask,
  output logic [2:0][63:0]   bist_read_data,

  // loads pending, for the memory side's clock gate
  output logic               activity
);

  logic               skid_valid;
  logic [1:0]         skid_bank;
  logic [8:0]         skid_address;
  logic [47:0]        skid_data;
  logic               skid_clk;
  logic               skid_go;
  logic               direct_go;
  logic               skid_load;

  logic [2:0]         bank_read;
  logic [2:0]         bank_skid;
  logic [2:0]         bank_direct;
  logic [2:0]         bank_access;
  logic [2:0][63:0]   bank_read_data;
  logic [2:0]         bank_activity;

  logic [2:0]         read_valid_delay;
  logic [1:0]         read_bank_delay [3];
  logic [2:0]         read_second_delay;
  logic               select_valid;
  logic               select_second;
  logic [47:0]        select_data;
  logic               select_clk;
  logic               first_clk;

  // arbitration: read, then the skid, then the new write
  assign skid_go = skid_valid && !(read_valid && read_bank == skid_bank);
  assign direct_go = write_valid
                  && !(read_valid && read_bank == write_bank)
                  && !(skid_valid && skid_bank == write_bank);
  assign write_ready = direct_go || !skid_valid || skid_go;
  assign skid_load = write_valid && !direct_go && write_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (skid_go)
      skid_valid <= 1'b0;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_bank <= write_bank;
    skid_address <= write_address;
    skid_data <= write_data;
  end

  // banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic        macro_select;
    logic        macro_write;
    logic [8:0]  macro_address;
    logic [47:0] macro_data;
    logic        access_clk;
    logic        data_clk;

    assign bank_read[b] = read_valid && (read_bank == b);
    assign bank_skid[b] = skid_go && (skid_bank == b);
    assign bank_direct[b] = direct_go && (write_bank == b);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        macro_select <= 1'b0;
        macro_write <= 1'b0;
      end else begin
        macro_select <= bank_read[b] || bank_skid[b] || bank_direct[b];
        macro_write <= !bank_read[b] && (bank_skid[b] || bank_direct[b]);
      end
    end

    assign bank_access[b] = macro_select || macro_write;

    clock_gate u_access_gate (
      .clk         (clk),
      .enable      (bank_read[b] || bank_skid[b] || bank_direct[b]),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      if (bank_read[b])
        macro_address <= read_address;
      else if (bank_skid[b])
        macro_address <= skid_address;
      else
        macro_address <= write_address;
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!bank_read[b] && (bank_skid[b] || bank_direct[b])),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      macro_data <= bank_skid[b] ? skid_data : write_data;
    end

    sram_512x64 u_bank (
      .clk             (clk),
      .macro_clk       (macro_clk),
      .scan_en         (scan_en),
      .select          (macro_select),
      .write           (macro_write),
      .address         (macro_address),
      .write_data      ({16'b0, macro_data}),
      .read_data       (bank_read_data[b]),
      .activity        (bank_activity[b]),
      .bist_active     (bist_active),
      .bist_select     (bist_select[b]),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data),
      .bist_mask       (bist_mask)
    );
  end

  assign bist_read_data = bank_read_data;

  // read bookkeeping: bank register, macro, capture
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_valid_delay <= '0;
    else
      read_valid_delay <= {read_valid_delay[1:0], read_valid};
  end

  always_ff @(posedge clk) begin
    read_bank_delay[0] <= read_bank;
    read_bank_delay[1] <= read_bank_delay[0];
    read_bank_delay[2] <= read_bank_delay[1];
    read_second_delay <= {read_second_delay[1:0], read_second};
  end

  // bank multiplexer, the stage after the capture registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_valid <= read_valid_delay[2];
      select_second <= read_second_delay[2];
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    case (read_bank_delay[2])
      2'd0: select_data <= bank_read_data[0][47:0];
      2'd1: select_data <= bank_read_data[1][47:0];
      default: select_data <= bank_read_data[2][47:0];
    endcase
  end

  // k0 waits for k1
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (select_valid && !select_second),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    pair_first <= select_data;
  end

  assign pair_valid = select_valid && select_second;
  assign pair_second = select_data;

  // The bank numbers, read_second and select_second follow the valid line,
  // so they need no term of their own.
  assign activity = write_valid
                 || read_valid
                 || skid_valid
                 || (bank_access != 3'd0)
                 || (bank_activity != 3'd0)
                 || (read_valid_delay != 3'd0)
                 || select_valid;

endmodule
