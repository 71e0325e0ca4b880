// Kit clock gate cell for the proofs: the enable passes while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = GATE | SCE;
  end

  assign GCLK = CLK & open_latch;

endmodule
