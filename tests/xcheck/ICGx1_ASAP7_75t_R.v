// ICG cell for the four-state run

// Stands in for the ASAP7 integrated clock gate of the same name in this simulation only,
// because Icarus has no model of the kit cell. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch the enable on the low phase
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
