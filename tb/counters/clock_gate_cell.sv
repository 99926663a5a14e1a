// Functional model of the kit's clock gate cell for RTL simulation
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The latch is open while CLK is low, so an enable that changes after the
  // rising edge waits for the next cycle, as in the cell
  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
