// Integrated clock gate, simulation model

module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
