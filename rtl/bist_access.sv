// SRAM BIST port of the grid and buffer macros. Requests count only while the
// core domain is held in reset: `active` then switches every wrapper over to
// the registered port inputs, and each strobe makes one access on the macro
// named by bist_sel. Read data of that macro is returned on bist_dout three
// edges after the strobe was sampled and holds until the next read returns.
// Nothing here is reset, because the block must work while the core reset
// is asserted, so every control register is reloaded on each edge of clk
// instead. That clock is gated by the select, its copy and the core reset,
// and the select and its copy load on select_clk, the ungated core clock.
module bist_access (
  input  logic             clk,
  input  logic             select_clk,
  input  logic             core_reset_n,
  input  logic             bist_en,
  input  logic [2:0]       bist_sel,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,
  input  logic             bist_wen,
  input  logic             bist_ren,
  output logic [63:0]      bist_dout,
  output logic             active,
  output logic             active_last,
  output logic [6:0]       macro_select,
  output logic             write,
  output logic             read,
  output logic [8:0]       address,
  output logic [63:0]      write_data,
  output logic [63:0]      mask,
  input  logic [3:0][31:0] grid_read_data,
  input  logic [2:0][63:0] buffer_read_data
);

  logic        allowed;
  logic [6:0]  select_decoded;
  logic [2:0]  selected;
  logic        read_delayed_1;
  logic        read_delayed_2;
  logic [2:0]  read_select_1;
  logic [2:0]  read_select_2;
  logic [63:0] read_word;

  assign allowed = bist_en & ~core_reset_n;

  // macro select, code 7 selects nothing
  always_comb begin
    select_decoded = '0;
    if (allowed && bist_sel != 3'd7) begin
      select_decoded[bist_sel] = 1'b1;
    end
  end

  // The select and its copy stay on free leaves, so the select is known from
  // the first reset and falls at the first edge after access ends.
  always_ff @(posedge select_clk) begin
    active <= allowed;
    active_last <= active;
  end

  // strobes
  always_ff @(posedge clk) begin
    write <= allowed & bist_wen;
    read <= allowed & bist_ren;
    macro_select <= select_decoded;
  end

  // port registers
  always_ff @(posedge clk) begin
    selected <= bist_sel;
    address <= bist_addr;
    write_data <= bist_din;
    mask <= bist_bm;
  end

  // Reads in flight are dropped when access stops for even one cycle, so a
  // new access period never returns data of an earlier one.
  always_ff @(posedge clk) begin
    read_delayed_1 <= read & allowed;
    read_delayed_2 <= read_delayed_1 & allowed;
    read_select_1 <= selected;
    read_select_2 <= read_select_1;
  end

  always_comb begin
    case (read_select_2)
      3'd0: read_word = {32'b0, grid_read_data[0]};
      3'd1: read_word = {32'b0, grid_read_data[1]};
      3'd2: read_word = {32'b0, grid_read_data[2]};
      3'd3: read_word = {32'b0, grid_read_data[3]};
      3'd4: read_word = buffer_read_data[0];
      3'd5: read_word = buffer_read_data[1];
      3'd6: read_word = buffer_read_data[2];
      default: read_word = '0;
    endcase
  end

  // read result, cleared while access is off
  always_ff @(posedge clk) begin
    if (!allowed) begin
      bist_dout <= '0;
    end else if (read_delayed_2) begin
      bist_dout <= read_word;
    end
  end

endmodule
