// Four-state check after reset

// Keep femtosecond precision so that the 434.75 ps half period of clk is exact.
`timescale 1ns/1fs

module bru_xcheck_tb;

  localparam real CLK_PERIOD = 0.8695;
  localparam real CFG_PERIOD = 4.0;
  localparam real RESET_LENGTH = 64.0;
  localparam int  IDLE_CYCLES = 400;
  localparam int  WAIT_LIMIT = 4000;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_STATUS = 8'h01;
  localparam logic [7:0]  REG_STEPS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h0001_0410;

  // Rotation word: a = 1027 (wrapped, negated), slot 0, last step
  localparam logic [15:0] ROTATION_WORD = {2'b00, 1'b1, 2'b00, 11'd1027};

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         dig_ready = 1'b0;
  logic         prd_valid = 1'b0;
  logic [511:0] prd_data = '0;
  logic [1:0]   prd_slot = '0;
  logic         prd_last = 1'b0;
  logic         rot_valid = 1'b0;
  logic [15:0]  rot_data = '0;
  logic         ld_valid = 1'b0;
  logic [127:0] ld_data = '0;
  logic [1:0]   ld_slot = '0;
  logic         ul_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         dig_valid;
  logic [383:0] dig_data;
  logic [1:0]   dig_slot;
  logic         dig_last;
  logic         prd_ready;
  logic         rot_ready;
  logic         ld_ready;
  logic         ul_valid;
  logic [127:0] ul_data;
  logic [1:0]   ul_slot;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  bru dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .rst_n    (rst_n),
    .cfg_rst_n(cfg_rst_n),
    .dig_valid(dig_valid),
    .dig_ready(dig_ready),
    .dig_data (dig_data),
    .dig_slot (dig_slot),
    .dig_last (dig_last),
    .prd_valid(prd_valid),
    .prd_ready(prd_ready),
    .prd_data (prd_data),
    .prd_slot (prd_slot),
    .prd_last (prd_last),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_data (rot_data),
    .ld_valid (ld_valid),
    .ld_ready (ld_ready),
    .ld_data  (ld_data),
    .ld_slot  (ld_slot),
    .ul_valid (ul_valid),
    .ul_ready (ul_ready),
    .ul_data  (ul_data),
    .ul_slot  (ul_slot),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int passed = 0;
  int failed = 0;
  int reported = 0;
  int edges_checked = 0;
  int cfg_edges_checked = 0;
  bit checking = 1'b0;
  bit cfg_checking = 1'b0;

  int digit_beats = 0;
  int digit_errors = 0;
  int unload_words = 0;
  int unload_errors = 0;

  // Generate the clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // Result bookkeeping
  function automatic void record(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        $display("FAIL at %0.3f ns: %s", $realtime, what);
      end else if (reported == REPORT_LIMIT) begin
        $display("further failures are counted but not printed");
      end
      reported++;
    end
  endfunction

  function automatic void summary();
    $display("clk edges checked %0d, cfg_clk edges checked %0d", edges_checked, cfg_edges_checked);
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Check the clk outputs on both edges
  function automatic string unknown_clk_outputs();
    string bad = "";
    if ($isunknown(dig_valid)) bad = {bad, " dig_valid"};
    if ($isunknown(dig_slot)) bad = {bad, " dig_slot"};
    if ($isunknown(dig_last)) bad = {bad, " dig_last"};
    if ($isunknown(prd_ready)) bad = {bad, " prd_ready"};
    if ($isunknown(rot_ready)) bad = {bad, " rot_ready"};
    if ($isunknown(ld_ready)) bad = {bad, " ld_ready"};
    if ($isunknown(ul_valid)) bad = {bad, " ul_valid"};
    if ($isunknown(ul_slot)) bad = {bad, " ul_slot"};
    if ($isunknown(scan_out)) bad = {bad, " scan_out"};
    if (dig_valid === 1'b1 && $isunknown(dig_data)) bad = {bad, " dig_data"};
    if (ul_valid === 1'b1 && $isunknown(ul_data)) bad = {bad, " ul_data"};
    return bad;
  endfunction

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      string bad;
      bad = unknown_clk_outputs();
      edges_checked++;
      record(bad == "", $sformatf("clk %0s edge, unknown:%s", clk ? "rising" : "falling", bad));
    end
  end

  // Check the cfg_clk outputs on both edges
  always @(posedge cfg_clk or negedge cfg_clk) begin
    if (cfg_checking) begin
      string bad;
      bad = "";
      if ($isunknown(reg_ack)) bad = {bad, " reg_ack"};
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) bad = {bad, " reg_rdata"};
      cfg_edges_checked++;
      record(bad == "", $sformatf("cfg_clk %0s edge, unknown:%s", cfg_clk ? "rising" : "falling", bad));
    end
  end

  // Test data
  function automatic logic [31:0] load_value(int p, int j);
    return 32'h9E37_79B9 * 32'(1024 * p + j + 1);
  endfunction

  function automatic logic [31:0] product_value(int p, int j);
    return (32'h7F4A_7C15 * 32'(1024 * p + j + 3)) ^ 32'h0055_AA00;
  endfunction

  function automatic logic [127:0] load_word(int n);
    logic [127:0] word;
    for (int i = 0; i < 4; i++) begin
      word[32*i +: 32] = load_value(n / 256, 4 * (n % 256) + i);
    end
    return word;
  endfunction

  function automatic logic [127:0] unload_expected(int n);
    logic [127:0] word;
    int p;
    int j;
    for (int i = 0; i < 4; i++) begin
      p = n / 256;
      j = 4 * (n % 256) + i;
      word[32*i +: 32] = load_value(p, j) + product_value(p, j);
    end
    return word;
  endfunction

  function automatic logic [511:0] product_beat(int b);
    logic [511:0] beat;
    for (int l = 0; l < 16; l++) begin
      beat[32*l +: 32] = product_value(b / 64, 16 * (b % 64) + l);
    end
    return beat;
  endfunction

  // Watch the digit stream
  always @(posedge clk) begin
    if (dig_valid === 1'b1 && dig_ready === 1'b1) begin
      if (dig_slot !== 2'd0 || dig_last !== (digit_beats == 127)) begin
        digit_errors++;
      end
      digit_beats++;
    end
  end

  // Watch the unload stream
  always @(posedge clk) begin
    if (ul_valid === 1'b1 && ul_ready === 1'b1) begin
      if (ul_slot !== 2'd0 || ul_data !== unload_expected(unload_words)) begin
        unload_errors++;
      end
      unload_words++;
    end
  end

  // Stop a hung run
  initial begin : watchdog
    #(WATCHDOG_NS);
    record(1'b0, "watchdog expired");
    summary();
    $finish(0);
  end

  // Read one register through the four-phase port
  task automatic read_register(input logic [7:0] addr, output logic [31:0] data, output bit acked);
    int waited;
    acked = 1'b0;
    data = 'x;
    @(posedge cfg_clk);
    reg_write <= 1'b0;
    reg_addr <= addr;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < WAIT_LIMIT);
    if (reg_ack !== 1'b1) begin
      reg_req <= 1'b0;
      return;
    end
    data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < WAIT_LIMIT);
    acked = (reg_ack === 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit acked;
    read_register(addr, data, acked);
    $display("read %s: %h", name, data);
    record(acked && data === expected, $sformatf("%s reads %h (handshake %0s), expected %h", name, data,
                                                 acked ? "complete" : "incomplete", expected));
  endtask

  // Load slot 0 with 512 words
  task automatic load_slot();
    int words;
    int cycles;
    words = 0;
    cycles = 0;
    @(posedge clk);
    ld_slot <= 2'd0;
    ld_data <= load_word(0);
    ld_valid <= 1'b1;
    while (words < 512 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (ld_ready === 1'b1) begin
        words++;
        ld_data <= (words < 512) ? load_word(words) : '0;
        ld_valid <= (words < 512);
      end
    end
    $display("load: %0d words accepted in %0d cycles", words, cycles);
    record(words == 512, $sformatf("load accepted %0d of 512 words", words));
  endtask

  // Send the rotation word
  task automatic rotate_slot();
    int cycles;
    bit accepted;
    cycles = 0;
    @(posedge clk);
    rot_data <= ROTATION_WORD;
    rot_valid <= 1'b1;
    do begin
      @(posedge clk);
      cycles++;
      accepted = (rot_ready === 1'b1);
    end while (!accepted && cycles < WAIT_LIMIT);
    rot_valid <= 1'b0;
    rot_data <= '0;
    $display("rotation: word %h %0s after %0d cycles", ROTATION_WORD, accepted ? "accepted" : "not accepted", cycles);
    record(accepted, "rotation word not accepted");
  endtask

  // Wait for a stream to deliver its transfers
  task automatic wait_stream(input bit unload, input int target);
    int cycles;
    cycles = 0;
    while ((unload ? unload_words : digit_beats) < target && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    @(negedge clk);
    if (unload) begin
      $display("unload: %0d words received", unload_words);
    end else begin
      $display("digits: %0d beats received", digit_beats);
    end
  endtask

  // Answer the step with 128 product beats
  task automatic answer_products();
    int beats;
    int cycles;
    beats = 0;
    cycles = 0;
    @(posedge clk);
    prd_data <= product_beat(0);
    prd_slot <= 2'd0;
    prd_last <= 1'b0;
    prd_valid <= 1'b1;
    while (beats < 128 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
      if (prd_ready === 1'b1) begin
        beats++;
        prd_data <= (beats < 128) ? product_beat(beats) : '0;
        prd_last <= (beats == 127);
        prd_valid <= (beats < 128);
      end
    end
    $display("products: %0d beats accepted in %0d cycles", beats, cycles);
    record(beats == 128, $sformatf("products accepted %0d of 128 beats", beats));
  endtask

  initial begin : stimulus
    $display("reset: rst_n and cfg_rst_n low for %0.1f ns, flip-flops start unknown", RESET_LENGTH);

    // Hold both resets for the minimum length
    #(RESET_LENGTH);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);

    // Allow the two synchronizer edges of each domain
    fork
      begin
        repeat (2) @(posedge clk);
        checking = 1'b1;
        $display("check: clk outputs from %0.3f ns", $realtime);
      end
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_checking = 1'b1;
        $display("check: cfg_clk outputs from %0.3f ns", $realtime);
      end
    join

    // Check the idle block
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle: %0d clk cycles, %0d failed so far", IDLE_CYCLES, failed);

    // Run one step of slot 0
    expect_register(REG_ID, ID_VALUE, "ID");
    @(posedge clk);
    dig_ready <= 1'b1;
    ul_ready <= 1'b1;
    load_slot();
    rotate_slot();
    wait_stream(1'b0, 128);
    record(digit_beats == 128 && digit_errors == 0,
           $sformatf("digit stream: %0d beats, %0d with wrong tags", digit_beats, digit_errors));
    answer_products();
    wait_stream(1'b1, 512);
    record(unload_words == 512 && unload_errors == 0,
           $sformatf("unload stream: %0d words, %0d wrong", unload_words, unload_errors));
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_STEPS, 32'd1, "STEPS");

    // Check a short idle tail
    @(posedge clk);
    dig_ready <= 1'b0;
    ul_ready <= 1'b0;
    repeat (50) @(posedge clk);
    $display("done at %0.3f ns", $realtime);
    summary();
    $finish(0);
  end

endmodule
