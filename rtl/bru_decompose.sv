// Gadget decomposer, stage D

module bru_decompose (
  input  logic         clk,
  input  logic         rst,

  input  logic         r_valid,
  input  logic [31:0]  r_difference [16],
  input  logic [15:0]  r_carry,
  input  logic [1:0]   r_slot,
  input  logic         r_final,

  output logic         d_valid,
  output logic [383:0] d_digits,
  output logic [1:0]   d_slot,
  output logic         d_final
);

  logic [23:0] digits [16];

  for (genvar l = 0; l < 16; l++) begin : gen_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] kept;
    logic [8:0]  middle;
    logic        carry_low;
    logic        carry_middle;
    logic [7:0]  high;

    // Round by 2^7 and keep the top 24 bits
    assign rounded = r_difference[l] + 32'h80 + 32'(r_carry[l]);
    assign kept = rounded[31:8];

    // Split into balanced digits, carrying upward
    // A byte of 128 or more becomes byte - 256, which has the same low eight bits, so
    // only the carries need logic. The carry out of the top digit is dropped.
    assign carry_low = kept[7];
    assign middle = {1'b0, kept[15:8]} + 9'(carry_low);
    assign carry_middle = middle[8] | middle[7];
    assign high = kept[23:16] + 8'(carry_middle);
    assign digits[l] = {high, middle[7:0], kept[7:0]};
  end

  // Register the digit beat
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      d_digits[24 * l +: 24] <= digits[l];
    end
    d_slot <= r_slot;
    d_final <= r_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

endmodule
