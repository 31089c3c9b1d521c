// Clock gate model for the shift run

// Yosys builds no model from the statetable of the kit's ICG cells, so run.sh wraps this one under
// the name of each ICG cell in the netlist. As in the Liberty, the enable latch is open while CLK is low.
module scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
