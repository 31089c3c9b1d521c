// Rotate and subtract, stage R

module bru_rotate_subtract (
  input  logic        clk,
  input  logic        rst,

  input  logic        l_valid,
  input  logic [31:0] l_rotated [16],
  input  logic [31:0] l_plain [16],
  input  logic [15:0] l_negate,
  input  logic [1:0]  l_slot,
  input  logic        l_final,

  output logic        r_valid,
  output logic [31:0] r_difference [16],
  output logic [15:0] r_carry,
  output logic [1:0]  r_slot,
  output logic        r_final
);

  // Form s*x - y with one adder a lane
  // Stage L has already inverted a wrapped lane, which needs -x - y = ~x + ~y + 2. The
  // subtraction gives ~x - y, one short, so the missing 1 travels in r_carry to the
  // rounding adder of stage D.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      r_difference[l] <= l_rotated[l] - l_plain[l];
    end
    r_carry <= l_negate;
    r_slot <= l_slot;
    r_final <= l_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= l_valid;
    end
  end

endmodule
