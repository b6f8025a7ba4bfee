// Kit clock gate model
module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  reg enable;

  // Latch the enables while the clock is low
  always @(*) begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
