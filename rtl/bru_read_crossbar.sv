// Read crossbar, stage X

module bru_read_crossbar (
  input  logic         clock_control,
  input  logic         clock_data,
  input  logic         rst,

  // Beat in the read registers
  input  logic [127:0] read_data [8],
  input  logic         read_valid,
  input  logic         read_prologue,
  input  logic         read_half,
  input  logic [2:0]   read_first_macro,
  input  logic [3:0]   read_now,
  input  logic [5:0]   read_beat,
  input  logic [9:0]   read_amount,
  input  logic         read_negate,
  input  logic [1:0]   read_slot,
  input  logic         read_final,

  // Stage X registers
  output logic         x_valid,
  output logic [127:0] x_word [5],
  output logic [127:0] x_base [4],
  output logic [5:0]   x_beat,
  output logic [9:0]   x_amount,
  output logic         x_negate,
  output logic [1:0]   x_slot,
  output logic         x_final
);

  logic [127:0] rotated [4];
  logic [127:0] plain_now [4];
  logic [127:0] plain_ahead [4];
  logic [127:0] held_plain_q [4];

  // Select the rotated group
  // Words 4t - q to 4t - q + 3 lie in four consecutive macros starting at (4t - q) mod 8.
  for (genvar i = 0; i < 4; i++) begin : gen_rotated
    logic [2:0] macro;

    assign macro = read_first_macro + 3'(i);
    assign rotated[i] = read_data[macro];
  end

  // Select the plain group
  // Word i of beat t lies in macro 4(t mod 2) + i. That macro reads it now when the rotated
  // group leaves it free, else it was read a beat ahead and held.
  for (genvar i = 0; i < 4; i++) begin : gen_plain
    assign plain_now[i] = read_half ? read_data[4 + i] : read_data[i];
    assign plain_ahead[i] = read_half ? read_data[i] : read_data[4 + i];
  end

  // Register the beat
  // The data clock runs only when a beat enters, so x_word[4] and the held plain words
  // keep the previous beat across any pause in the rotation.
  always_ff @(posedge clock_data) begin
    x_word[0] <= x_word[4];
    for (int i = 0; i < 4; i++) begin
      x_word[1 + i] <= rotated[i];
      x_base[i] <= read_now[i] ? plain_now[i] : held_plain_q[i];
      held_plain_q[i] <= plain_ahead[i];
    end
    x_beat <= read_beat;
    x_amount <= read_amount;
    x_negate <= read_negate;
    x_slot <= read_slot;
    x_final <= read_final;
  end

  // Drop the prologue, which only fills the held words
  always_ff @(posedge clock_control) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= read_valid & ~read_prologue;
    end
  end

endmodule
