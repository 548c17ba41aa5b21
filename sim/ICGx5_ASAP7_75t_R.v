// Behavioural model of the kit's integrated clock gate, for simulation only.
module ICGx5_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // LATCH, TRANSPARENT WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
