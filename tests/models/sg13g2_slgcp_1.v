// Clock gate model for benches on Liberty-generated cells, which leave latch-based gates out.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
