// Reset synchronizer, bypassed from the port in test mode
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic synced_n
);

  logic first_stage;
  logic second_stage;

  // The raw reset is synchronous to clk, so both stages follow it without
  // a reset of their own and assertion also waits for a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = test_mode ? reset_n_in : second_stage;

  // The synchronized reset without the test bypass, for the clock gates near the
  // root: their enables have little time, and the port's path through the
  // bypass would be timed in the functional mode too.
  assign synced_n = second_stage;

endmodule
