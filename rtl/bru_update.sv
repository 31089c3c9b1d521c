// Accumulator update and unload read-out

module bru_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Update read issued this cycle
  input  logic         update_issue,
  input  logic         update_half,
  input  logic [7:0]   update_row,
  input  logic [1:0]   update_slot,
  input  logic         update_final,
  input  logic [511:0] product,

  // Unload read issued this cycle
  input  logic         unload_issue,
  input  logic [2:0]   unload_macro,
  input  logic [1:0]   unload_slot,
  input  logic         unload_final,

  input  logic [127:0] read_data [8],

  // Write-back, at the macro pins in the next cycle
  output logic         write_valid,
  output logic         write_half,
  output logic [7:0]   write_row,
  output logic [1:0]   write_slot,
  output logic         write_final,
  output logic [127:0] write_sum [4],

  // Unload words
  output logic [1:0]   unload_in_flight,
  output logic         unload_push,
  output logic [130:0] unload_word
);

  // Update beat, issue to add
  logic         a_valid;
  logic         a_half;
  logic [7:0]   a_row;
  logic [1:0]   a_slot;
  logic         a_final;
  logic [511:0] a_product;

  logic         m_valid;
  logic         m_half;
  logic [7:0]   m_row;
  logic [1:0]   m_slot;
  logic         m_final;
  logic [511:0] m_product;

  logic         x_valid;
  logic         x_half;
  logic [7:0]   x_row;
  logic [1:0]   x_slot;
  logic         x_final;
  logic [511:0] x_product;

  // Unload word, issue to push
  logic         unload_a_valid;
  logic [2:0]   unload_a_macro;
  logic [1:0]   unload_a_slot;
  logic         unload_a_final;
  logic         unload_m_valid;
  logic [2:0]   unload_m_macro;
  logic [1:0]   unload_m_slot;
  logic         unload_m_final;
  logic         unload_x_valid;
  logic [1:0]   unload_x_word;
  logic [1:0]   unload_x_slot;
  logic         unload_x_final;

  logic         clock_a;
  logic         clock_m;
  logic         clock_x;
  logic         select_half;
  logic [127:0] selected [4];

  // Hold the product while the old words are read
  // The product leaves the input buffer at issue and meets the read data two cycles later.
  bru_clock_gate u_gate_a (
    .clk        (clk),
    .enable     (update_issue),
    .test_enable(scan_en),
    .gated_clk  (clock_a)
  );

  bru_clock_gate u_gate_m (
    .clk        (clk),
    .enable     (a_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_m)
  );

  bru_clock_gate u_gate_x (
    .clk        (clk),
    .enable     (m_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_x)
  );

  always_ff @(posedge clock_a) begin
    a_half <= update_half;
    a_row <= update_row;
    a_slot <= update_slot;
    a_final <= update_final;
    a_product <= product;
  end

  always_ff @(posedge clock_m) begin
    m_half <= a_half;
    m_row <= a_row;
    m_slot <= a_slot;
    m_final <= a_final;
    m_product <= a_product;
  end

  always_ff @(posedge clock_x) begin
    x_half <= m_half;
    x_row <= m_row;
    x_slot <= m_slot;
    x_final <= m_final;
    x_product <= m_product;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      a_valid <= update_issue;
      m_valid <= a_valid;
      x_valid <= m_valid;
    end
  end

  // Select word i from macro i or i + 4
  // The unload read-out uses this select too. The two never meet, because an unload read
  // issues only in a cycle without an update read.
  assign select_half = m_valid ? m_half : unload_m_macro[2];

  for (genvar i = 0; i < 4; i++) begin : gen_word
    // Register the select once a macro pair
    // Each pair sits in its own channel, so one copy drives only its own 128 bits. The
    // copies are equal, so keep is set on the flip-flop, which synthesis would otherwise
    // merge (keep on the variable alone does not stop that).
    (* keep *) logic select_half_q;

    (* keep *) always_ff @(posedge clk) begin
      select_half_q <= select_half;
    end

    assign selected[i] = select_half_q ? read_data[4 + i] : read_data[i];

    // Add the products, one 32-bit adder a lane
    for (genvar j = 0; j < 4; j++) begin : gen_lane
      assign write_sum[i][32 * j +: 32] = selected[i][32 * j +: 32] + x_product[32 * (4 * i + j) +: 32];
    end
  end

  assign write_valid = x_valid;
  assign write_half = x_half;
  assign write_row = x_row;
  assign write_slot = x_slot;
  assign write_final = x_final;

  // Carry the unload tags
  always_ff @(posedge clk) begin
    if (rst) begin
      unload_a_valid <= 1'b0;
      unload_m_valid <= 1'b0;
      unload_x_valid <= 1'b0;
    end else begin
      unload_a_valid <= unload_issue;
      unload_m_valid <= unload_a_valid;
      unload_x_valid <= unload_m_valid;
    end
  end

  always_ff @(posedge clk) begin
    unload_a_macro <= unload_macro;
    unload_a_slot <= unload_slot;
    unload_a_final <= unload_final;
    unload_m_macro <= unload_a_macro;
    unload_m_slot <= unload_a_slot;
    unload_m_final <= unload_a_final;
    unload_x_word <= unload_m_macro[1:0];
    unload_x_slot <= unload_m_slot;
    unload_x_final <= unload_m_final;
  end

  // Push the unload word
  assign unload_in_flight = 2'(unload_a_valid) + 2'(unload_m_valid) + 2'(unload_x_valid);
  assign unload_push = unload_x_valid;
  assign unload_word = {unload_x_final, unload_x_slot, selected[unload_x_word]};

  // Check that one reader at a time uses the select
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(x_valid && unload_x_valid))
        else $error("bru_update: update and unload meet at the read registers");
    end
  end

endmodule
