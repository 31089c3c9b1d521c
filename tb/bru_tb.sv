// BRU top-level testbench

`timescale 1ns/1ps

module bru_tb;

  import bru_tb_pkg::*;

  // Seeded xorshift generator, the same sequence on every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed_value);
      state = (seed_value == 0) ? 64'h1 : seed_value;
      for (int i = 0; i < 4; i++)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = unsigned'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      if (percent <= 0)
        return 1'b0;
      if (percent >= 100)
        return 1'b1;
      return (next() % 100) < unsigned'(percent);
    endfunction

    // Coefficient j of a load image; the wrap image puts x = 0x80 and
    // y = 0 on the lanes that wrap at a = shift
    function logic [31:0] coefficient(int kind, int j, int shift);
      case (kind)
        IMAGE_ONES: return 32'hFFFF_FFFF;
        IMAGE_WRAP: begin
          if (j < shift)
            return 32'd0;
          if (j >= COEFFS - shift)
            return 32'h0000_0080;
          return next();
        end
        IMAGE_SPARSE: return 32'd1 << (j % 32);
        default: return next();
      endcase
    endfunction

    function logic [127:0] image_word(int kind, int n, int shift);
      logic [127:0] word;
      for (int i = 0; i < 4; i++)
        word[32*i +: 32] = coefficient(kind, 4 * (n % 256) + i, shift);
      return word;
    endfunction
  endclass

  // Run messages and the verdict line
  class run_log;
    int errors;
    string first_error;
    bit over;

    function new();
      errors = 0;
      first_error = "";
      over = 1'b0;
    endfunction

    function void say(int cycle, string text);
      if (!over)
        $display("[%0d] %s", cycle, text);
    endfunction

    function void error(int cycle, string text);
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", cycle, text);
      if (errors <= 20)
        say(cycle, {"ERROR ", text});
    endfunction

    function void finish();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s", first_error);
      over = 1'b1;
    endfunction
  endclass

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic dig_valid;
  logic dig_ready = 1'b0;
  logic [DIG_WIDTH-1:0] dig_data;
  logic [1:0] dig_slot;
  logic dig_last;

  logic prd_valid = 1'b0;
  logic prd_ready;
  logic [PRD_WIDTH-1:0] prd_data = '0;
  logic [1:0] prd_slot = 2'd0;
  logic prd_last = 1'b0;

  logic rot_valid = 1'b0;
  logic rot_ready;
  logic [15:0] rot_data = 16'd0;

  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [127:0] ld_data = '0;
  logic [1:0] ld_slot = 2'd0;

  logic ul_valid;
  logic ul_ready = 1'b0;
  logic [127:0] ul_data;
  logic [1:0] ul_slot;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  bru dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .dig_valid(dig_valid),
    .dig_ready(dig_ready),
    .dig_data(dig_data),
    .dig_slot(dig_slot),
    .dig_last(dig_last),
    .prd_valid(prd_valid),
    .prd_ready(prd_ready),
    .prd_data(prd_data),
    .prd_slot(prd_slot),
    .prd_last(prd_last),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_data(rot_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_slot(ld_slot),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .ul_data(ul_data),
    .ul_slot(ul_slot),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.8695;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 0.0;
  bit setup_done = 1'b0;
  int cycle = 0;
  int cfg_cycle = 0;
  int watchdog_cycles = 60000;
  run_log log = new();

  function automatic void say(string text);
    log.say(cycle, text);
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  random_source rng = new(64'h2545_F491_4F6C_DD1D);

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  // Statistics
  int beats_dig = 0;
  int beats_prd = 0;
  int beats_rot = 0;
  int beats_ld = 0;
  int beats_ul = 0;
  int register_accesses = 0;
  int clk_resets = 0;
  int cfg_resets = 0;
  int last_progress = 0;

  function automatic void end_run();
    if (log.over)
      return;
    say($sformatf("beats: dig %0d prd %0d rot %0d ld %0d ul %0d, register accesses %0d, resets clk %0d cfg %0d",
                  beats_dig, beats_prd, beats_rot, beats_ld, beats_ul, register_accesses, clk_resets, cfg_resets));
    if (early_loads > 0 || early_rotations > 0)
      say($sformatf("words taken before their slot could use them: load %0d, rotation %0d", early_loads, early_rotations));
    log.finish();
    $finish;
  endfunction

  // The run ends at the next clk edge after a fatal error or too many errors
  bit abort_run = 1'b0;

  function automatic void report_error(string text);
    log.error(cycle, text);
  endfunction

  function automatic void fail_now(string text);
    report_error(text);
    abort_run = 1'b1;
  endfunction

  function automatic void wait_failed(string what, int waited);
    fail_now($sformatf("timeout after %0d cycles waiting for %s", waited, what));
  endfunction

  // Clocks
  initial begin : clock_generator
    longint n;
    wait (setup_done);
    n = 0;
    forever begin
      n++;
      #((n * period_ns / 2.0) - $realtime);
      clk = ~clk;
    end
  end

  initial begin : cfg_clock_generator
    longint n;
    wait (setup_done);
    #(cfg_phase_ns);
    n = 0;
    forever begin
      cfg_clk = ~cfg_clk;
      n++;
      #((cfg_phase_ns + n * cfg_period_ns / 2.0) - $realtime);
    end
  end

  // Keep asynchronous edges clear of the sampling edges so that zero-delay
  // simulation gives one defined sampling edge.
  function automatic bit clear_of_clk(real t);
    real x;
    real f;
    x = (t - period_ns / 2.0) / period_ns;
    f = x - $floor(x);
    return (f * period_ns > 0.06) && ((1.0 - f) * period_ns > 0.06);
  endfunction

  function automatic bit clear_of_cfg_clk(real t);
    real x;
    real f;
    x = (t - cfg_phase_ns) / cfg_period_ns;
    f = x - $floor(x);
    return (f * cfg_period_ns > 0.2) && ((1.0 - f) * cfg_period_ns > 0.2);
  endfunction

  // Reset models
  // rst_n sampled low at edge e0 makes the reset register 1 after e1, so at
  // edge E the register holds the inverse of rst_n sampled at E - 2.
  bit rst_seen_1 = 1'b1;
  bit rst_seen_2 = 1'b1;
  bit clk_reset = 1'b0;
  bit judged = 1'b0;
  bit cfg_seen_1 = 1'b1;
  bit cfg_seen_2 = 1'b1;
  bit cfg_reset = 1'b0;
  bit host_reset = 1'b0;
  bit cfg_judged = 1'b0;
  int clk_reset_end = 0;
  bit prev_clk_reset = 1'b0;
  bit release_ld_valid = 1'b0;
  bit release_rot_valid = 1'b0;
  int load_after_reset = -1;
  int rotation_after_reset = -1;

  // Front-end and neighbor controls
  int ld_queue_slot [$];
  logic [127:0] ld_queue_data [$];
  int ld_gap_pct = 0;
  logic [15:0] rot_queue [$];
  int rot_gap_pct = 0;
  int ul_ready_pct = 100;
  bit ul_hold = 1'b0;
  int dig_mode = DIG_ALWAYS;
  int dig_ready_pct = 100;
  bit dig_hold = 1'b0;

  // Scoreboard
  int sb_state [SLOTS] = '{default: SLOT_IDLE};
  int sb_count [SLOTS] = '{default: 0};
  bit sb_last [SLOTS] = '{default: 1'b0};
  int sb_amount [SLOTS] = '{default: 0};
  int sb_rot_cycle [SLOTS] = '{default: 0};
  int sb_beat_cycle [SLOTS] = '{default: 0};
  bit sb_timed [SLOTS] = '{default: 1'b0};
  int sb_step_number [SLOTS] = '{default: 0};
  logic [31:0] acc_model [SLOTS][2][COEFFS];
  logic [DIG_WIDTH-1:0] sb_expect [SLOTS][BEATS];
  int sb_outstanding [$];
  int sb_ld_slots [$];
  logic [127:0] sb_ld_words [$];
  logic [15:0] sb_rot_words [$];
  int sb_rot_cycles [$];

  // Words taken at the port that must wait for their slot stay in the
  // stream's two-entry input buffer, so a third one is never taken
  localparam int INPUT_BUFFER_WORDS = 2;
  int early_loads = 0;
  int early_rotations = 0;
  int sb_product_beat = 0;
  int sb_unload_order [$];
  int sb_steps = 0;
  logic [2:0] sb_error = 3'd0;
  int done_slot [$];
  int done_cycle [$];
  int tag_mismatches = 0;
  bit timing_check = 1'b0;
  int timed_steps = 0;
  int first_beat_worst = 0;
  int wrap_check_slot = -1;
  int wrap_shift = 5;

  // Directed cases of the reference model
  bit case_active = 1'b0;
  int case_slot = 0;
  logic [31:0] case_products [2][COEFFS];
  logic [31:0] case_digit_crc [2];
  logic [31:0] case_unload_crc = 32'd0;

  // Key-product partition model
  int part_slot [$];
  int part_start [$];
  int part_beat = 0;
  int part_latency = 32;
  int part_jitter = 0;
  int part_bubble_pct = 0;
  bit part_hold = 1'b0;
  int part_hold_at = -1;
  int part_mode = PRODUCT_RANDOM;
  int corrupt_kind = CORRUPT_NONE;
  int corrupt_beat = 0;
  logic prd_corrupt = 1'b0;
  int part_gap_beat = -1;
  int part_gap_cycles = 1;
  int part_gap_left = 0;

  // Directed digit-ready patterns
  int pulse_wait = 0;
  int pulse_low_min = 12;
  int drop_slot = -1;
  int drop_at [$];
  int hold_slot = -1;
  int hold_count = 0;

  // Transfer times for the directed scenarios
  int dig_cycle [SLOTS][BEATS];
  int prd_cycle [BEATS];
  int last_product_cycle [SLOTS] = '{default: 0};
  int prd_while_dig_low = 0;
  int ld_waiting_peak = 0;
  bit watch_first_beat = 1'b0;
  int first_beat_slot = -1;
  int first_beat_index = -1;

  // Protocol monitor snapshots, streams dig prd rot ld ul
  localparam int STREAMS = 5;
  localparam int PAYLOAD = PRD_WIDTH + 3;
  bit prev_valid [STREAMS] = '{default: 1'b0};
  bit prev_ready [STREAMS] = '{default: 1'b0};
  logic [PAYLOAD-1:0] prev_payload [STREAMS];
  string stream_name [STREAMS] = '{"dig", "prd", "rot", "ld", "ul"};

  // Expected digits of one step
  function automatic void compute_expected(int s, int amount);
    int shift;
    int p;
    int t;
    int j;
    int source;
    logic [DIG_WIDTH-1:0] beat;
    logic [31:0] d;
    shift = amount % COEFFS;
    for (int b = 0; b < BEATS; b++) begin
      p = b / 64;
      t = b % 64;
      for (int l = 0; l < LANES; l++) begin
        j = 16 * t + l;
        source = (j - shift + COEFFS) % COEFFS;
        d = step_difference(acc_model[s][p][source], acc_model[s][p][j], negated(j, amount));
        beat[24*l +: 24] = decompose(d);
      end
      sb_expect[s][b] = beat;
    end
  endfunction

  function automatic logic [127:0] model_word(int s, int n);
    logic [127:0] word;
    int p;
    int w;
    p = n / 256;
    w = n % 256;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = acc_model[s][p][4*w + i];
    return word;
  endfunction

  function automatic void scoreboard_reset();
    for (int s = 0; s < SLOTS; s++) begin
      sb_state[s] = SLOT_IDLE;
      sb_count[s] = 0;
      sb_last[s] = 1'b0;
      sb_step_number[s] = 0;
    end
    sb_outstanding.delete();
    sb_ld_slots.delete();
    sb_ld_words.delete();
    sb_rot_words.delete();
    sb_rot_cycles.delete();
    sb_product_beat = 0;
    sb_unload_order.delete();
    sb_steps = 0;
    sb_error = 3'd0;
  endfunction

  function automatic void digit_mismatch(int s, int b);
    int p;
    int t;
    int j;
    int source;
    p = b / 64;
    t = b % 64;
    for (int l = 0; l < LANES; l++) begin
      if (dig_data[24*l +: 24] !== sb_expect[s][b][24*l +: 24]) begin
        j = 16 * t + l;
        source = (j - sb_amount[s] % COEFFS + COEFFS) % COEFFS;
        report_error($sformatf("slot %0d a=%0d beat %0d lane %0d (coefficient %0d of polynomial %0d): digits %h expected %h (x=%h y=%h)",
                               s, sb_amount[s], b, l, j, p, dig_data[24*l +: 24], sb_expect[s][b][24*l +: 24],
                               acc_model[s][p][source], acc_model[s][p][j]));
        return;
      end
    end
  endfunction

  function automatic void on_digit_beat();
    int s;
    int b;
    int gap;
    s = int'(dig_slot);
    if (watch_first_beat) begin
      first_beat_slot = s;
      first_beat_index = (sb_state[s] == SLOT_ROTATING) ? sb_count[s] : -1;
      watch_first_beat = 1'b0;
    end
    if (sb_state[s] != SLOT_ROTATING) begin
      report_error($sformatf("digit beat for slot %0d in state %s", s, state_name(sb_state[s])));
      return;
    end
    b = sb_count[s];
    dig_cycle[s][b] = cycle;
    if (dig_data !== sb_expect[s][b])
      digit_mismatch(s, b);
    if (dig_last !== (b == BEATS - 1))
      report_error($sformatf("slot %0d beat %0d: dig_last %0b", s, b, dig_last));

    // Wrapped lanes with x = 0x80 and y = 0 must give zero digits
    if (s == wrap_check_slot && sb_step_number[s] == 0 && (b == 0 || b == 64)) begin
      for (int l = 0; l < wrap_shift; l++)
        if (dig_data[24*l +: 24] !== 24'd0)
          report_error($sformatf("wrapped lane %0d beat %0d: digits %h, expected 000000", l, b, dig_data[24*l +: 24]));
    end

    // Latency and spacing of an uncontended step
    if (sb_timed[s]) begin
      if (b == 0) begin
        gap = cycle - sb_rot_cycle[s];
        if (gap > first_beat_worst)
          first_beat_worst = gap;
        if (gap > FIRST_BEAT_MAX)
          report_error($sformatf("slot %0d a=%0d: first digit beat %0d cycles after the rotation word", s, sb_amount[s], gap));
      end else begin
        gap = cycle - sb_beat_cycle[s];
        if (gap != ((b == 64) ? 2 : 1))
          report_error($sformatf("slot %0d a=%0d: beat %0d follows beat %0d after %0d cycles", s, sb_amount[s], b, b - 1, gap));
      end
    end
    sb_beat_cycle[s] = cycle;

    if (case_active && s == case_slot)
      for (int k = 0; k < DIG_WIDTH / 8; k++)
        case_digit_crc[b / 64] = crc32_byte(case_digit_crc[b / 64], dig_data[8*k +: 8]);

    sb_count[s]++;
    if (sb_count[s] == BEATS) begin
      sb_state[s] = SLOT_AWAITING;
      sb_outstanding.push_back(s);
      if (sb_timed[s])
        timed_steps++;
    end
  endfunction

  function automatic bit slot_ready(int s);
    return sb_state[s] == SLOT_READY || (sb_state[s] == SLOT_UPDATED && !sb_last[s]);
  endfunction

  // A word taken at the port waits in the block until its slot can use it
  function automatic void on_rotation_word();
    int s;
    s = int'(rot_data[12:11]);
    if (sb_rot_words.size() > 0 || !slot_ready(s))
      early_rotations++;
    if (sb_rot_words.size() >= INPUT_BUFFER_WORDS)
      report_error($sformatf("rotation word for slot %0d taken with %0d words already waiting in the block", s, sb_rot_words.size()));
    if (rotation_after_reset == 0) begin
      say($sformatf("first rotation word after the reset taken %0d cycles after the first edge that could take it", cycle - clk_reset_end));
      rotation_after_reset = 1;
    end
    sb_rot_words.push_back(rot_data);
    sb_rot_cycles.push_back(cycle);
  endfunction

  function automatic void start_rotations();
    int s;
    logic [15:0] word;
    while (sb_rot_words.size() > 0 && slot_ready(int'(sb_rot_words[0][12:11]))) begin
      word = sb_rot_words.pop_front();
      s = int'(word[12:11]);
      if (word[15:14] != 2'b00)
        sb_error[1] = 1'b1;
      sb_state[s] = SLOT_ROTATING;
      sb_count[s] = 0;
      sb_last[s] = word[13];
      sb_amount[s] = int'(word[10:0]);
      sb_rot_cycle[s] = sb_rot_cycles.pop_front();
      sb_timed[s] = timing_check;
      compute_expected(s, sb_amount[s]);
    end
  endfunction

  function automatic void on_load_word();
    int s;
    s = int'(ld_slot);
    if (sb_ld_slots.size() > 0 || !(sb_state[s] == SLOT_IDLE || sb_state[s] == SLOT_LOADING))
      early_loads++;
    if (sb_ld_slots.size() >= INPUT_BUFFER_WORDS)
      report_error($sformatf("load word for slot %0d taken with %0d words already waiting in the block", s, sb_ld_slots.size()));
    if (load_after_reset == 0) begin
      say($sformatf("first load word after the reset taken %0d cycles after the first edge that could take it", cycle - clk_reset_end));
      load_after_reset = 1;
    end
    sb_ld_slots.push_back(s);
    sb_ld_words.push_back(ld_data);
    if (sb_ld_slots.size() > ld_waiting_peak && !(sb_state[sb_ld_slots[0]] == SLOT_IDLE || sb_state[sb_ld_slots[0]] == SLOT_LOADING))
      ld_waiting_peak = sb_ld_slots.size();
  endfunction

  function automatic void write_loads();
    int s;
    int n;
    int p;
    int w;
    logic [127:0] word;
    while (sb_ld_slots.size() > 0 && (sb_state[sb_ld_slots[0]] == SLOT_IDLE || sb_state[sb_ld_slots[0]] == SLOT_LOADING)) begin
      s = sb_ld_slots.pop_front();
      word = sb_ld_words.pop_front();
      if (sb_state[s] == SLOT_IDLE) begin
        sb_state[s] = SLOT_LOADING;
        sb_count[s] = 0;
      end
      n = sb_count[s];
      p = n / 256;
      w = n % 256;
      for (int i = 0; i < 4; i++)
        acc_model[s][p][4*w + i] = word[32*i +: 32];
      sb_count[s]++;
      if (sb_count[s] == WORDS) begin
        sb_state[s] = SLOT_READY;
        sb_step_number[s] = 0;
      end
    end
  endfunction

  function automatic void on_unload_word();
    int s;
    int n;
    logic [127:0] expected;
    s = int'(ul_slot);
    if (sb_unload_order.size() == 0 || sb_unload_order[0] != s) begin
      report_error($sformatf("unload word from slot %0d out of order (state %s)", s, state_name(sb_state[s])));
      return;
    end
    if (sb_state[s] == SLOT_UPDATED) begin
      sb_state[s] = SLOT_UNLOADING;
      sb_count[s] = 0;
    end
    if (sb_state[s] != SLOT_UNLOADING) begin
      report_error($sformatf("unload word from slot %0d in state %s", s, state_name(sb_state[s])));
      return;
    end
    n = sb_count[s];
    expected = model_word(s, n);
    if (ul_data !== expected)
      report_error($sformatf("slot %0d unload word %0d: %h expected %h", s, n, ul_data, expected));
    if (case_active && s == case_slot)
      for (int k = 0; k < 16; k++)
        case_unload_crc = crc32_byte(case_unload_crc, ul_data[8*k +: 8]);
    sb_count[s]++;
    if (sb_count[s] == WORDS) begin
      sb_state[s] = SLOT_IDLE;
      sb_count[s] = 0;
      void'(sb_unload_order.pop_front());
      say($sformatf("slot %0d unloaded and checked", s));
    end
  endfunction

  function automatic void on_product_beat();
    int s;
    int b;
    int p;
    int t;
    bit mismatch;
    if (sb_outstanding.size() == 0) begin
      report_error("product beat accepted with no step outstanding");
      return;
    end
    s = sb_outstanding[0];
    b = sb_product_beat;
    mismatch = (int'(prd_slot) != s) || (prd_last != (b == BEATS - 1));
    if (mismatch) begin
      sb_error[0] = 1'b1;
      tag_mismatches++;
    end
    if (mismatch != prd_corrupt)
      report_error($sformatf("bench: product tags slot %0d last %0b against slot %0d beat %0d", prd_slot, prd_last, s, b));
    if (b == 0) begin
      if (sb_state[s] != SLOT_AWAITING)
        report_error($sformatf("first product beat for slot %0d in state %s", s, state_name(sb_state[s])));
      sb_state[s] = SLOT_UPDATING;
    end
    p = b / 64;
    t = b % 64;
    for (int l = 0; l < LANES; l++)
      acc_model[s][p][16*t + l] = acc_model[s][p][16*t + l] + prd_data[32*l +: 32];
    prd_cycle[b] = cycle;
    sb_product_beat++;
    if (sb_product_beat == BEATS) begin
      last_product_cycle[s] = cycle;
      sb_product_beat = 0;
      void'(sb_outstanding.pop_front());
      sb_state[s] = SLOT_UPDATED;
      sb_steps++;
      done_slot.push_back(s);
      done_cycle.push_back(cycle);
      if (sb_last[s])
        sb_unload_order.push_back(s);
      say($sformatf("slot %0d step %0d complete (a=%0d%s)", s, sb_step_number[s], sb_amount[s], choose(sb_last[s], ", last", "")));
      sb_step_number[s]++;
    end
  endfunction

  function automatic string slot_summary();
    string text;
    text = state_name(sb_state[0]);
    for (int s = 1; s < SLOTS; s++)
      text = {text, " ", state_name(sb_state[s])};
    return text;
  endfunction

  function automatic bit any_rotating();
    for (int s = 0; s < SLOTS; s++)
      if (sb_state[s] == SLOT_ROTATING)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit work_pending();
    if (ld_queue_data.size() > 0 || rot_queue.size() > 0 || ld_valid || rot_valid)
      return 1'b1;
    if (sb_outstanding.size() > 0 || sb_unload_order.size() > 0 || part_slot.size() > 0)
      return 1'b1;
    if (sb_ld_slots.size() > 0 || sb_rot_words.size() > 0)
      return 1'b1;
    for (int s = 0; s < SLOTS; s++)
      if (sb_state[s] != SLOT_IDLE && sb_state[s] != SLOT_READY && !(sb_state[s] == SLOT_UPDATED && !sb_last[s]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Protocol monitor
  function automatic void check_protocol(bit partition_was_reset);
    bit valid [STREAMS];
    bit ready [STREAMS];
    logic [PAYLOAD-1:0] payload [STREAMS];
    bit exempt;
    valid[0] = dig_valid;
    ready[0] = dig_ready;
    payload[0] = PAYLOAD'({dig_data, dig_slot, dig_last});
    valid[1] = prd_valid;
    ready[1] = prd_ready;
    payload[1] = PAYLOAD'({prd_data, prd_slot, prd_last});
    valid[2] = rot_valid;
    ready[2] = rot_ready;
    payload[2] = PAYLOAD'(rot_data);
    valid[3] = ld_valid;
    ready[3] = ld_ready;
    payload[3] = PAYLOAD'({ld_data, ld_slot});
    valid[4] = ul_valid;
    ready[4] = ul_ready;
    payload[4] = PAYLOAD'({ul_data, ul_slot});

    for (int i = 0; i < STREAMS; i++) begin
      exempt = (i == 1) ? partition_was_reset : ((i == 0 || i == 4) && clk_reset);
      if (prev_valid[i] && !prev_ready[i] && !exempt) begin
        if (!valid[i])
          report_error($sformatf("%s_valid fell before the transfer", stream_name[i]));
        else if (payload[i] !== prev_payload[i])
          report_error($sformatf("%s data or tags changed while waiting for the transfer", stream_name[i]));
      end
      prev_valid[i] = valid[i];
      prev_ready[i] = ready[i];
      prev_payload[i] = payload[i];
    end

    if (clk_reset && (dig_valid || prd_ready || rot_ready || ld_ready || ul_valid))
      report_error($sformatf("valid or ready during reset: dig_valid %0b prd_ready %0b rot_ready %0b ld_ready %0b ul_valid %0b",
                             dig_valid, prd_ready, rot_ready, ld_ready, ul_valid));
    if (!clk_reset && prd_ready && sb_outstanding.size() == 0)
      report_error("prd_ready high with no step outstanding");
    if (!clk_reset && dig_valid && !any_rotating())
      report_error($sformatf("stale digit beat: dig_valid with no slot rotating (dig_slot %0d)", dig_slot));
  endfunction

  // Compute clock domain: monitor, scoreboard, partition and front ends
  always @(posedge clk) begin : clk_domain
    bit partition_reset;
    bit partition_was_reset;
    bit dig_done;
    int dig_done_slot;
    bit transfer;
    bit bubble;
    int s;
    int b;
    int p;
    int t;
    int j;
    logic [PRD_WIDTH-1:0] data;
    logic [1:0] slot;
    logic last;
    logic corrupt;
    bit ready;

    cycle++;
    clk_reset = !rst_seen_2;
    partition_reset = !rst_n;
    partition_was_reset = !rst_seen_1;
    rst_seen_2 = rst_seen_1;
    rst_seen_1 = rst_n;
    if (clk_reset)
      judged = 1'b1;
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    if (abort_run || log.errors >= 40)
      end_run();

    // Monitor and scoreboard
    dig_done = 1'b0;
    dig_done_slot = 0;
    if (judged) begin
      check_protocol(partition_was_reset);
      if (clk_reset) begin
        scoreboard_reset();
        load_after_reset = 0;
        rotation_after_reset = 0;
      end else begin
        if (prev_clk_reset) begin
          clk_reset_end = cycle;
          release_ld_valid = ld_valid;
          release_rot_valid = rot_valid;
          if (ld_valid || rot_valid)
            say($sformatf("first cycle after the reset: ld_valid %0b rot_valid %0b", ld_valid, rot_valid));
        end
        if (dig_valid && dig_ready) begin
          beats_dig++;
          on_digit_beat();
          if (dig_last) begin
            dig_done = 1'b1;
            dig_done_slot = int'(dig_slot);
          end
        end
        if (rot_valid && rot_ready) begin
          beats_rot++;
          on_rotation_word();
        end
        if (ld_valid && ld_ready) begin
          beats_ld++;
          on_load_word();
        end
        if (ul_valid && ul_ready) begin
          beats_ul++;
          on_unload_word();
        end
        if (prd_valid && prd_ready) begin
          beats_prd++;
          if (!dig_ready)
            prd_while_dig_low++;
          on_product_beat();
        end
        write_loads();
        start_rotations();
      end
      prev_clk_reset = clk_reset;
      if ((dig_valid && dig_ready) || (prd_valid && prd_ready) || (rot_valid && rot_ready) || (ld_valid && ld_ready) || (ul_valid && ul_ready) || !work_pending())
        last_progress = cycle;
      if (cycle - last_progress > 20000)
        fail_now("deadlock: no transfer for 20000 cycles with work pending");
    end

    // Partition, reset together with rst_n
    transfer = prd_valid && prd_ready && judged;
    if (partition_reset) begin
      part_slot.delete();
      part_start.delete();
      part_beat = 0;
      prd_valid <= 1'b0;
      prd_corrupt <= 1'b0;
    end else begin
      if (transfer) begin
        part_beat++;
        if (part_beat == BEATS) begin
          void'(part_slot.pop_front());
          void'(part_start.pop_front());
          part_beat = 0;
        end
      end
      if (dig_done) begin
        part_slot.push_back(dig_done_slot);
        part_start.push_back(cycle + part_latency + ((part_jitter > 0) ? random_range(0, part_jitter) : 0));
      end
      if (!prd_valid || transfer) begin
        bubble = transfer && chance(part_bubble_pct);

        // Leave a fixed gap before one beat of every train
        if (transfer && part_gap_beat > 0 && part_beat == part_gap_beat)
          part_gap_left = part_gap_cycles;
        if (part_gap_left > 0) begin
          part_gap_left--;
          bubble = 1'b1;
        end
        if (part_slot.size() > 0 && cycle >= part_start[0] && !part_hold && part_beat != part_hold_at && !bubble) begin
          s = part_slot[0];
          b = part_beat;
          p = b / 64;
          t = b % 64;
          for (int l = 0; l < LANES; l++) begin
            j = 16 * t + l;
            case (part_mode)
              PRODUCT_SMALL_SUM: data[32*l +: 32] = 32'(random_range(0, 255)) - acc_model[s][p][j];
              PRODUCT_CASE: data[32*l +: 32] = case_products[p][j];
              default: data[32*l +: 32] = random32();
            endcase
          end
          slot = 2'(s);
          last = (b == BEATS - 1);
          corrupt = 1'b0;
          if (corrupt_kind != CORRUPT_NONE && b == corrupt_beat) begin
            case (corrupt_kind)
              CORRUPT_SLOT: slot = slot ^ 2'b01;
              CORRUPT_LAST_SET: last = 1'b1;
              default: last = 1'b0;
            endcase
            corrupt = 1'b1;
            corrupt_kind = CORRUPT_NONE;
            say($sformatf("partition: wrong tag on product beat %0d of slot %0d", b, s));
          end
          prd_valid <= 1'b1;
          prd_data <= data;
          prd_slot <= slot;
          prd_last <= last;
          prd_corrupt <= corrupt;
        end else begin
          prd_valid <= 1'b0;
          prd_corrupt <= 1'b0;
        end
      end
    end

    // Load front end
    if (!ld_valid || ld_ready) begin
      if (ld_queue_data.size() > 0 && !chance(ld_gap_pct)) begin
        ld_valid <= 1'b1;
        ld_slot <= 2'(ld_queue_slot.pop_front());
        ld_data <= ld_queue_data.pop_front();
      end else begin
        ld_valid <= 1'b0;
      end
    end

    // Rotation front end
    if (!rot_valid || rot_ready) begin
      if (rot_queue.size() > 0 && !chance(rot_gap_pct)) begin
        rot_valid <= 1'b1;
        rot_data <= rot_queue.pop_front();
      end else begin
        rot_valid <= 1'b0;
      end
    end

    // Unload front end
    ul_ready <= !ul_hold && chance(ul_ready_pct);

    // Neighbor's digit ready
    case (dig_mode)
      DIG_RANDOM: ready = chance(dig_ready_pct);
      DIG_DRAIN: ready = (part_slot.size() == 0);
      DIG_PULSE: begin
        ready = 1'b0;
        if (dig_valid && !dig_ready) begin
          if (pulse_wait > 1) begin
            pulse_wait--;
          end else begin
            ready = 1'b1;
            pulse_wait = random_range(pulse_low_min, pulse_low_min + 4);
          end
        end
      end
      default: ready = 1'b1;
    endcase

    // Drop ready for one cycle once a slot has sent a given number of beats
    if (drop_slot >= 0 && drop_at.size() > 0 && sb_state[drop_slot] == SLOT_ROTATING && sb_count[drop_slot] >= drop_at[0]) begin
      ready = 1'b0;
      void'(drop_at.pop_front());
    end

    // Hold ready low from the transfer of a given beat
    if (hold_slot >= 0 && sb_state[hold_slot] == SLOT_ROTATING && sb_count[hold_slot] >= hold_count) begin
      dig_hold = 1'b1;
      hold_slot = -1;
    end
    dig_ready <= ready && !dig_hold;
  end

  // Register host
  bit host_go = 1'b0;
  bit host_cmd_write = 1'b0;
  logic [7:0] host_cmd_addr = 8'd0;
  logic [31:0] host_cmd_wdata = 32'd0;
  bit host_done = 1'b0;
  bit host_acked = 1'b0;
  logic [31:0] host_rdata = 32'd0;
  int host_state = 0;
  int host_start = 0;
  int host_cycles = 0;
  bit host_lock = 1'b0;
  bit prev_ack = 1'b0;
  logic [31:0] prev_rdata = 32'd0;

  // Configuration clock domain: register host and port monitor
  always @(posedge cfg_clk) begin : cfg_domain
    cfg_cycle++;
    cfg_reset = !cfg_seen_2;
    host_reset = !cfg_seen_1;
    cfg_seen_2 = cfg_seen_1;
    cfg_seen_1 = cfg_rst_n;
    if (cfg_reset)
      cfg_judged = 1'b1;

    // Monitor the four-phase handshake
    if (cfg_judged) begin
      if (cfg_reset && reg_ack)
        report_error("reg_ack high during configuration reset");
      if (reg_ack && !prev_ack && !reg_req)
        report_error("reg_ack rose while reg_req was low");
      if (!reg_ack && prev_ack && !cfg_reset && reg_req)
        report_error("reg_ack fell while reg_req was high");
      if (reg_ack && prev_ack && !reg_write && reg_rdata !== prev_rdata)
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_rdata, reg_rdata));
    end
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;

    // The host is reset with cfg_rst_n and drops its request, so an access
    // that was not acknowledged by then is abandoned.
    if (host_reset) begin
      if (host_state == 1 && reg_ack && cfg_judged) begin
        host_acked = 1'b1;
        host_rdata = reg_rdata;
      end
      if (host_state != 0) begin
        host_done = 1'b1;
        host_cycles = cfg_cycle - host_start;
      end
      host_state = 0;
      reg_req <= 1'b0;
    end else begin
      case (host_state)
        0: begin
          if (host_go && !reg_ack) begin
            host_go = 1'b0;
            host_acked = 1'b0;
            host_start = cfg_cycle;
            reg_req <= 1'b1;
            reg_write <= host_cmd_write;
            reg_addr <= host_cmd_addr;
            reg_wdata <= host_cmd_wdata;
            host_state = 1;
          end
        end
        1: begin
          if (reg_ack) begin
            host_acked = 1'b1;
            host_rdata = reg_rdata;
            reg_req <= 1'b0;
            host_state = 2;
          end
        end
        default: begin
          if (!reg_ack) begin
            host_done = 1'b1;
            host_cycles = cfg_cycle - host_start;
            host_state = 0;
          end
        end
      endcase
    end
  end

  // Timing helpers
  `define WAIT_UNTIL(condition, limit, what) \
    begin \
      automatic int waited_ = 0; \
      while (!(condition)) begin \
        @(negedge clk); \
        waited_++; \
        if (waited_ > (limit)) \
          wait_failed(what, waited_); \
      end \
    end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_cfg_cycles(int n);
    repeat (n) @(negedge cfg_clk);
  endtask

  // Register access
  task automatic host_start_access(bit write, logic [7:0] addr, logic [31:0] wdata);
    @(negedge cfg_clk);
    while (host_lock || host_go || host_state != 0)
      @(negedge cfg_clk);
    host_lock = 1'b1;
    host_cmd_write = write;
    host_cmd_addr = addr;
    host_cmd_wdata = wdata;
    host_done = 1'b0;
    host_acked = 1'b0;
    host_go = 1'b1;
  endtask

  task automatic host_finish_access(output logic [31:0] rdata, output bit acked);
    int waited;
    waited = 0;
    while (!host_done) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 3000)
        fail_now($sformatf("register access to %h not finished after %0d cycles", host_cmd_addr, waited));
    end
    rdata = host_rdata;
    acked = host_acked;
    host_done = 1'b0;
    host_lock = 1'b0;
    register_accesses++;
    if (acked && host_cmd_addr > REG_SCRATCH)
      sb_error[2] = 1'b1;
    if (acked && host_cmd_write && host_cmd_addr == REG_ERROR)
      sb_error = sb_error & ~host_cmd_wdata[2:0];
  endtask

  task automatic register_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit acked);
    host_start_access(write, addr, wdata);
    host_finish_access(rdata, acked);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    register_access(1'b0, addr, 32'd0, data, acked);
    if (!acked)
      report_error($sformatf("read of register %h not acknowledged", addr));
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    bit acked;
    logic [31:0] unused;
    register_access(1'b1, addr, data, unused, acked);
    if (!acked)
      report_error($sformatf("write of register %h not acknowledged", addr));
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic bit status_allows(int s, int code);
    case (sb_state[s])
      SLOT_UPDATED: return code == 5 || code == (sb_last[s] ? 6 : 2);
      default: return code == int'(sb_state[s]);
    endcase
  endfunction

  // Read STATUS while the slots hold their states
  task automatic check_status(string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    for (int s = 0; s < SLOTS; s++)
      if (!status_allows(s, int'(status[4*s +: 3])))
        report_error($sformatf("%s: STATUS slot %0d reads %0d, bench state %s", what, s, status[4*s +: 3], state_name(sb_state[s])));
    if (int'(status[18:16]) != sb_outstanding.size())
      report_error($sformatf("%s: STATUS outstanding steps %0d, expected %0d", what, status[18:16], sb_outstanding.size()));
    if ((status & 32'hFFF8_8888) != 0)
      report_error($sformatf("%s: STATUS reserved bits set (%h)", what, status));
    say($sformatf("%s: STATUS %h", what, status));
  endtask

  // Poll STATUS until no slot is updating, then the counters are settled
  task automatic wait_write_backs();
    logic [31:0] status;
    bit updating;
    for (int n = 0; n < 200; n++) begin
      read_register(REG_STATUS, status);
      updating = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (status[4*s +: 3] == 3'd5)
          updating = 1'b1;
      if (!updating)
        return;
    end
    report_error("STATUS still shows a slot updating after 200 reads");
  endtask

  // Load and rotation traffic
  function automatic void push_load(int s, int first, int count, int kind);
    for (int n = first; n < first + count; n++) begin
      ld_queue_slot.push_back(s);
      ld_queue_data.push_back(rng.image_word(kind, n, wrap_shift));
    end
  endfunction

  // Interleave the loads of several slots word by word
  function automatic void push_load_interleaved(bit [SLOTS-1:0] mask, int kind);
    int next [SLOTS];
    int s;
    bit busy;
    for (int i = 0; i < SLOTS; i++)
      next[i] = mask[i] ? 0 : WORDS;
    forever begin
      busy = 1'b0;
      for (int i = 0; i < SLOTS; i++)
        if (next[i] < WORDS)
          busy = 1'b1;
      if (!busy)
        break;
      s = random_range(0, SLOTS - 1);
      while (next[s] >= WORDS)
        s = (s + 1) % SLOTS;
      push_load(s, next[s], 1, kind);
      next[s]++;
    end
  endfunction

  function automatic int ld_pending(int s);
    int n;
    n = (ld_valid && int'(ld_slot) == s) ? 1 : 0;
    foreach (ld_queue_slot[i])
      if (ld_queue_slot[i] == s)
        n++;
    foreach (sb_ld_slots[i])
      if (sb_ld_slots[i] == s)
        n++;
    return n;
  endfunction

  function automatic int rot_pending(int s);
    int n;
    n = (rot_valid && int'(rot_data[12:11]) == s) ? 1 : 0;
    foreach (rot_queue[i])
      if (int'(rot_queue[i][12:11]) == s)
        n++;
    foreach (sb_rot_words[i])
      if (int'(sb_rot_words[i][12:11]) == s)
        n++;
    return n;
  endfunction

  function automatic void load_rest(int s, int kind);
    int have;
    have = ((sb_state[s] == SLOT_LOADING) ? sb_count[s] : 0) + ld_pending(s);
    push_load(s, have, WORDS - have, kind);
  endfunction

  function automatic void push_rotation(int s, int amount, bit last, logic [1:0] reserved = 2'b00);
    rot_queue.push_back({reserved, last, 2'(s), 11'(amount)});
  endfunction

  function automatic bit all_idle();
    for (int s = 0; s < SLOTS; s++)
      if (sb_state[s] != SLOT_IDLE)
        return 1'b0;
    return !work_pending();
  endfunction

  function automatic void normal_traffic();
    ld_gap_pct = 0;
    rot_gap_pct = 0;
    ul_hold = 1'b0;
    ul_ready_pct = 100;
    dig_mode = DIG_ALWAYS;
    dig_hold = 1'b0;
    part_hold = 1'b0;
    part_hold_at = -1;
    part_bubble_pct = 0;
    part_mode = PRODUCT_RANDOM;
    part_gap_beat = -1;
    drop_slot = -1;
    drop_at.delete();
    hold_slot = -1;
  endfunction

  // Finish every started load and step, and unload every slot
  task automatic settle(int limit);
    int waited;
    waited = 0;
    forever begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sb_state[s] == SLOT_LOADING || (sb_state[s] == SLOT_IDLE && ld_pending(s) > 0))
          load_rest(s, IMAGE_RANDOM);
        else if (sb_state[s] == SLOT_IDLE && rot_pending(s) > 0)
          push_load(s, 0, WORDS, IMAGE_RANDOM);
        else if (slot_ready(s) && rot_pending(s) == 0)
          push_rotation(s, random_range(0, 2047), 1'b1);
      end
      if (all_idle())
        break;
      wait_cycles(16);
      waited += 16;
      if (waited > limit)
        fail_now($sformatf("timeout after %0d cycles settling the slots", waited));
    end
  endtask

  // Asynchronous reset pulses, asserted now or a little later so that
  // neither end falls on a sampling edge
  function automatic bit reset_time_clear(real t, bit on_clk, bit on_cfg);
    return (!on_clk || clear_of_clk(t)) && (!on_cfg || clear_of_cfg_clk(t));
  endfunction

  task automatic reset_pulse(bit on_clk, bit on_cfg, real length_ns);
    while (!(reset_time_clear($realtime, on_clk, on_cfg) && reset_time_clear($realtime + length_ns, on_clk, on_cfg)))
      #0.013;
    say($sformatf("reset%s%s asserted for %.1f ns", choose(on_clk, " rst_n", ""), choose(on_cfg, " cfg_rst_n", ""), length_ns));
    if (on_clk) begin
      rst_n = 1'b0;
      clk_resets++;
    end
    if (on_cfg) begin
      cfg_rst_n = 1'b0;
      cfg_resets++;
    end
    #(length_ns);
    if (on_clk)
      rst_n = 1'b1;
    if (on_cfg)
      cfg_rst_n = 1'b1;
  endtask

  // Drop queued front-end words at rst_n and keep a word valid on the load
  // and rotation streams, so each sees an access in the first cycle after the
  // reset ends.
  task automatic clk_reset_in_traffic(real length_ns, bit with_cfg = 1'b0);
    fork
      reset_pulse(1'b1, with_cfg, length_ns);
      begin
        while (rst_n)
          #0.01;
        ld_queue_slot.delete();
        ld_queue_data.delete();
        rot_queue.delete();
        say($sformatf("at the reset: slots %s, dig_valid %0b dig_ready %0b, %0d steps outstanding, ld_valid %0b ul_valid %0b",
                      slot_summary(), dig_valid, dig_ready, sb_outstanding.size(), ld_valid, ul_valid));
        `WAIT_UNTIL(clk_reset, 10, "the reset register")
        if (!ld_valid)
          push_load(random_range(0, SLOTS - 1), 0, 1, IMAGE_RANDOM);
        if (!rot_valid)
          push_rotation(random_range(0, SLOTS - 1), random_range(0, 2047), 1'b0);
        while (!rst_n)
          #0.01;
        `WAIT_UNTIL(!clk_reset, 10, "the end of the reset")
        if (!release_ld_valid || !release_rot_valid)
          report_error("bench: load or rotation word not held over the reset");
      end
    join
  endtask

  task automatic check_clk_side_cleared(string what);
    expect_register(REG_SCRATCH, 32'd0, {what, ": SCRATCH after rst_n"});
    expect_register(REG_ERROR, 32'd0, {what, ": ERROR after rst_n"});
    expect_register(REG_STEPS, 32'd0, {what, ": STEPS after rst_n"});
    expect_register(REG_ID, ID_VALUE, {what, ": ID after rst_n"});
  endtask

  // Counters and status of a settled block
  task automatic check_settled(string what);
    wait_write_backs();
    check_status(what);
    expect_register(REG_STEPS, 32'(sb_steps), {what, ": STEPS"});
    expect_register(REG_ERROR, 32'(sb_error), {what, ": ERROR"});
  endtask

  // Tests

  task automatic test_workload();
    int first [SLOTS];
    int previous [SLOTS];
    int steady;
    int step_cycles;
    int s;
    normal_traffic();
    part_latency = 512;
    part_bubble_pct = 1;
    say("workload: loading four slots");
    for (int i = 0; i < SLOTS; i++)
      push_load(i, 0, WORDS, IMAGE_RANDOM);
    `WAIT_UNTIL(slot_ready(0) && slot_ready(1) && slot_ready(2) && slot_ready(3), 6000, "the loads")
    say("workload: eight steps on every slot, key-product latency 512");
    done_slot.delete();
    done_cycle.delete();
    for (int r = 0; r < 8; r++)
      for (int i = 0; i < SLOTS; i++)
        push_rotation(i, random_range(0, 2047), r == 7);
    `WAIT_UNTIL(all_idle(), 30000, "the workload steps and unloads")

    // Longest interval between completions of one slot after the first round
    steady = 0;
    for (int i = 0; i < SLOTS; i++)
      first[i] = -1;
    foreach (done_slot[i])
      if (first[done_slot[i]] < 0)
        first[done_slot[i]] = done_cycle[i];
    for (int i = 0; i < SLOTS; i++) begin
      if (first[i] < 0)
        report_error($sformatf("workload: slot %0d never completed a step", i));
      if (first[i] > steady)
        steady = first[i];
      previous[i] = -1;
    end
    step_cycles = 0;
    foreach (done_slot[i]) begin
      s = done_slot[i];
      if (previous[s] >= steady && done_cycle[i] - previous[s] > step_cycles)
        step_cycles = done_cycle[i] - previous[s];
      previous[s] = done_cycle[i];
    end
    if (done_slot.size() != 8 * SLOTS)
      report_error($sformatf("workload: %0d step completions, expected %0d", done_slot.size(), 8 * SLOTS));
    $display("FIGURE step_cycles %0d", step_cycles);
    $display("FIGURE lanes %0d", LANES);
    if (step_cycles > 1300 || step_cycles == 0)
      report_error($sformatf("workload: step_cycles %0d, the specification allows 1300", step_cycles));
    check_settled("workload");
  endtask

  task automatic test_amounts();
    int amounts [10] = '{5, 0, 1, 3, 4, 21, 1023, 1024, 1027, 2047};
    int s;
    normal_traffic();
    s = int'(seed % SLOTS);
    part_latency = 20;
    wrap_shift = 5;
    wrap_check_slot = s;
    say($sformatf("amounts: slot %0d loaded with x = 0x80, y = 0 on the lanes that wrap at a = 5", s));
    push_load(s, 0, WORDS, IMAGE_WRAP);
    `WAIT_UNTIL(slot_ready(s), 2000, "the load")
    for (int l = 0; l < wrap_shift; l++)
      if (acc_model[s][0][l] != 0 || acc_model[s][0][COEFFS - wrap_shift + l] != 32'h80)
        report_error("bench: wrap image not loaded as intended");
    timing_check = 1'b1;
    foreach (amounts[i]) begin
      wait_write_backs();
      push_rotation(s, amounts[i], i == 9);
      `WAIT_UNTIL(sb_steps == i + 1, 2000, "the step")
    end
    `WAIT_UNTIL(all_idle(), 2000, "the unload")
    timing_check = 1'b0;
    if (timed_steps != 10)
      report_error($sformatf("amounts: %0d steps had their latency checked, expected 10", timed_steps));
    say($sformatf("amounts: worst first-beat latency %0d cycles", first_beat_worst));
    check_settled("amounts");
  endtask

  // Stall the digit stream in a few ways while the block works
  bit stalls_running = 1'b0;

  task automatic stall_phases();
    int waited;
    while (stalls_running) begin
      dig_mode = DIG_RANDOM;
      wait_cycles(random_range(200, 600));
      say("backpressure: neighbor takes digits only with no products pending");
      dig_mode = DIG_DRAIN;
      wait_cycles(random_range(600, 1200));
      dig_mode = DIG_RANDOM;
      waited = 0;
      while (stalls_running && waited < 3000 && !(any_rotating() && part_slot.size() > 0)) begin
        wait_cycles(1);
        waited++;
      end
      if (stalls_running && any_rotating()) begin
        say("backpressure: long digit stall during a rotation with products pending");
        dig_hold = 1'b1;
        wait_cycles(random_range(300, 600));
        dig_hold = 1'b0;
      end
    end
    dig_mode = DIG_ALWAYS;
  endtask

  // No check here sees the read-register gates or the advance term of the stage X data gate.
  // A read register is used only in the cycle after its read, and read_valid implies advance
  // because a beat issues only at a digit count of 1 or less, so neither can change a port.
  task automatic test_backpressure();
    normal_traffic();
    ld_gap_pct = 30;
    rot_gap_pct = 30;
    ul_ready_pct = 50;
    dig_mode = DIG_RANDOM;
    dig_ready_pct = 60;
    part_bubble_pct = 20;
    part_latency = 20;
    part_jitter = 80;
    say("backpressure: interleaved loads of four slots");
    push_load_interleaved(4'b1111, IMAGE_RANDOM);
    for (int i = 0; i < SLOTS; i++)
      push_rotation(i, random_range(0, 2047), 1'b0);
    for (int i = 0; i < SLOTS; i++)
      push_rotation(i, random_range(0, 2047), i == 3);
    push_load(3, 0, WORDS, IMAGE_RANDOM);
    for (int i = 0; i < SLOTS; i++)
      push_rotation(i, random_range(0, 2047), 1'b0);
    for (int i = 0; i < SLOTS; i++)
      push_rotation(i, random_range(0, 2047), 1'b1);
    stalls_running = 1'b1;
    fork
      stall_phases();
      begin
        `WAIT_UNTIL(all_idle(), 40000, "the backpressure traffic")
        stalls_running = 1'b0;
      end
    join
    check_settled("backpressure");
  endtask

  task automatic test_reset_clk();
    int a;
    int b;
    normal_traffic();
    ld_gap_pct = 10;
    rot_gap_pct = 10;
    ul_ready_pct = 70;
    dig_mode = DIG_RANDOM;
    dig_ready_pct = 80;
    part_latency = 30;
    part_jitter = 40;
    part_bubble_pct = 5;

    say("reset_clk: rst_n in mid-traffic");
    write_register(REG_SCRATCH, 32'hC0DE_0001);
    push_load_interleaved(4'b1111, IMAGE_RANDOM);
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < SLOTS; i++)
        push_rotation(i, random_range(0, 2047), r == 2);
    wait_cycles(random_range(1500, 2500));
    `WAIT_UNTIL(sb_outstanding.size() > 0 && any_rotating(), 4000, "a step in flight")
    wait_cycles(random_range(0, 40));
    clk_reset_in_traffic(random_range(70, 120));
    check_clk_side_cleared("reset_clk");
    settle(20000);
    check_settled("reset_clk after the first reset");

    say("reset_clk: rst_n during a long digit stall with beats in the pipeline");
    normal_traffic();
    part_latency = 150;
    part_jitter = 0;
    a = random_range(0, SLOTS - 1);
    b = (a + 1 + random_range(0, 2)) % SLOTS;
    push_load(a, 0, WORDS, IMAGE_RANDOM);
    push_load(b, 0, WORDS, IMAGE_RANDOM);
    `WAIT_UNTIL(slot_ready(a) && slot_ready(b), 3000, "the loads")
    push_rotation(b, random_range(0, 2047), 1'b0);
    push_rotation(a, random_range(0, 2047), 1'b1);
    `WAIT_UNTIL(sb_state[a] == SLOT_ROTATING && sb_count[a] >= 20, 1000, "the second rotation")
    dig_hold = 1'b1;
    `WAIT_UNTIL(sb_state[b] == SLOT_UPDATING, 1000, "products during the stall")
    wait_cycles(random_range(10, 60));
    write_register(REG_SCRATCH, 32'hC0DE_0002);
    clk_reset_in_traffic(random_range(65, 100));
    wait_cycles(20);
    dig_hold = 1'b0;
    wait_cycles(200);
    check_clk_side_cleared("reset_clk stall");
    write_register(REG_SCRATCH, 32'h1234_5678);
    expect_register(REG_SCRATCH, 32'h1234_5678, "reset_clk: SCRATCH after the reset");
    settle(20000);
    check_settled("reset_clk after the second reset");

    say("reset_clk: clean traffic after the resets");
    normal_traffic();
    part_latency = 40;
    push_load_interleaved(4'b0101 << random_range(0, 1), IMAGE_RANDOM);
    settle(20000);
    check_settled("reset_clk final");
  endtask

  // An access cut by cfg_rst_n, alone or with rst_n, is never acknowledged
  // unless the host saw the acknowledge before its own reset
  task automatic cfg_reset_during_access(bit write, logic [31:0] wdata, logic [31:0] old_value, int offset, real length_ns,
                                         bit with_clk, output bit acked);
    logic [31:0] rdata;
    logic [31:0] after;
    bit after_acked;
    string what;
    what = $sformatf("cfg_rst_n%s at offset %0d", choose(with_clk, " with rst_n", ""), offset);
    host_start_access(write, REG_SCRATCH, wdata);
    wait_cfg_cycles(offset);
    #(0.2 + 1.4 * (random32() % 1000) / 1000.0);
    fork
      reset_pulse(with_clk, 1'b1, length_ns);
      begin
        host_finish_access(rdata, acked);

        // Queue a read for the first cycle after the reset ends
        `WAIT_UNTIL(cfg_reset, 200, "the configuration reset register")
        host_cmd_write = 1'b0;
        host_cmd_addr = REG_SCRATCH;
        host_cmd_wdata = 32'd0;
        host_done = 1'b0;
        host_acked = 1'b0;
        host_lock = 1'b1;
        host_go = 1'b1;
        host_finish_access(after, after_acked);
      end
    join
    if (!after_acked)
      report_error({"read in the first cycle after ", what, " not acknowledged"});
    if (!write && acked && rdata !== old_value)
      report_error($sformatf("%s: read acknowledged with %h, expected %h", what, rdata, old_value));
    if (with_clk) begin
      if (after !== 32'd0)
        report_error($sformatf("%s: SCRATCH reads %h after both resets", what, after));
    end else begin
      if (write && acked && after !== wdata)
        report_error($sformatf("%s: acknowledged write of %h, SCRATCH reads %h", what, wdata, after));
      if (write && !acked && after !== wdata && after !== old_value)
        report_error($sformatf("%s: abandoned write of %h, SCRATCH reads %h (was %h)", what, wdata, after, old_value));
      if (!write && after !== old_value)
        report_error($sformatf("%s: SCRATCH reads %h after the reset, expected %h", what, after, old_value));
    end
  endtask

  bit register_traffic = 1'b0;

  task automatic background_registers(logic [31:0] scratch);
    logic [31:0] data;
    bit acked;
    while (register_traffic) begin
      case (random_range(0, 2))
        0: begin
          register_access(1'b0, REG_ID, 32'd0, data, acked);
          if (acked && data !== ID_VALUE)
            report_error($sformatf("ID reads %h", data));
        end
        1: begin
          register_access(1'b0, REG_STATUS, 32'd0, data, acked);
          if (acked && (data & 32'hFFF8_8888) != 0)
            report_error($sformatf("STATUS reserved bits set (%h)", data));
        end
        default: begin
          register_access(1'b0, REG_SCRATCH, 32'd0, data, acked);
          if (acked && data !== scratch && data !== 32'd0)
            report_error($sformatf("SCRATCH reads %h, expected %h or 0", data, scratch));
        end
      endcase
      wait_cfg_cycles(random_range(0, 4));
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] scratch;
    logic [31:0] steps;
    logic [31:0] data;
    int last_steps;
    bit acked;
    normal_traffic();
    ld_gap_pct = 10;
    rot_gap_pct = 10;
    ul_ready_pct = 80;
    part_latency = 40;
    part_bubble_pct = 5;
    say("reset_cfg: streams on four slots with register traffic");
    push_load_interleaved(4'b1111, IMAGE_RANDOM);
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < SLOTS; i++)
        push_rotation(i, random_range(0, 2047), r == 2);
    scratch = random32() | 32'h0100_0001;
    write_register(REG_SCRATCH, scratch);
    read_register(8'h40, data);
    if (data !== 32'd0)
      report_error($sformatf("unmapped address reads %h", data));
    last_steps = 0;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 6; n++) begin
        read_register(REG_STEPS, steps);
        if (int'(steps) < last_steps || int'(steps) > sb_steps)
          report_error($sformatf("STEPS reads %0d, previous %0d, completed %0d", steps, last_steps, sb_steps));
        last_steps = int'(steps);
        expect_register(REG_ID, ID_VALUE, "reset_cfg");
      end
      say($sformatf("reset_cfg: cfg_rst_n during a SCRATCH %s", choose(k % 2 != 0, "write", "read")));
      if (k % 2 != 0) begin
        cfg_reset_during_access(1'b1, ~scratch, scratch, random_range(0, 8), random_range(64, 120), 1'b0, acked);
        read_register(REG_SCRATCH, scratch);
      end else begin
        cfg_reset_during_access(1'b0, 32'd0, scratch, random_range(0, 8), random_range(64, 120), 1'b0, acked);
      end
      say($sformatf("reset_cfg: the access was %s", choose(acked, "acknowledged before the reset", "abandoned")));
      expect_register(REG_ERROR, 32'h4, "reset_cfg: ERROR keeps bit 2 over cfg_rst_n");
      read_register(REG_STEPS, steps);
      if (int'(steps) < last_steps)
        report_error($sformatf("STEPS went from %0d to %0d over cfg_rst_n", last_steps, steps));
      last_steps = int'(steps);
      wait_cycles(random_range(200, 800));
    end
    `WAIT_UNTIL(all_idle(), 20000, "the streams")
    write_register(REG_ERROR, 32'h4);
    check_settled("reset_cfg");
  endtask

  task automatic random_traffic();
    bit [SLOTS-1:0] mask;
    int steps;
    ld_gap_pct = random_range(0, 40);
    rot_gap_pct = random_range(0, 40);
    ul_ready_pct = random_range(30, 100);
    dig_mode = chance(50) ? DIG_RANDOM : DIG_ALWAYS;
    dig_ready_pct = random_range(40, 100);
    part_latency = random_range(8, 200);
    part_jitter = random_range(0, 40);
    part_bubble_pct = random_range(0, 20);
    mask = 4'(random_range(1, 15));
    push_load_interleaved(mask, IMAGE_RANDOM);
    for (int i = 0; i < SLOTS; i++) begin
      if (mask[i]) begin
        steps = random_range(1, 3);
        for (int n = 0; n < steps; n++)
          push_rotation(i, random_range(0, 2047), n == steps - 1);
      end
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] scratch;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [31:0] wdata;
    bit acked;
    bit on_clk;
    bit on_cfg;
    int access;
    int before_count;
    int after_count;
    int dropped_count;
    int kinds [6] = '{0, 1, 2, 0, 1, 2};

    say("reset_min: minimum-length resets from random states");
    for (int i = 0; i < 6; i++) begin
      normal_traffic();
      on_clk = kinds[i] != 1;
      on_cfg = kinds[i] != 0;
      scratch = random32() | 32'h8000_0001;
      write_register(REG_SCRATCH, scratch);
      random_traffic();
      register_traffic = 1'b1;
      fork
        background_registers(scratch);
        begin
          wait_cycles(random_range(50, 2500));
          if (on_clk)
            clk_reset_in_traffic(64.0, on_cfg);
          else
            reset_pulse(1'b0, 1'b1, 64.0);
          register_traffic = 1'b0;
        end
      join
      if (on_clk)
        check_clk_side_cleared("reset_min");
      else
        expect_register(REG_SCRATCH, scratch, "reset_min: SCRATCH over cfg_rst_n");
      normal_traffic();
      part_latency = 16;
      settle(20000);
      check_settled("reset_min");
    end

    // Length of an undisturbed access, in configuration cycles
    write_register(REG_SCRATCH, 32'h0F0F_0F0F);
    access = host_cycles;
    read_register(REG_SCRATCH, rdata);
    if (host_cycles > access)
      access = host_cycles;
    say($sformatf("reset_min: a register access takes %0d configuration cycles", access));

    // Sweep each reset over every cycle of one access
    for (int kind = 0; kind < 6; kind++) begin
      on_clk = kind < 2;
      before_count = 0;
      after_count = 0;
      dropped_count = 0;
      for (int offset = 0; offset <= access + 2; offset++) begin
        scratch = random32() | 32'h8000_0001;
        wdata = ~scratch;
        write_register(REG_SCRATCH, scratch);
        if (on_clk) begin
          host_start_access(kind == 1, REG_SCRATCH, wdata);
          wait_cfg_cycles(offset);
          #(0.2 + 1.4 * (random32() % 1000) / 1000.0);
          fork
            reset_pulse(1'b1, 1'b0, 64.0);
            host_finish_access(rdata, acked);
          join
          `WAIT_UNTIL(!clk_reset, 200, "the end of the reset")
          read_register(REG_SCRATCH, after);
          if (!acked)
            report_error($sformatf("rst_n at offset %0d: register access not acknowledged", offset));
          if (kind == 0) begin
            if (rdata === scratch)
              before_count++;
            else if (rdata === 32'd0)
              after_count++;
            else
              report_error($sformatf("rst_n at offset %0d: SCRATCH read returned %h, expected %h or 0", offset, rdata, scratch));
            if (after !== 32'd0)
              report_error($sformatf("rst_n at offset %0d: SCRATCH reads %h after the reset", offset, after));
          end else begin
            if (after === wdata)
              after_count++;
            else if (after === 32'd0)
              before_count++;
            else
              report_error($sformatf("rst_n at offset %0d: SCRATCH reads %h after a write of %h", offset, after, wdata));
          end
        end else begin
          cfg_reset_during_access(kind % 2 == 1, wdata, scratch, offset, 64.0, kind >= 4, acked);
          if (acked)
            before_count++;
          else
            dropped_count++;
        end
        wait_cycles(random_range(0, 8));
      end
      case (kind)
        0: say($sformatf("reset_min: rst_n over a read: %0d before, %0d after the reset", before_count, after_count));
        1: say($sformatf("reset_min: rst_n over a write: %0d before, %0d after the reset", before_count, after_count));
        2: say($sformatf("reset_min: cfg_rst_n over a read: %0d acknowledged before the reset, %0d abandoned", before_count, dropped_count));
        3: say($sformatf("reset_min: cfg_rst_n over a write: %0d acknowledged before the reset, %0d abandoned", before_count, dropped_count));
        4: say($sformatf("reset_min: both resets over a read: %0d acknowledged before the reset, %0d abandoned", before_count, dropped_count));
        default: say($sformatf("reset_min: both resets over a write: %0d acknowledged before the reset, %0d abandoned", before_count, dropped_count));
      endcase
    end
    settle(1000);
    check_settled("reset_min");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int a;
    int b;
    int steps;
    normal_traffic();
    say("registers: values after reset");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_ERROR, 32'd0, "ERROR");
    expect_register(REG_STEPS, 32'd0, "STEPS");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH");

    say("registers: SCRATCH");
    write_register(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    write_register(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    write_register(REG_SCRATCH, 32'h0000_0000);
    expect_register(REG_SCRATCH, 32'h0000_0000, "SCRATCH");
    write_register(REG_SCRATCH, 32'h1357_9BDF);
    expect_register(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH");

    say("registers: unmapped addresses and ERROR bit 2");
    expect_register(8'h05, 32'd0, "unmapped read");
    expect_register(REG_ERROR, 32'h4, "ERROR after an unmapped read");
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'h4, "ERROR after writing 0");
    write_register(REG_ERROR, 32'hFFFF_FFFB);
    expect_register(REG_ERROR, 32'h4, "ERROR after writing ones beside bit 2");
    write_register(REG_ERROR, 32'h4);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing bit 2");
    write_register(8'hFF, 32'hFFFF_FFFF);
    expect_register(8'hFF, 32'd0, "unmapped address after a write");
    expect_register(8'h80, 32'd0, "unmapped read");
    expect_register(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after unmapped writes");
    write_register(REG_ERROR, 32'h4);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing bit 2");

    say("registers: writes to read-only registers");
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_STEPS, 32'h0000_1234);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS after a write");
    expect_register(REG_STEPS, 32'd0, "STEPS after a write");
    expect_register(REG_ERROR, 32'd0, "ERROR after writes to read-only registers");

    say("registers: STATUS as slots move through their states");
    a = random_range(0, SLOTS - 1);
    b = (a + 1 + random_range(0, 2)) % SLOTS;
    part_latency = 16;
    push_load(a, 0, 100, IMAGE_RANDOM);
    `WAIT_UNTIL(sb_count[a] == 100 && !ld_valid, 1000, "the first load words")
    check_status("slot loading");
    load_rest(a, IMAGE_RANDOM);
    `WAIT_UNTIL(slot_ready(a), 1000, "the load")
    check_status("slot ready");
    dig_hold = 1'b1;
    push_rotation(a, random_range(0, 2047), 1'b0);
    `WAIT_UNTIL(sb_state[a] == SLOT_ROTATING, 100, "the rotation word")
    wait_cycles(40);
    check_status("slot rotating with the digit stream stalled");
    part_hold = 1'b1;
    dig_hold = 1'b0;
    `WAIT_UNTIL(sb_state[a] == SLOT_AWAITING, 400, "the digits")
    check_status("slot awaiting products");
    push_load(b, 0, WORDS, IMAGE_RANDOM);
    push_rotation(b, random_range(0, 2047), 1'b0);
    `WAIT_UNTIL(sb_state[b] == SLOT_AWAITING, 2000, "the second step")
    check_status("two steps outstanding");

    say("registers: ERROR bit 0, a product beat with a wrong slot tag");
    corrupt_kind = CORRUPT_SLOT;
    corrupt_beat = random_range(0, 60);
    part_hold_at = 70;
    part_hold = 1'b0;
    `WAIT_UNTIL(sb_product_beat == 70, 500, "the first product beats")
    wait_cycles(20);
    check_status("slot updating");
    expect_register(REG_ERROR, 32'h1, "ERROR after a wrong product tag");
    write_register(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing bit 0");
    part_hold_at = -1;
    `WAIT_UNTIL(sb_outstanding.size() == 0, 1000, "the products")
    check_settled("both steps updated");

    say("registers: ERROR bit 1 and a wrong prd_last");
    steps = sb_steps;
    push_rotation(a, random_range(0, 2047), 1'b0, 2'b10);
    corrupt_kind = CORRUPT_LAST_SET;
    corrupt_beat = random_range(1, 120);
    `WAIT_UNTIL(sb_steps == steps + 1, 1000, "the step with reserved bits")
    wait_write_backs();
    expect_register(REG_ERROR, 32'h3, "ERROR after reserved rotation bits and a wrong prd_last");
    write_register(REG_ERROR, 32'h2);
    expect_register(REG_ERROR, 32'h1, "ERROR after clearing bit 1");
    write_register(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing bit 0");
    push_rotation(b, random_range(0, 2047), 1'b0, 2'b01);
    corrupt_kind = CORRUPT_LAST_CLEAR;
    corrupt_beat = BEATS - 1;
    `WAIT_UNTIL(sb_steps == steps + 2, 1000, "the step without prd_last")
    check_settled("after a missing prd_last");
    write_register(REG_ERROR, 32'h3);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing");

    say("registers: STATUS while a slot unloads, STEPS");
    ul_hold = 1'b1;
    push_rotation(a, random_range(0, 2047), 1'b1);
    `WAIT_UNTIL(sb_steps == steps + 3, 1000, "the last step")
    wait_write_backs();
    check_status("slot unloading");
    ul_hold = 1'b0;
    `WAIT_UNTIL(sb_state[a] == SLOT_IDLE, 2000, "the unload")
    check_status("slot idle again");
    settle(4000);
    check_settled("registers");

    say("registers: rst_n clears ERROR, STEPS and SCRATCH");
    write_register(REG_SCRATCH, 32'hFEED_F00D);
    expect_register(8'h33, 32'd0, "unmapped read");
    data = 32'(sb_steps);
    if (data == 0)
      report_error("bench: no steps counted before the reset");
    #(random_range(1, 50) * 1.0);
    reset_pulse(1'b1, 1'b0, 100.0);
    `WAIT_UNTIL(!clk_reset, 20, "the end of the reset")
    check_clk_side_cleared("registers");
    expect_register(REG_STATUS, 32'd0, "STATUS after rst_n");
  endtask

  task automatic test_overwrite();
    int a;
    int b;
    normal_traffic();
    a = random_range(0, SLOTS - 1);
    b = (a + 1 + random_range(0, 2)) % SLOTS;
    part_latency = 24;
    say($sformatf("overwrite: slots %0d and %0d loaded with ones, products that make small sums", a, b));
    part_mode = PRODUCT_SMALL_SUM;
    push_load(a, 0, WORDS, IMAGE_ONES);
    push_load(b, 0, WORDS, IMAGE_ONES);
    push_rotation(a, random_range(0, 2047), 1'b0);
    push_rotation(b, random_range(0, 2047), 1'b0);
    push_rotation(a, random_range(0, 2047), 1'b1);
    push_rotation(b, random_range(0, 2047), 1'b1);
    `WAIT_UNTIL(all_idle(), 8000, "the small-sum steps")

    say($sformatf("overwrite: slot %0d reloaded with sparse words over its old contents", a));
    push_load(a, 0, WORDS, IMAGE_ONES);
    push_rotation(a, random_range(0, 2047), 1'b1);
    `WAIT_UNTIL(all_idle(), 4000, "the all-ones step")
    part_mode = PRODUCT_RANDOM;
    push_load(a, 0, WORDS, IMAGE_SPARSE);
    push_rotation(a, random_range(0, 2047), 1'b0);
    push_rotation(a, random_range(0, 2047), 1'b1);
    `WAIT_UNTIL(all_idle(), 6000, "the sparse steps")
    check_settled("overwrite");
  endtask

  // Replay the reference model's directed steps and compare the digits and
  // the unloaded words with its checksums
  task automatic run_case(string name, int s, int amount, logic [31:0] image [2][COEFFS], logic [31:0] digit_crc [2],
                          logic [31:0] unload_crc);
    for (int n = 0; n < WORDS; n++) begin
      ld_queue_slot.push_back(s);
      ld_queue_data.push_back({image[n / 256][4 * (n % 256) + 3], image[n / 256][4 * (n % 256) + 2],
                               image[n / 256][4 * (n % 256) + 1], image[n / 256][4 * (n % 256)]});
    end
    `WAIT_UNTIL(slot_ready(s), 2000, "the case load")
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < COEFFS; j++)
        if (acc_model[s][p][j] !== image[p][j])
          report_error("bench: case image not loaded as written");
    wait_write_backs();
    case_slot = s;
    case_digit_crc = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    case_unload_crc = 32'hFFFF_FFFF;
    case_active = 1'b1;
    push_rotation(s, amount, 1'b1);
    `WAIT_UNTIL(all_idle(), 3000, "the case step and unload")
    case_active = 1'b0;
    for (int p = 0; p < 2; p++)
      if (~case_digit_crc[p] !== digit_crc[p])
        report_error($sformatf("case %s: digit CRC of polynomial %0d is %h, the reference model gives %h", name, p,
                               ~case_digit_crc[p], digit_crc[p]));
    if (~case_unload_crc !== unload_crc)
      report_error($sformatf("case %s: unload CRC %h, the reference model gives %h", name, ~case_unload_crc, unload_crc));
  endtask

  task automatic test_cases();
    int file;
    string line;
    string keyword;
    string name;
    int s;
    int amount;
    int p;
    int j;
    int d [3];
    logic [31:0] value;
    logic [31:0] state;
    logic [31:0] image [2][COEFFS];
    logic [31:0] digit_crc [2];
    logic [31:0] unload_crc;
    logic [23:0] digits;
    int cases;
    int probes;
    normal_traffic();
    part_latency = 20;
    part_mode = PRODUCT_CASE;
    timing_check = 1'b1;
    file = $fopen("tests/cases/steps.txt", "r");
    if (file == 0) begin
      fail_now("cannot read tests/cases/steps.txt");
      return;
    end
    cases = 0;
    probes = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "case": void'($sscanf(line, "case %s", name));
        "slot": void'($sscanf(line, "slot %d", s));
        "amount": void'($sscanf(line, "amount %d", amount));
        "accumulator", "products": begin
          void'($sscanf(line, "%s 0x%h", keyword, value));
          state = (value == 0) ? 32'h9E37_79B9 : value;
          for (int q = 0; q < 2; q++)
            for (int k = 0; k < COEFFS; k++) begin
              state = xorshift32(state);
              if (keyword == "accumulator")
                image[q][k] = (value == 0) ? 32'd0 : state;
              else
                case_products[q][k] = (value == 0) ? 32'd0 : state;
            end
        end
        "set": begin
          void'($sscanf(line, "set %d %d 0x%h", p, j, value));
          image[p][j] = value;
        end
        "digits": begin
          void'($sscanf(line, "digits %d %d %d %d %d", p, j, d[0], d[1], d[2]));
          digits = {d[2][7:0], d[1][7:0], d[0][7:0]};
          if (decompose(step_difference(image[p][(j - amount % COEFFS + COEFFS) % COEFFS], image[p][j], negated(j, amount))) !== digits)
            report_error($sformatf("case %s: bench model digits of coefficient %0d of polynomial %0d differ from the reference model", name, j, p));
          probes++;
        end
        "digit_crc": void'($sscanf(line, "digit_crc 0x%h 0x%h", digit_crc[0], digit_crc[1]));
        "unload_crc": void'($sscanf(line, "unload_crc 0x%h", unload_crc));
        "end": begin
          say($sformatf("cases: %s, slot %0d, a = %0d", name, s, amount));
          run_case(name, s, amount, image, digit_crc, unload_crc);
          cases++;
        end
        default: report_error({"cases: unknown line ", line});
      endcase
    end
    $fclose(file);
    timing_check = 1'b0;
    if (cases == 0 || probes == 0)
      report_error("cases: no case read from tests/cases/steps.txt");
    say($sformatf("cases: %0d cases and %0d digit probes agree with the reference model", cases, probes));
    check_settled("cases");
  endtask

  // Directed scenarios from the stream and pipeline models

  task automatic load_and_wait(bit [SLOTS-1:0] mask);
    for (int i = 0; i < SLOTS; i++)
      if (mask[i] && sb_state[i] == SLOT_IDLE && ld_pending(i) == 0)
        push_load(i, 0, WORDS, IMAGE_RANDOM);
    for (int i = 0; i < SLOTS; i++)
      if (mask[i])
        `WAIT_UNTIL(slot_ready(i), 4000, "the scenario loads")
  endtask

  task automatic wait_steps(int count, int limit, string what);
    `WAIT_UNTIL(sb_steps >= count, limit, what)
  endtask

  // Beats 1 to 63 and 65 to 127 on consecutive cycles, one idle cycle before beat 64
  function automatic int spacing_errors(int s, string what);
    int errors;
    int gap;
    errors = 0;
    for (int b = 1; b < BEATS; b++) begin
      gap = dig_cycle[s][b] - dig_cycle[s][b - 1];
      if (gap != ((b == 64) ? 2 : 1)) begin
        if (errors == 0)
          report_error($sformatf("%s: slot %0d beat %0d follows beat %0d after %0d cycles", what, s, b, b - 1, gap));
        errors++;
      end
    end
    return errors;
  endfunction

  task automatic scenario_d3();
    int pairs [3][2] = '{'{-1, -1}, '{21, 1027}, '{0, 2047}};
    int amount [2];
    int steps;
    int beats;
    normal_traffic();
    part_latency = 400;
    load_and_wait(4'b0011);
    foreach (pairs[k]) begin
      for (int i = 0; i < 2; i++)
        amount[i] = (pairs[k][i] < 0) ? random_range(0, 2047) : pairs[k][i];
      wait_write_backs();
      steps = sb_steps;
      beats = beats_dig;
      push_rotation(0, amount[0], 1'b0);
      push_rotation(1, amount[1], 1'b0);
      `WAIT_UNTIL(beats_dig - beats >= 2 * BEATS, 1000, "D3 digits")
      if (spacing_errors(0, "D3") + spacing_errors(1, "D3") == 0)
        say($sformatf("D3: slots 0 and 1 (a = %0d, %0d) back to back, every beat on time, %0d cycles from slot 0 beat 127 to slot 1 beat 0",
                      amount[0], amount[1], dig_cycle[1][0] - dig_cycle[0][BEATS - 1]));
      wait_steps(steps + 2, 2000, "D3 products");
    end
  endtask

  task automatic scenario_p2();
    int steps;
    int span;
    normal_traffic();
    load_and_wait(4'b0100);
    for (int k = 0; k < 4; k++) begin
      part_latency = 16 + k;
      wait_write_backs();
      steps = sb_steps;
      push_rotation(2, random_range(0, 2047), 1'b0);
      wait_steps(steps + 1, 1000, "P2 products");
      span = prd_cycle[BEATS - 1] - prd_cycle[0] + 1;
      say($sformatf("P2: back-to-back train of 128 product beats taken in %0d cycles", span));
      if (span > BEATS + 1)
        report_error($sformatf("P2: a plain product train took %0d cycles, the parity rule allows one more than 128", span));
    end
  endtask

  task automatic scenario_p5();
    int holds [7] = '{1, 2, 3, 5, 8, 13, 40};
    int s;
    int steps;
    normal_traffic();
    part_latency = 16;
    load_and_wait(4'b1100);
    foreach (holds[k]) begin
      s = 2 + k % 2;
      wait_write_backs();
      steps = sb_steps;
      dig_hold = 1'b1;
      push_rotation(s, random_range(0, 2047), 1'b0);
      `WAIT_UNTIL(dig_valid && int'(dig_slot) == s, 200, "P5 first beat")
      wait_cycles(holds[k]);
      if (sb_count[s] != 0)
        report_error("P5: a beat was taken while dig_ready was low");
      dig_hold = 1'b0;
      say($sformatf("P5: slot %0d beat 0 held for %0d cycles or more at the port", s, holds[k]));
      wait_steps(steps + 1, 1000, "P5 step");
    end
  endtask

  task automatic scenario_p1();
    int steps;
    int beats;
    normal_traffic();
    part_latency = 16;
    load_and_wait(4'b0011);
    for (int k = 0; k < 2; k++) begin
      wait_write_backs();
      steps = sb_steps;
      beats = beats_dig;
      pulse_low_min = 12;
      pulse_wait = random_range(12, 16);
      dig_mode = DIG_PULSE;
      push_rotation(k, random_range(0, 2047), 1'b0);
      push_rotation(1 - k, random_range(0, 2047), 1'b0);
      `WAIT_UNTIL(beats_dig - beats >= 2 * BEATS, 9000, "P1 digits")
      dig_mode = DIG_ALWAYS;
      say($sformatf("P1: %0d beats of two back-to-back steps, each held 12 to 16 cycles at the port with one ready cycle between",
                    beats_dig - beats));
      wait_steps(steps + 2, 2000, "P1 products");
    end
  endtask

  task automatic scenario_s1();
    int gaps [4] = '{127, 126, 125, 124};
    int steps;
    int distance;
    normal_traffic();
    load_and_wait(4'b0001);
    for (int latency = 16; latency <= 17; latency++) begin
      foreach (gaps[k]) begin
        part_latency = latency;
        part_gap_beat = gaps[k];
        part_gap_cycles = 1;
        wait_write_backs();
        steps = sb_steps;
        push_rotation(0, random_range(0, 2047), 1'b0);
        push_rotation(0, random_range(0, 2047), 1'b0);
        wait_steps(steps + 1, 1000, "S1 first step");
        part_gap_beat = -1;
        if (prd_cycle[gaps[k]] - prd_cycle[gaps[k] - 1] < 2)
          report_error($sformatf("S1: no product gap before beat %0d", gaps[k]));
        `WAIT_UNTIL(sb_state[0] == SLOT_ROTATING && sb_count[0] > 0, 200, "S1 second step")
        distance = dig_cycle[0][0] - last_product_cycle[0];
        say($sformatf("S1: gap before product beat %0d, second step's first digit beat %0d cycles after the last product",
                      gaps[k], distance));
        if (distance < NEXT_STEP_MIN)
          report_error($sformatf("S1: second step's first digit beat %0d cycles after the first step's last product, at least %0d expected",
                                 distance, NEXT_STEP_MIN));
        wait_steps(steps + 2, 1000, "S1 second step");
      end
    end
  endtask

  task automatic scenario_s2();
    int latencies [2] = '{8, 60};
    int steps;
    int taken;
    normal_traffic();
    load_and_wait(4'b0011);
    foreach (latencies[k]) begin
      part_latency = latencies[k];
      wait_write_backs();
      steps = sb_steps;
      hold_slot = 1;
      hold_count = 2;
      push_rotation(0, random_range(0, 2047), 1'b0);
      push_rotation(1, random_range(0, 2047), 1'b0);
      `WAIT_UNTIL(dig_hold, 600, "S2 second beat of slot 1")
      taken = prd_while_dig_low;
      `WAIT_UNTIL(sb_state[0] == SLOT_UPDATED, 2000, "S2 products during the digit stall")
      taken = prd_while_dig_low - taken;
      say($sformatf("S2: dig_ready low after slot 1 beat %0d, %0d product beats of slot 0 taken meanwhile", sb_count[1] - 1, taken));
      if (taken != BEATS)
        report_error($sformatf("S2: %0d of slot 0's products taken while dig_ready was low", taken));
      if (sb_count[1] != 2)
        report_error($sformatf("S2: slot 1 sent %0d beats before the stall, expected 2", sb_count[1]));
      dig_hold = 1'b0;
      wait_steps(steps + 2, 2000, "S2 second step");
    end
  endtask

  task automatic scenario_s3();
    int steps;
    int exact;
    int gap;
    normal_traffic();
    load_and_wait(4'b1000);
    exact = 0;
    say("S3: a one-cycle product gap before each beat 1 to 127 in turn");
    for (int g = 1; g < BEATS; g++) begin
      part_latency = random_range(16, 19);
      part_gap_beat = g;
      part_gap_cycles = 1;
      steps = sb_steps;
      push_rotation(3, random_range(0, 2047), 1'b0);
      wait_steps(steps + 1, 1000, "S3 step");
      gap = prd_cycle[g] - prd_cycle[g - 1];
      if (gap < 2)
        report_error($sformatf("S3: product beat %0d taken %0d cycle after beat %0d", g, gap, g - 1));
      if (gap == 2 && (g == 1 || prd_cycle[g - 1] - prd_cycle[g - 2] == 1))
        exact++;
      if (g == 2 && gap == 2 && prd_cycle[1] - prd_cycle[0] == 1)
        say("S3: product beats 0 and 1 back to back, one idle cycle, then beat 2");
    end
    part_gap_beat = -1;
    say($sformatf("S3: %0d of 127 trains showed the single idle cycle right after two back-to-back beats", exact));
  endtask

  task automatic scenario_s4();
    int steps;
    int distance;
    normal_traffic();
    part_latency = 16;
    load_and_wait(4'b0011);
    for (int offset = -6; offset <= 6; offset++) begin
      wait_write_backs();
      steps = sb_steps;
      push_rotation(0, random_range(0, 2047), 1'b0);
      `WAIT_UNTIL(sb_state[0] == SLOT_ROTATING, 200, "S4 rotation of slot 0")
      if (offset < 0)
        `WAIT_UNTIL(sb_state[0] == SLOT_UPDATING && sb_product_beat >= BEATS + offset, 1000, "S4 product train")
      else begin
        `WAIT_UNTIL(sb_state[0] == SLOT_UPDATED, 1000, "S4 product train")
        wait_cycles(offset);
      end
      push_rotation(1, random_range(0, 2047), 1'b0);
      wait_steps(steps + 2, 2000, "S4 steps");
      distance = dig_cycle[1][0] - last_product_cycle[0];
      say($sformatf("S4: slot 1 rotation word sent at offset %0d to slot 0's last product, first beat %0d cycles after it", offset, distance));
    end
  endtask

  task automatic scenario_s5();
    int lead [5] = '{1, 2, 3, 5, 8};
    int steps;
    normal_traffic();
    part_latency = 16;
    load_and_wait(4'b0001);
    push_load(1, 0, WORDS, IMAGE_RANDOM);
    foreach (lead[k]) begin
      `WAIT_UNTIL(sb_state[1] == SLOT_LOADING && sb_count[1] >= WORDS - lead[k], 4000, "S5 load of slot 1")
      steps = sb_steps;
      ld_waiting_peak = 0;
      push_rotation(0, random_range(0, 2047), 1'b0);
      push_rotation(1, random_range(0, 2047), 1'b1);
      push_load(1, 0, WORDS, IMAGE_RANDOM);
      `WAIT_UNTIL(sb_state[1] == SLOT_LOADING && sb_steps >= steps + 2, 6000, "S5 unload and new load")
      say($sformatf("S5: slot 0 rotated as slot 1 took its last %0d load words, %0d words of the new load waited in the block",
                    lead[k], ld_waiting_peak));
    end
    `WAIT_UNTIL(slot_ready(1), 2000, "S5 last load")
  endtask

  task automatic scenario_p3_case(int unloading, int rotating, int amount, bit drops, output int unload_words);
    int steps;
    int words;
    normal_traffic();
    load_and_wait((4'b0001 << unloading) | (4'b0001 << rotating));
    wait_write_backs();
    part_latency = 16;
    ul_hold = 1'b1;
    steps = sb_steps;
    push_rotation(unloading, random_range(0, 2047), 1'b1);
    wait_steps(steps + 1, 1000, "P3 last step");
    wait_cycles(30);
    part_latency = 400;
    if (drops) begin
      drop_slot = rotating;
      drop_at = {9, 22, 31, 47, 58, 70, 83, 99, 110, 121};
    end
    push_rotation(rotating, amount, 1'b0);
    `WAIT_UNTIL(sb_state[rotating] == SLOT_ROTATING, 200, "P3 rotation")
    ul_hold = 1'b0;
    words = beats_ul;
    `WAIT_UNTIL(sb_state[rotating] == SLOT_AWAITING, 1000, "P3 digits")
    unload_words = beats_ul - words;
    if (drops && drop_at.size() != 0)
      report_error("P3: not every dig_ready drop was made");
    drop_slot = -1;
    wait_steps(steps + 2, 2000, "P3 products");
    `WAIT_UNTIL(sb_state[unloading] == SLOT_IDLE, 2000, "P3 unload")
  endtask

  task automatic scenario_p3();
    int amounts [2] = '{21, 1027};
    int quiet;
    int paused;
    foreach (amounts[k]) begin
      scenario_p3_case(2 * k, 2 * k + 1, amounts[k], 1'b0, quiet);
      scenario_p3_case(2 * k, 2 * k + 1, amounts[k], 1'b1, paused);
      say($sformatf("P3: a = %0d, unload words taken during the rotation: %0d with ten one-cycle dig_ready drops, %0d without",
                    amounts[k], paused, quiet));
      if (paused <= quiet)
        report_error("P3: the unload took no paused rotation cycle");
    end
  endtask

  task automatic scenario_p4();
    int stalled;
    normal_traffic();
    part_latency = 16;
    load_and_wait(4'b0001);
    dig_hold = 1'b1;
    push_rotation(0, random_range(0, 2047), 1'b0);
    `WAIT_UNTIL(dig_valid, 200, "P4 first beat")
    wait_cycles(40);
    stalled = sb_count[0];
    if (stalled != 0)
      report_error("P4: a beat was taken while dig_ready was low");
    say("P4: digit stream stalled with the pipeline full, rst_n for 64 ns");
    fork
      reset_pulse(1'b1, 1'b0, 64.0);
      begin
        `WAIT_UNTIL(clk_reset, 20, "the reset register")
        dig_hold = 1'b0;
      end
    join
    `WAIT_UNTIL(!clk_reset, 20, "the end of the reset")
    first_beat_slot = -1;
    first_beat_index = -1;
    watch_first_beat = 1'b1;
    load_and_wait(4'b0100);
    push_rotation(2, random_range(0, 2047), 1'b0);
    `WAIT_UNTIL(!watch_first_beat, 600, "the first digit beat after the reset")
    say($sformatf("P4: first digit beat after the reset is slot %0d beat %0d", first_beat_slot, first_beat_index));
    if (first_beat_slot != 2 || first_beat_index != 0)
      report_error($sformatf("P4: first digit beat after the reset is slot %0d beat %0d, expected slot 2 beat 0",
                             first_beat_slot, first_beat_index));
  endtask

  task automatic test_scenarios();
    say("scenarios: D3, two steps back to back without contention");
    scenario_d3();
    say("scenarios: P2, plain product trains");
    scenario_p2();
    say("scenarios: P5, dig_ready low from the first beat");
    scenario_p5();
    say("scenarios: P1, long digit stalls over two back-to-back steps");
    scenario_p1();
    settle(20000);
    say("scenarios: S1, two steps of one slot with a product gap before the last beats");
    scenario_s1();
    say("scenarios: S2, digit stall until the older step's products drain");
    scenario_s2();
    say("scenarios: S3, product gap swept over a train");
    scenario_s3();
    say("scenarios: S4, rotation eligible in the write-back tail");
    scenario_s4();
    settle(20000);
    say("scenarios: S5, new load behind a last rotation word");
    scenario_s5();
    settle(20000);
    say("scenarios: P3, unload in the cycles of a paused rotation");
    scenario_p3();
    settle(20000);
    check_settled("scenarios before the reset");
    say("scenarios: P4, minimum reset over a stalled pipeline");
    scenario_p4();
    settle(20000);
    check_settled("scenarios");
  endtask

  // Run
  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 40));
    cfg_phase_ns = 0.05 + 3.9 * (random32() % 10000) / 10000.0;
    case (test_name)
      "workload": watchdog_cycles = 45000;
      "backpressure": watchdog_cycles = 60000;
      "reset_min": watchdog_cycles = 120000;
      "scenarios": watchdog_cycles = 200000;
      default: watchdog_cycles = 60000;
    endcase
    watchdog_ns = watchdog_cycles * period_ns * 1.2 + 1000.0;
    $display("[0] bru_tb: test %s seed %0d clk %.4f ns cfg_clk %.1f ns phase %.3f ns", test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns);
    setup_done = 1'b1;
    fork
      begin
        #(watchdog_ns);
        fail_now("watchdog: simulation time exceeded");
        end_run();
      end
    join_none

    // Assert both resets from time zero and release them apart
    #(100.0 + random_range(0, 40));
    while (!clear_of_clk($realtime))
      #0.013;
    rst_n = 1'b1;
    #(random_range(1, 30) * 1.0);
    while (!clear_of_cfg_clk($realtime))
      #0.013;
    cfg_rst_n = 1'b1;
    `WAIT_UNTIL(judged && !clk_reset && cfg_judged && !cfg_reset, 100, "the end of the first reset")
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "amounts": test_amounts();
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "overwrite": test_overwrite();
      "cases": test_cases();
      "scenarios": test_scenarios();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    // Every slot must end idle with nothing in flight
    wait_cycles(20);
    if (!all_idle() || prd_valid || dig_valid || ul_valid)
      report_error("traffic left over at the end of the run");
    say($sformatf("%s: %0d steps, %0d tag mismatches injected", test_name, sb_steps, tag_mismatches));
    end_run();
  end

endmodule
