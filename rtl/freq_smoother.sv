// Frequency smoother: eight recursions, one per link and component, step
// along their port's pilots. The smoothed values go to the channel grid one
// cycle later and the innovations to the noise estimator, whose reciprocals
// come back into a small store of two sets of 25. Reference symbols take the
// sets in turn: a set is written again two reference symbols later, whose
// grid slot is the opening slot of the release that reads the set, so that
// release has ended by then.
module freq_smoother (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // pilot estimates
  input  logic               pilot_valid,
  input  logic               pilot_port,
  input  logic               pilot_load,
  input  logic        [5:0]  pilot_index,
  input  logic        [8:0]  pilot_address,
  input  logic        [1:0]  pilot_grid_slot,
  input  logic               pilot_recip_set,
  input  logic        [5:0]  pilot_coeff,
  input  logic               pilot_first,
  input  logic               pilot_last,
  input  logic        [4:0]  pilot_block,
  input  logic [3:0][13:0]   pilot_estimate,

  // grid write, both links of one port
  output logic               grid_write_valid,
  output logic               grid_write_port,
  output logic        [8:0]  grid_write_address,
  output logic               grid_write_last,
  output logic        [1:0]  grid_write_slot,
  output logic [3:0][13:0]   grid_write_data,

  // noise estimator
  output logic               noise_in_valid,
  output logic [3:0][11:0]   noise_in_innovation,
  output logic               noise_in_first,
  output logic               noise_in_last,
  output logic        [4:0]  noise_in_block,
  output logic        [1:0]  noise_in_slot,
  input  logic               noise_valid,
  input  logic        [4:0]  noise_block,
  input  logic        [1:0]  noise_slot,
  input  logic        [15:0] noise_recip,

  // reciprocals
  output logic               recip_done,
  output logic               recip_done_set,
  input  logic               recip_read_set,
  input  logic        [4:0]  recip_read_block,
  output logic        [15:0] recip_read_value,

  // loads pending, for the front end's clock gate
  output logic               activity
);

  logic [3:0]               link_enable;
  logic [7:0][13:0]         link_state;
  logic [7:0][11:0]         link_innovation;
  logic signed [11:0]       innovation [4];

  logic                     write_port;
  logic [8:0]               write_address;
  logic                     write_last;
  logic [1:0]               write_slot;
  logic                     write_clk;

  logic [1:0][31:0][15:0]   recip_store;

  // recursions, link L = 2p + j takes antenna j of port p's pilots
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign link_enable[2*p] = pilot_valid && (pilot_port == p);
    assign link_enable[2*p+1] = pilot_valid && (pilot_port == p);
  end

  smoother_recursion u_link_0_i (.clk(clk), .scan_en(scan_en), .enable(link_enable[0]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[0]), .state(link_state[0]), .innovation(link_innovation[0]));
  smoother_recursion u_link_0_q (.clk(clk), .scan_en(scan_en), .enable(link_enable[0]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[1]), .state(link_state[1]), .innovation(link_innovation[1]));
  smoother_recursion u_link_1_i (.clk(clk), .scan_en(scan_en), .enable(link_enable[1]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[2]), .state(link_state[2]), .innovation(link_innovation[2]));
  smoother_recursion u_link_1_q (.clk(clk), .scan_en(scan_en), .enable(link_enable[1]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[3]), .state(link_state[3]), .innovation(link_innovation[3]));
  smoother_recursion u_link_2_i (.clk(clk), .scan_en(scan_en), .enable(link_enable[2]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[0]), .state(link_state[4]), .innovation(link_innovation[4]));
  smoother_recursion u_link_2_q (.clk(clk), .scan_en(scan_en), .enable(link_enable[2]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[1]), .state(link_state[5]), .innovation(link_innovation[5]));
  smoother_recursion u_link_3_i (.clk(clk), .scan_en(scan_en), .enable(link_enable[3]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[2]), .state(link_state[6]), .innovation(link_innovation[6]));
  smoother_recursion u_link_3_q (.clk(clk), .scan_en(scan_en), .enable(link_enable[3]), .load(pilot_load), .coeff(pilot_coeff),
                                 .x(pilot_estimate[3]), .state(link_state[7]), .innovation(link_innovation[7]));

  // innovations of the port's two links, zero at pilot 0
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (pilot_load)
        innovation[c] = '0;
      else if (pilot_port)
        innovation[c] = $signed(link_innovation[4 + c]);
      else
        innovation[c] = $signed(link_innovation[c]);
    end
  end

  assign noise_in_valid = pilot_valid;
  assign noise_in_innovation = {innovation[3], innovation[2], innovation[1], innovation[0]};
  assign noise_in_first = pilot_first;
  assign noise_in_last = pilot_last;
  assign noise_in_block = pilot_block;
  assign noise_in_slot = {1'b0, pilot_recip_set};

  // grid write of the new state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      grid_write_valid <= 1'b0;
    else
      grid_write_valid <= pilot_valid;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pilot_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_port <= pilot_port;
    write_address <= pilot_address;
    write_last <= (pilot_index == 6'd49);
    write_slot <= pilot_grid_slot;
  end

  assign grid_write_port = write_port;
  assign grid_write_address = write_address;
  assign grid_write_last = write_last;
  assign grid_write_slot = write_slot;
  assign grid_write_data = write_port ? link_state[7:4] : link_state[3:0];

  // reciprocal store
  for (genvar g = 0; g < 2; g++) begin : g_set
    for (genvar b = 0; b < 25; b++) begin : g_block
      logic        entry_clk;
      logic [15:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (noise_valid && noise_slot == 2'(g) && noise_block == 5'(b)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= noise_recip;
      end

      assign recip_store[g][b] = entry;
    end

    for (genvar b = 25; b < 32; b++) begin : g_unused
      assign recip_store[g][b] = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      recip_done <= 1'b0;
      recip_done_set <= 1'b0;
    end else begin
      recip_done <= noise_valid && (noise_block == 5'd24);
      recip_done_set <= noise_slot[0];
    end
  end

  assign recip_read_value = recip_store[recip_read_set][recip_read_block];

  // recip_done_set is read only with recip_done, so it needs no term
  assign activity = pilot_valid || grid_write_valid || noise_valid || recip_done;

endmodule
