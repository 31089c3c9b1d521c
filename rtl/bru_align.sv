// Alignment, stage L

module bru_align (
  input  logic         clk,
  input  logic         rst,

  input  logic         x_valid,
  input  logic [127:0] x_word [5],
  input  logic [127:0] x_base [4],
  input  logic [5:0]   x_beat,
  input  logic [9:0]   x_amount,
  input  logic         x_negate,
  input  logic [1:0]   x_slot,
  input  logic         x_final,

  output logic         l_valid,
  output logic [31:0]  l_rotated [16],
  output logic [31:0]  l_plain [16],
  output logic [15:0]  l_negate,
  output logic [1:0]   l_slot,
  output logic         l_final
);

  logic [31:0] source [20];
  logic [1:0]  offset;
  logic [5:0]  wrap_beat;
  logic [3:0]  wrap_lane;
  logic        beat_below;
  logic        beat_equal;
  logic [15:0] negate;

  // Unpack the five rotated words into coefficients
  // source[0] to source[3] are the carry word 4t - q - 1.
  for (genvar w = 0; w < 5; w++) begin : gen_source
    for (genvar i = 0; i < 4; i++) begin : gen_coefficient
      assign source[4 * w + i] = x_word[w][32 * i +: 32];
    end
  end

  // Compare the beat with the rotation amount
  // Coefficient 16t + l wraps when it lies below a mod 1024.
  assign offset = x_amount[1:0];
  assign wrap_beat = x_amount[9:4];
  assign wrap_lane = x_amount[3:0];
  assign beat_below = x_beat < wrap_beat;
  assign beat_equal = x_beat == wrap_beat;

  // Find the lanes that take -x
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      negate[l] = (beat_below | (beat_equal & (4'(l) < wrap_lane))) ^ x_negate;
    end
  end

  // Register aligned lanes, inverted where negated
  // A negated lane holds ~x, and its flag goes on as the carry that completes -x, so
  // stage R is a plain subtraction.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      l_rotated[l] <= source[l + 4 - int'(offset)] ^ {32{negate[l]}};
      l_plain[l] <= x_base[l / 4][32 * (l % 4) +: 32];
    end
    l_negate <= negate;
    l_slot <= x_slot;
    l_final <= x_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= x_valid;
    end
  end

endmodule
