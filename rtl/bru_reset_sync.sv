// Reset synchronizer

module bru_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Synchronize assertion and release
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n_in;
    stage2_q <= stage1_q;
  end

  // Bypass the stages in test mode so that the tester controls the reset directly.
  assign reset = test_mode ? ~reset_n_in : stage2_q;

endmodule
