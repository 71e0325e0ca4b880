// Channel grid: one 512x32 macro per link, used in pairs since both links of
// a port are written and read together. Reads for the release in progress
// always get the port; smoother writes wait in a short queue per port. The
// grid also keeps the pilot offsets and shift of each slot's symbol.
module channel_grid (
  input  logic               clk,
  input  logic               macro_clk,
  input  logic               reset_n,
  input  logic               gate_reset_n,
  input  logic               scan_en,

  // smoother writes
  input  logic               write_valid,
  input  logic               write_port,
  input  logic        [8:0]  write_address,
  input  logic               write_last,
  input  logic        [1:0]  write_slot,
  input  logic [3:0][13:0]   write_data,
  output logic        [1:0]  written,
  output logic [1:0][1:0]    written_slot,

  // release reads per port, returned four edges later
  input  logic        [1:0]  read_valid,
  input  logic [1:0][8:0]    read_address,
  input  logic        [1:0]  read_tag,
  output logic        [1:0]  return_valid,
  output logic        [1:0]  return_tag,
  output logic [1:0][55:0]   return_data,

  // slot settings
  input  logic               reference_start,
  input  logic        [1:0]  reference_grid_slot,
  input  logic        [2:0]  reference_v_shift,
  input  logic               reference_late,
  output logic [3:0][2:0]    slot_offset_0,
  output logic [3:0][2:0]    slot_offset_1,
  output logic [3:0][1:0]    slot_v_mod3,

  // BIST
  input  logic               bist_active,
  input  logic        [3:0]  bist_select,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic        [8:0]  bist_address,
  input  logic        [31:0] bist_write_data,
  input  logic        [31:0] bist_mask,
  output logic [3:0][31:0]   bist_read_data,

  // loads pending, for the memory side's clock gate
  output logic               activity
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0]                port_activity;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [2:0]        queue_count;
    logic [1:0]        queue_head;
    logic [1:0]        queue_tail;
    logic [8:0]        queue_address [QUEUE_DEPTH];
    logic              queue_last [QUEUE_DEPTH];
    logic [1:0]        queue_slot [QUEUE_DEPTH];
    logic [55:0]       queue_data [QUEUE_DEPTH];
    logic              queue_push;
    logic              queue_pop;
    logic              queue_full;

    logic              macro_select;
    logic              macro_write;
    logic [8:0]        macro_address;
    logic [55:0]       macro_data;
    logic              access_clk;
    logic              written_next;
    logic [1:0]        written_slot_next;
    logic [1:0]        return_valid_delay;
    logic [1:0]        return_tag_delay;
    logic [1:0][31:0]  link_read_data;
    logic [1:0]        link_activity;

    // write queue
    assign queue_push = write_valid && (write_port == p);
    assign queue_pop = !read_valid[p] && (queue_count != 3'd0);
    assign queue_full = (queue_count == 3'(QUEUE_DEPTH)) && queue_push && !queue_pop;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        queue_count <= '0;
        queue_head <= '0;
        queue_tail <= '0;
      end else begin
        queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
        if (queue_push)
          queue_tail <= queue_tail + 2'd1;
        if (queue_pop)
          queue_head <= queue_head + 2'd1;
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [8:0]  address;
      logic        last;
      logic [1:0]  slot;
      logic [55:0] data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push && queue_tail == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        address <= write_address;
        last <= write_last;
        slot <= write_slot;
        data <= write_data;
      end

      assign queue_address[i] = address;
      assign queue_last[i] = last;
      assign queue_slot[i] = slot;
      assign queue_data[i] = data;
    end

    // Writes come every sixth beat at most and reads take at most every other
    // cycle on average, so four entries leave a wide margin.
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !queue_full);

    // macro inputs
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        macro_select <= 1'b0;
        macro_write <= 1'b0;
      end else begin
        macro_select <= read_valid[p] || queue_pop;
        macro_write <= queue_pop;
      end
    end

    clock_gate u_access_gate (
      .clk         (clk),
      .enable      (read_valid[p] || queue_pop),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
      macro_address <= read_valid[p] ? read_address[p] : queue_address[queue_head];
      macro_data <= queue_data[queue_head];
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        written_next <= 1'b0;
        written_slot_next <= '0;
      end else begin
        written_next <= queue_pop && queue_last[queue_head];
        written_slot_next <= queue_slot[queue_head];
      end
    end

    // the write counts once the macro has taken it
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        written[p] <= 1'b0;
        written_slot[p] <= '0;
      end else begin
        written[p] <= written_next;
        written_slot[p] <= written_slot_next;
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_link
      sram_512x32 u_link (
        .clk             (clk),
        .macro_clk       (macro_clk),
        .scan_en         (scan_en),
        .select          (macro_select),
        .write           (macro_write),
        .address         (macro_address),
        .write_data      ({4'b0, macro_data[28*j +: 28]}),
        .read_data       (link_read_data[j]),
        .activity        (link_activity[j]),
        .bist_active     (bist_active),
        .bist_select     (bist_select[2*p+j]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .bist_mask       (bist_mask)
      );

      assign bist_read_data[2*p+j] = link_read_data[j];
    end

    // return: address at +1, macro at +2, capture at +3
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        return_valid_delay <= '0;
        return_valid[p] <= 1'b0;
      end else begin
        return_valid_delay <= {return_valid_delay[0], read_valid[p]};
        return_valid[p] <= return_valid_delay[1];
      end
    end

    always_ff @(posedge clk) begin
      return_tag_delay <= {return_tag_delay[0], read_tag[p]};
      return_tag[p] <= return_tag_delay[1];
    end

    assign return_data[p] = {link_read_data[1][27:0], link_read_data[0][27:0]};

    // the tags follow the valid line, so they need no term of their own
    assign port_activity[p] = write_valid
                           || read_valid[p]
                           || (queue_count != 3'd0)
                           || macro_select
                           || macro_write
                           || written_next
                           || written[p]
                           || (return_valid_delay != 2'd0)
                           || return_valid[p]
                           || (link_activity != 2'd0);
  end

  // slot settings, a fourth entry only to keep the tables a power of two
  assign slot_offset_0[3] = '0;
  assign slot_offset_1[3] = '0;
  assign slot_v_mod3[3] = '0;

  for (genvar g = 0; g < 3; g++) begin : g_slot
    logic       slot_clk;
    logic [2:0] offset_0;
    logic [2:0] offset_1;
    logic [1:0] v_mod3;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((reference_start && reference_grid_slot == g) || !gate_reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge reset_n) begin
      if (!reset_n) begin
        offset_0 <= '0;
        offset_1 <= '0;
        v_mod3 <= '0;
      end else if (reference_start && reference_grid_slot == g) begin
        offset_0 <= reference_late ? ((reference_v_shift >= 3'd3) ? reference_v_shift - 3'd3 : reference_v_shift + 3'd3)
                                   : reference_v_shift;
        offset_1 <= reference_late ? reference_v_shift
                                   : ((reference_v_shift >= 3'd3) ? reference_v_shift - 3'd3 : reference_v_shift + 3'd3);
        v_mod3 <= (reference_v_shift >= 3'd3) ? 2'(reference_v_shift - 3'd3) : 2'(reference_v_shift);
      end
    end

    assign slot_offset_0[g] = offset_0;
    assign slot_offset_1[g] = offset_1;
    assign slot_v_mod3[g] = v_mod3;
  end

  assign activity = (port_activity != 2'd0) || reference_start;

endmodule
