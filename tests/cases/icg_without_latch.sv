// Faulty clock gate model for the OCC simulation: an AND gate without the
// enable latch, so an enable that changes after the rising edge cuts the pulse.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
