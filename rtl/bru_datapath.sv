// Rotation datapath

module bru_datapath #(
  parameter int DIGIT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Rotation beat issued this cycle
  input  logic         issue_valid,
  input  logic         issue_prologue,
  input  logic         issue_half,
  input  logic [5:0]   issue_beat,
  input  logic [9:0]   issue_amount,
  input  logic         issue_negate,
  input  logic [1:0]   issue_slot,
  input  logic         issue_final,

  input  logic [127:0] read_data [8],

  // Digit port buffer
  input  logic [2:0]   digit_count,
  input  logic         contention,
  output logic         digit_room,
  output logic         digit_push,
  output logic [386:0] digit_word
);

  // Flow control thresholds
  // A beat issued in cycle d enters stage X in cycle d + 3 under the advance set from the
  // count of cycle d + 2, and up to three pushes land before that count. The advance of
  // cycle n comes from the count of cycle n - 1, and one more push can land before it.
  localparam logic [2:0] ISSUE_COUNT = 3'(DIGIT_DEPTH - 3);
  localparam logic [2:0] ADVANCE_COUNT = 3'(DIGIT_DEPTH - 1);

  // Beat tags from issue to the read registers
  logic         a_valid;
  logic         a_prologue;
  logic         a_half;
  logic [5:0]   a_beat;
  logic [9:0]   a_amount;
  logic         a_negate;
  logic [1:0]   a_slot;
  logic         a_final;

  logic         m_valid;
  logic         m_prologue;
  logic         m_half;
  logic [5:0]   m_beat;
  logic [9:0]   m_amount;
  logic         m_negate;
  logic [1:0]   m_slot;
  logic         m_final;

  logic         read_valid;
  logic         read_prologue;
  logic         read_half;
  logic [2:0]   read_first_macro;
  logic [3:0]   read_now;
  logic [5:0]   read_beat;
  logic [9:0]   read_amount;
  logic         read_negate;
  logic [1:0]   read_slot;
  logic         read_final;

  // Stage registers
  logic         advance;
  logic         x_valid;
  logic [127:0] x_word [5];
  logic [127:0] x_base [4];
  logic [5:0]   x_beat;
  logic [9:0]   x_amount;
  logic         x_negate;
  logic [1:0]   x_slot;
  logic         x_final;

  logic         l_valid;
  logic [31:0]  l_rotated [16];
  logic [31:0]  l_plain [16];
  logic [15:0]  l_negate;
  logic [1:0]   l_slot;
  logic         l_final;

  logic         r_valid;
  logic [31:0]  r_difference [16];
  logic [15:0]  r_carry;
  logic [1:0]   r_slot;
  logic         r_final;

  logic         d_valid;
  logic [383:0] d_digits;
  logic [1:0]   d_slot;
  logic         d_final;

  logic         clock_x;
  logic         clock_x_data;
  logic         clock_l;
  logic         clock_r;
  logic         clock_d;
  logic         stage_enable;
  logic [2:0]   m_first_macro;
  logic [3:0]   m_read_now;
  logic         pipeline_busy;

  // Carry the beat tags beside the macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
      m_valid <= a_valid;
      read_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_prologue <= issue_prologue;
    a_half <= issue_half;
    a_beat <= issue_beat;
    a_amount <= issue_amount;
    a_negate <= issue_negate;
    a_slot <= issue_slot;
    a_final <= issue_final;

    m_prologue <= a_prologue;
    m_half <= a_half;
    m_beat <= a_beat;
    m_amount <= a_amount;
    m_negate <= a_negate;
    m_slot <= a_slot;
    m_final <= a_final;

    read_prologue <= m_prologue;
    read_half <= m_half;
    read_first_macro <= m_first_macro;
    read_now <= m_read_now;
    read_beat <= m_beat;
    read_amount <= m_amount;
    read_negate <= m_negate;
    read_slot <= m_slot;
    read_final <= m_final;
  end

  // Decode the crossbar selects a cycle early
  // The selects fan out to every bit of the group muxes, so they come straight from
  // flip-flops. The rotated group starts at macro (4t - q) mod 8, and plain word i is read
  // in its own beat when (i + q) mod 8 is 4 or more.
  assign m_first_macro = {m_half, 2'b00} - m_amount[4:2];

  for (genvar i = 0; i < 4; i++) begin : gen_read_now
    logic [2:0] position;

    assign position = 3'(i) + m_amount[4:2];
    assign m_read_now[i] = position >= 3'd4;
  end

  // Register the advance of stages X to O
  assign pipeline_busy = m_valid | read_valid | x_valid | l_valid | r_valid | d_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= pipeline_busy & (digit_count <= ADVANCE_COUNT);
    end
  end

  // Gate the stage clocks
  // Every gate is open during reset so that the valid bits see it.
  assign stage_enable = advance | rst;

  bru_clock_gate u_gate_x (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (clock_x)
  );

  bru_clock_gate u_gate_x_data (
    .clk        (clk),
    .enable     (advance & read_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_x_data)
  );

  bru_clock_gate u_gate_l (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (clock_l)
  );

  bru_clock_gate u_gate_r (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (clock_r)
  );

  bru_clock_gate u_gate_d (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(scan_en),
    .gated_clk  (clock_d)
  );

  // Stage X
  bru_read_crossbar u_crossbar (
    .clock_control   (clock_x),
    .clock_data      (clock_x_data),
    .rst             (rst),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .read_prologue   (read_prologue),
    .read_half       (read_half),
    .read_first_macro(read_first_macro),
    .read_now        (read_now),
    .read_beat       (read_beat),
    .read_amount     (read_amount),
    .read_negate     (read_negate),
    .read_slot       (read_slot),
    .read_final      (read_final),
    .x_valid         (x_valid),
    .x_word          (x_word),
    .x_base          (x_base),
    .x_beat          (x_beat),
    .x_amount        (x_amount),
    .x_negate        (x_negate),
    .x_slot          (x_slot),
    .x_final         (x_final)
  );

  // Stage L
  bru_align u_align (
    .clk      (clock_l),
    .rst      (rst),
    .x_valid  (x_valid),
    .x_word   (x_word),
    .x_base   (x_base),
    .x_beat   (x_beat),
    .x_amount (x_amount),
    .x_negate (x_negate),
    .x_slot   (x_slot),
    .x_final  (x_final),
    .l_valid  (l_valid),
    .l_rotated(l_rotated),
    .l_plain  (l_plain),
    .l_negate (l_negate),
    .l_slot   (l_slot),
    .l_final  (l_final)
  );

  // Stage R
  bru_rotate_subtract u_rotate_subtract (
    .clk         (clock_r),
    .rst         (rst),
    .l_valid     (l_valid),
    .l_rotated   (l_rotated),
    .l_plain     (l_plain),
    .l_negate    (l_negate),
    .l_slot      (l_slot),
    .l_final     (l_final),
    .r_valid     (r_valid),
    .r_difference(r_difference),
    .r_carry     (r_carry),
    .r_slot      (r_slot),
    .r_final     (r_final)
  );

  // Stage D
  bru_decompose u_decompose (
    .clk         (clock_d),
    .rst         (rst),
    .r_valid     (r_valid),
    .r_difference(r_difference),
    .r_carry     (r_carry),
    .r_slot      (r_slot),
    .r_final     (r_final),
    .d_valid     (d_valid),
    .d_digits    (d_digits),
    .d_slot      (d_slot),
    .d_final     (d_final)
  );

  // Allow a rotation issue
  assign digit_room = digit_count <= ISSUE_COUNT;

  // Stage O pushes into the skid buffer
  assign digit_push = advance & d_valid;
  assign digit_word = {d_final, d_slot, d_digits};

  // Latency check
  // Each beat carries the cycle of its earliest contributing read. The carry word and the
  // held plain words were read with the previous beat, so their stamp is held beside them.
  // A beat is judged only when no contention (dig_ready low, another access or a
  // write-back) has occurred since the issue decision of that read. Only the assertions
  // read these registers.
  logic [15:0] time_q;
  logic [15:0] contention_time_q;
  logic [15:0] a_stamp;
  logic [15:0] m_stamp;
  logic [15:0] read_stamp;
  logic [15:0] held_stamp_q;
  logic [15:0] x_stamp;
  logic [15:0] l_stamp;
  logic [15:0] r_stamp;
  logic [15:0] d_stamp;
  logic        uses_held;
  logic [15:0] beat_age;
  logic [15:0] contention_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_q <= '0;
      contention_time_q <= '0;
    end else begin
      time_q <= time_q + 16'd1;
      if (contention) begin
        contention_time_q <= time_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_stamp <= time_q + 16'd1;
    m_stamp <= a_stamp;
    read_stamp <= m_stamp;
  end

  assign uses_held = (read_amount[1:0] != 2'd0) | (read_now != 4'hf);

  always_ff @(posedge clock_x_data) begin
    held_stamp_q <= read_stamp;
    x_stamp <= uses_held ? held_stamp_q : read_stamp;
  end

  always_ff @(posedge clock_l) begin
    l_stamp <= x_stamp;
  end

  always_ff @(posedge clock_r) begin
    r_stamp <= l_stamp;
  end

  always_ff @(posedge clock_d) begin
    d_stamp <= r_stamp;
  end

  // Check the beat timing
  // An uncontended beat enters the port register in the cycle after its push, at most nine
  // cycles after its earliest read.
  assign beat_age = time_q - d_stamp;
  assign contention_age = time_q - contention_time_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!read_valid || advance)
        else $error("bru_datapath: beat stalled in the read registers");
      if (digit_push && contention_age > beat_age + 16'd1) begin
        assert (beat_age + 16'd1 <= 16'd9 && digit_count <= 3'd1)
          else $error("bru_datapath: digits reach the port %0d cycles after the earliest read", beat_age + 16'd1);
      end
    end
  end

endmodule
