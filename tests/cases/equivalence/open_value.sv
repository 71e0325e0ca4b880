// Bad input for the equivalence script: a register loaded by an else-if chain on two conditions that exclude
// each other, which synthesis reads as a multiplexer with an open (x) value. The script must stop before the proof.
module open_value (
  input  logic       clk,
  input  logic       valid,
  input  logic       waiting,
  input  logic [3:0] head,
  input  logic [3:0] incoming,
  output logic [3:0] value
);

  logic from_buffer;
  logic bypass;

  assign from_buffer = valid & waiting;
  assign bypass = valid & ~waiting;

  always_ff @(posedge clk) begin
    if (from_buffer)
      value <= head;
    else if (bypass)
      value <= incoming;
  end

endmodule
