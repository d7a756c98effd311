// Model of the ASAP7 integrated clock gate, which read_liberty leaves out.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // Transparent while CLK is low, so the enable is held through the high phase
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
