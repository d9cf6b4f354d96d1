// Simulation model of the ASAP7 ICGx1_ASAP7_75t_L clock gate cell, written for this project.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // LATCH OPEN WHILE CLK IS LOW
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
