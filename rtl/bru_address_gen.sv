// Rotating address generator

module bru_address_gen #(
  parameter int MACRO = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [7:0] shift,
  input  logic       issue,
  input  logic       half,
  input  logic [2:0] base,
  output logic [7:0] row
);

  localparam logic [7:0] MACRO_INDEX = 8'(MACRO);

  logic       rotated_even_q;
  logic [4:0] rotated_pointer_q;
  logic [4:0] plain_pointer_q;

  logic       rotated_now;
  logic [2:0] group_position;
  logic       rotated_in_prologue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] rotated_first_word;
  logic [7:0] plain_first_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pick the stream that owns this macro in the current beat
  // The macro alternates between the two streams, so the owner flips with the beat half.
  assign rotated_now = rotated_even_q ^ half;
  assign row = {base, rotated_now ? rotated_pointer_q : plain_pointer_q};

  // Find the first word of each stream
  // The prologue is beat -1 (odd), and each pointer starts at the row of the first word
  // at or after 4t - q (rotated) or 4t (plain) that lies in this macro, counted mod 256.
  assign group_position = MACRO_INDEX[2:0] + shift[2:0];
  assign rotated_in_prologue = group_position >= 3'd4;
  assign rotated_first_word = (rotated_in_prologue ? 8'hfc : 8'h00) - shift - MACRO_INDEX + 8'd7;
  assign plain_first_word = (rotated_in_prologue ? 8'h00 : 8'hfc) - MACRO_INDEX + 8'd7;

  // Load or advance the row pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_even_q <= 1'b0;
      rotated_pointer_q <= '0;
      plain_pointer_q <= '0;
    end else if (start) begin
      rotated_even_q <= ~rotated_in_prologue;
      rotated_pointer_q <= rotated_first_word[7:3];
      plain_pointer_q <= plain_first_word[7:3];
    end else if (issue) begin
      if (rotated_now) begin
        rotated_pointer_q <= rotated_pointer_q + 5'd1;
      end else begin
        plain_pointer_q <= plain_pointer_q + 5'd1;
      end
    end
  end

endmodule
