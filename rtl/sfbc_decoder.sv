// Two-antenna SFBC receive decoder
module sfbc_decoder (
  // clocks and resets
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // FFT input stream
  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // LLR output stream
  output logic [35:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // AXI4-Lite registers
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

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout
);

  // Output places: the elements in flight from a pair's issue to the output
  // buffer, plus the round trip of the credit, with one pair of margin.
  localparam int OUTPUT_PLACES = 22;
  localparam int WINDOW_DEPTH = 4;
  localparam int TAG_WIDTH = 37;

  logic              core_reset_n;
  logic              core_synced_n;
  logic              axil_synced_n;
  logic              axil_reset_n;

  // region clocks
  logic              core_reset;
  logic              front_enable;
  logic              memory_enable;
  logic              back_enable;
  logic              bist_enable;
  logic              front_clk;
  logic              memory_clk;
  logic              back_clk;
  logic              bist_clk;
  logic              input_activity;
  logic              pilot_activity;
  logic              smoother_activity;
  logic              noise_activity;
  logic              grid_activity;
  logic              buffer_activity;
  logic              sequencer_activity;
  logic              interp_activity;
  logic              time_activity;
  logic              combiner_activity;
  logic              demapper_activity;
  logic              output_activity;

  // registers
  logic [8:0]        committed_cell_id;
  logic [5:0]        committed_coeff;
  logic [49:0]       committed_modulation;
  logic [24:0]       committed_allocation;
  logic              status_break;
  logic              status_synced;
  logic              break_clear;

  // input
  logic [8:0]        front_cell_id;
  logic [2:0]        front_v_shift;
  logic [5:0]        front_coeff;
  logic              buffer_write_valid;
  logic [1:0]        buffer_write_bank;
  logic [8:0]        buffer_write_address;
  logic [47:0]       buffer_write_data;
  logic              buffer_write_ready;
  logic              beat_valid;
  logic              beat_start;
  logic [4:0]        beat_slot_number;
  logic              beat_late;
  logic [1:0]        beat_grid_slot;
  logic              beat_recip_set;
  logic [47:0]       beat_sample;
  logic              reference_start;
  logic [1:0]        reference_grid_slot;
  logic              reference_recip_set;
  logic [2:0]        reference_v_shift;
  logic              reference_late;
  logic              release_valid;
  logic [1:0]        release_type;
  logic [7:0]        release_first_symbol;
  logic [2:0]        release_first_slot;
  logic [1:0]        release_grid_slot;
  logic              release_recip_set;
  logic [49:0]       release_modulation;
  logic [24:0]       release_allocation;

  // estimation
  logic              pilot_valid;
  logic              pilot_port;
  logic              pilot_load;
  logic [5:0]        pilot_index;
  logic [8:0]        pilot_address;
  logic [1:0]        pilot_grid_slot;
  logic              pilot_recip_set;
  logic [5:0]        pilot_coeff;
  logic              pilot_first;
  logic              pilot_last;
  logic [4:0]        pilot_block;
  logic [3:0][13:0]  pilot_estimate;
  logic              noise_in_valid;
  logic [3:0][11:0]  noise_in_innovation;
  logic              noise_in_first;
  logic              noise_in_last;
  logic [4:0]        noise_in_block;
  logic [1:0]        noise_in_slot;
  logic              noise_valid;
  logic [4:0]        noise_block;
  logic [1:0]        noise_slot;
  logic [15:0]       noise_recip;
  logic              grid_write_valid;
  logic              grid_write_port;
  logic [8:0]        grid_write_address;
  logic              grid_write_last;
  logic [1:0]        grid_write_slot;
  logic [3:0][13:0]  grid_write_data;
  logic              recip_done;
  logic              recip_done_set;
  logic              recip_read_set;
  logic [4:0]        recip_read_block;
  logic [15:0]       recip_read_value;

  // grid
  logic [1:0]        grid_written;
  logic [1:0][1:0]   grid_written_slot;
  logic [1:0]        grid_read_valid;
  logic [1:0][8:0]   grid_read_address;
  logic [1:0]        grid_read_tag;
  logic [1:0]        grid_return_valid;
  logic [1:0]        grid_return_tag;
  logic [1:0][55:0]  grid_return_data;
  logic [3:0][2:0]   slot_offset_0;
  logic [3:0][2:0]   slot_offset_1;
  logic [3:0][1:0]   slot_v_mod3;

  // sequencer
  logic [4:0]        buffer_owned;
  logic [2:0]        read_slot;
  logic [8:0]        read_position;
  logic [2:0]        grid_busy;
  logic              buffer_read_valid;
  logic [1:0]        buffer_read_bank;
  logic [8:0]        buffer_read_address;
  logic              buffer_read_second;
  logic              control_valid;
  logic [3:0][1:0]   control_pop;
  logic [3:0][6:0]   control_weight;
  logic [6:0]        time_weight;
  logic [TAG_WIDTH-1:0] first_tag;
  logic [TAG_WIDTH-1:0] second_tag;
  logic [1:0]        credit_return;

  // datapath
  logic              frequency_valid;
  logic [7:0][13:0]  frequency_early;
  logic [7:0][13:0]  frequency_late;
  logic              channel_valid;
  logic [7:0][13:0]  channel;
  logic              pair_valid;
  logic [3:0][11:0]  pair_first;
  logic [3:0][11:0]  pair_second;
  logic              element_valid;
  logic [15:0]       symbol_i;
  logic [15:0]       symbol_q;
  logic [16:0]       gain;
  logic [TAG_WIDTH-1:0] element_tag;
  logic              llr_valid;
  logic [35:0]       llr;
  logic [18:0]       llr_tag;

  // BIST
  logic              bist_active;
  logic              bist_active_last;
  logic [6:0]        bist_macro_select;
  logic              bist_write;
  logic              bist_read;
  logic [8:0]        bist_address;
  logic [63:0]       bist_write_data;
  logic [63:0]       bist_mask;
  logic [3:0][31:0]  grid_bist_data;
  logic [2:0][63:0]  buffer_bist_data;

  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n),
    .synced_n    (core_synced_n)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axil_reset_n),
    .synced_n    (axil_synced_n)
  );

  // Region gates near the root. Each enable is the OR of the loads pending in
  // its region, formed from registers of this cycle, so a region gets the
  // edge right after the one that gave it work.
  assign core_reset = !core_synced_n;

  assign front_enable = core_reset
                     || input_activity
                     || pilot_activity
                     || smoother_activity
                     || noise_activity;

  assign memory_enable = core_reset
                      || grid_activity
                      || buffer_activity;

  assign back_enable = core_reset
                    || sequencer_activity
                    || interp_activity
                    || time_activity
                    || combiner_activity
                    || demapper_activity
                    || output_activity;

  assign bist_enable = core_reset
                    || bist_active
                    || bist_active_last;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // registers
  axil_regs u_axil_regs (
    .clk            (axil_clk),
    .reset_n        (axil_reset_n),
    .gate_reset_n   (axil_synced_n),
    .scan_en        (scan_en),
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
    .cell_id        (committed_cell_id),
    .coeff          (committed_coeff),
    .modulation     (committed_modulation),
    .allocation     (committed_allocation),
    .status_break   (status_break),
    .status_synced  (status_synced),
    .break_clear    (break_clear)
  );

  // input
  axis_input u_input (
    .clk                  (front_clk),
    .port_clk             (clk),
    .reset_n              (core_reset_n),
    .gate_reset_n         (core_synced_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .committed_cell_id    (committed_cell_id),
    .committed_coeff      (committed_coeff),
    .committed_modulation (committed_modulation),
    .committed_allocation (committed_allocation),
    .break_clear          (break_clear),
    .status_break         (status_break),
    .status_synced        (status_synced),
    .front_cell_id        (front_cell_id),
    .front_v_shift        (front_v_shift),
    .front_coeff          (front_coeff),
    .write_valid          (buffer_write_valid),
    .write_bank           (buffer_write_bank),
    .write_address        (buffer_write_address),
    .write_data           (buffer_write_data),
    .write_ready          (buffer_write_ready),
    .buffer_owned         (buffer_owned),
    .read_slot            (read_slot),
    .read_position        (read_position),
    .grid_busy            (grid_busy),
    .pilot_valid          (beat_valid),
    .pilot_start          (beat_start),
    .pilot_slot_number    (beat_slot_number),
    .pilot_late           (beat_late),
    .pilot_grid_slot      (beat_grid_slot),
    .pilot_recip_set      (beat_recip_set),
    .pilot_sample         (beat_sample),
    .reference_start      (reference_start),
    .reference_grid_slot  (reference_grid_slot),
    .reference_recip_set  (reference_recip_set),
    .reference_v_shift    (reference_v_shift),
    .reference_late       (reference_late),
    .release_valid        (release_valid),
    .release_type         (release_type),
    .release_first_symbol (release_first_symbol),
    .release_first_slot   (release_first_slot),
    .release_grid_slot    (release_grid_slot),
    .release_recip_set    (release_recip_set),
    .release_modulation   (release_modulation),
    .release_allocation   (release_allocation),
    .activity             (input_activity)
  );

  // pilot estimates
  pilot_extract u_pilots (
    .clk              (front_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_slot_number (beat_slot_number),
    .beat_late        (beat_late),
    .beat_grid_slot   (beat_grid_slot),
    .beat_recip_set   (beat_recip_set),
    .beat_sample      (beat_sample),
    .cell_id          (front_cell_id),
    .v_shift          (front_v_shift),
    .coeff            (front_coeff),
    .pilot_valid      (pilot_valid),
    .pilot_port       (pilot_port),
    .pilot_load       (pilot_load),
    .pilot_index      (pilot_index),
    .pilot_address    (pilot_address),
    .pilot_grid_slot  (pilot_grid_slot),
    .pilot_recip_set  (pilot_recip_set),
    .pilot_coeff      (pilot_coeff),
    .pilot_first      (pilot_first),
    .pilot_last       (pilot_last),
    .pilot_block      (pilot_block),
    .pilot_estimate   (pilot_estimate),
    .activity         (pilot_activity)
  );

  // smoother and noise
  freq_smoother u_smoother (
    .clk                 (front_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .pilot_valid         (pilot_valid),
    .pilot_port          (pilot_port),
    .pilot_load          (pilot_load),
    .pilot_index         (pilot_index),
    .pilot_address       (pilot_address),
    .pilot_grid_slot     (pilot_grid_slot),
    .pilot_recip_set     (pilot_recip_set),
    .pilot_coeff         (pilot_coeff),
    .pilot_first         (pilot_first),
    .pilot_last          (pilot_last),
    .pilot_block         (pilot_block),
    .pilot_estimate      (pilot_estimate),
    .grid_write_valid    (grid_write_valid),
    .grid_write_port     (grid_write_port),
    .grid_write_address  (grid_write_address),
    .grid_write_last     (grid_write_last),
    .grid_write_slot     (grid_write_slot),
    .grid_write_data     (grid_write_data),
    .noise_in_valid      (noise_in_valid),
    .noise_in_innovation (noise_in_innovation),
    .noise_in_first      (noise_in_first),
    .noise_in_last       (noise_in_last),
    .noise_in_block      (noise_in_block),
    .noise_in_slot       (noise_in_slot),
    .noise_valid         (noise_valid),
    .noise_block         (noise_block),
    .noise_slot          (noise_slot),
    .noise_recip         (noise_recip),
    .recip_done          (recip_done),
    .recip_done_set      (recip_done_set),
    .recip_read_set      (recip_read_set),
    .recip_read_block    (recip_read_block),
    .recip_read_value    (recip_read_value),
    .activity            (smoother_activity)
  );

  noise_estimator u_noise (
    .clk       (front_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (noise_in_valid),
    .in_i0     (noise_in_innovation[0]),
    .in_q0     (noise_in_innovation[1]),
    .in_i1     (noise_in_innovation[2]),
    .in_q1     (noise_in_innovation[3]),
    .in_first  (noise_in_first),
    .in_last   (noise_in_last),
    .in_block  (noise_in_block),
    .in_slot   (noise_in_slot),
    .out_valid (noise_valid),
    .out_block (noise_block),
    .out_slot  (noise_slot),
    .out_recip (noise_recip),
    .activity  (noise_activity)
  );

  // channel grid
  channel_grid u_grid (
    .clk                 (memory_clk),
    .macro_clk           (clk),
    .reset_n             (core_reset_n),
    .gate_reset_n        (core_synced_n),
    .scan_en             (scan_en),
    .write_valid         (grid_write_valid),
    .write_port          (grid_write_port),
    .write_address       (grid_write_address),
    .write_last          (grid_write_last),
    .write_slot          (grid_write_slot),
    .write_data          (grid_write_data),
    .written             (grid_written),
    .written_slot        (grid_written_slot),
    .read_valid          (grid_read_valid),
    .read_address        (grid_read_address),
    .read_tag            (grid_read_tag),
    .return_valid        (grid_return_valid),
    .return_tag          (grid_return_tag),
    .return_data         (grid_return_data),
    .reference_start     (reference_start),
    .reference_grid_slot (reference_grid_slot),
    .reference_v_shift   (reference_v_shift),
    .reference_late      (reference_late),
    .slot_offset_0       (slot_offset_0),
    .slot_offset_1       (slot_offset_1),
    .slot_v_mod3         (slot_v_mod3),
    .bist_active         (bist_active),
    .bist_select         (bist_macro_select[3:0]),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data[31:0]),
    .bist_mask           (bist_mask[31:0]),
    .bist_read_data      (grid_bist_data),
    .activity            (grid_activity)
  );

  // symbol buffer
  symbol_buffer u_buffer (
    .clk             (memory_clk),
    .macro_clk       (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .write_valid     (buffer_write_valid),
    .write_bank      (buffer_write_bank),
    .write_address   (buffer_write_address),
    .write_data      (buffer_write_data),
    .write_ready     (buffer_write_ready),
    .read_valid      (buffer_read_valid),
    .read_bank       (buffer_read_bank),
    .read_address    (buffer_read_address),
    .read_second     (buffer_read_second),
    .pair_valid      (pair_valid),
    .pair_first      (pair_first),
    .pair_second     (pair_second),
    .bist_active     (bist_active),
    .bist_select     (bist_macro_select[6:4]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_mask       (bist_mask),
    .bist_read_data  (buffer_bist_data),
    .activity        (buffer_activity)
  );

  // releases
  release_sequencer #(
    .DEPTH     (WINDOW_DEPTH),
    .CREDITS   (OUTPUT_PLACES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_sequencer (
    .clk                  (back_clk),
    .reset_n              (core_reset_n),
    .gate_reset_n         (core_synced_n),
    .scan_en              (scan_en),
    .release_valid        (release_valid),
    .release_type         (release_type),
    .release_first_symbol (release_first_symbol),
    .release_first_slot   (release_first_slot),
    .release_grid_slot    (release_grid_slot),
    .release_recip_set    (release_recip_set),
    .release_modulation   (release_modulation),
    .release_allocation   (release_allocation),
    .reference_start      (reference_start),
    .reference_grid_slot  (reference_grid_slot),
    .reference_recip_set  (reference_recip_set),
    .grid_written         (grid_written),
    .grid_written_slot    (grid_written_slot),
    .recip_done           (recip_done),
    .recip_done_set       (recip_done_set),
    .slot_offset_0        (slot_offset_0),
    .slot_offset_1        (slot_offset_1),
    .slot_v_mod3          (slot_v_mod3),
    .buffer_owned         (buffer_owned),
    .read_slot            (read_slot),
    .read_position        (read_position),
    .grid_busy            (grid_busy),
    .recip_read_set       (recip_read_set),
    .recip_read_block     (recip_read_block),
    .recip_read_value     (recip_read_value),
    .buffer_read_valid    (buffer_read_valid),
    .buffer_read_bank     (buffer_read_bank),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_second   (buffer_read_second),
    .grid_read_valid      (grid_read_valid),
    .grid_read_address    (grid_read_address),
    .grid_read_tag        (grid_read_tag),
    .control_valid        (control_valid),
    .control_pop          (control_pop),
    .control_weight       (control_weight),
    .time_weight          (time_weight),
    .first_tag            (first_tag),
    .second_tag           (second_tag),
    .credit_return        (credit_return),
    .activity             (sequencer_activity)
  );

  // interpolation
  pair_interp #(
    .DEPTH (WINDOW_DEPTH)
  ) u_pair_interp (
    .clk            (back_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .return_valid   (grid_return_valid),
    .return_tag     (grid_return_tag),
    .return_data    (grid_return_data),
    .control_valid  (control_valid),
    .control_pop    (control_pop),
    .control_weight (control_weight),
    .out_valid      (frequency_valid),
    .out_early      (frequency_early),
    .out_late       (frequency_late),
    .activity       (interp_activity)
  );

  time_interp u_time_interp (
    .clk       (back_clk),
    .scan_en   (scan_en),
    .in_valid  (frequency_valid),
    .weight    (time_weight),
    .early     (frequency_early),
    .late      (frequency_late),
    .out_valid (channel_valid),
    .channel   (channel),
    .activity  (time_activity)
  );

  // combiner and demapper
  pair_combiner #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_combiner (
    .clk           (back_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .channel       (channel),
    .first         (pair_first),
    .second        (pair_second),
    .first_tag     (first_tag),
    .second_tag    (second_tag),
    .element_valid (element_valid),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .gain          (gain),
    .element_tag   (element_tag),
    .activity      (combiner_activity)
  );

  llr_demapper #(
    .TAG_WIDTH (19)
  ) u_demapper (
    .clk        (back_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (element_valid),
    .symbol_i   (symbol_i),
    .symbol_q   (symbol_q),
    .gain       (gain),
    .recip      (element_tag[36:21]),
    .modulation (element_tag[20:19]),
    .in_tag     (element_tag[18:0]),
    .out_valid  (llr_valid),
    .llr        (llr),
    .out_tag    (llr_tag),
    .activity   (demapper_activity)
  );

  // output
  llr_output #(
    .ENTRIES (OUTPUT_PLACES - 1)
  ) u_output (
    .clk           (back_clk),
    .port_clk      (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (llr_valid),
    .in_llr        (llr),
    .in_tag        (llr_tag),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return),
    .activity      (output_activity)
  );

  // BIST
  bist_access u_bist (
    .clk              (bist_clk),
    .select_clk       (clk),
    .core_reset_n     (core_reset_n),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_dout        (bist_dout),
    .active           (bist_active),
    .active_last      (bist_active_last),
    .macro_select     (bist_macro_select),
    .write            (bist_write),
    .read             (bist_read),
    .address          (bist_address),
    .write_data       (bist_write_data),
    .mask             (bist_mask),
    .grid_read_data   (grid_bist_data),
    .buffer_read_data (buffer_bist_data)
  );

endmodule
