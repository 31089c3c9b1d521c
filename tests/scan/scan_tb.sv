// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam real APPLY = 2.0;
  localparam real STROBE = 8.0;
  localparam int  MARGIN = 32;
  localparam int  MAX_CYCLES = 16384;
  localparam int  REPORT_LIMIT = 4;

  // Shift mode from the tester
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Functional inputs held low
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

  bru dut (.*);

  logic applied [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   lengths [CHAINS];
  int   flops;
  int   longest;
  int   alternating_bits;
  int   random_bits;
  int   cycles;
  int   passed = 0;
  int   failed = 0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Find the shift delay at which the random part reappears, 0 if none does
  function automatic int find_length(int chain);
    bit match;
    for (int length = 1; alternating_bits + random_bits + length <= cycles; length++) begin
      match = 1'b1;
      for (int t = alternating_bits; t < alternating_bits + random_bits && match; t++) begin
        match = observed[chain][t + length] === (applied[chain][t] ^ length[0]);
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic check(string name, bit condition, string detail);
    if (condition) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    int total;
    int shortest;
    int most;
    int found;
    int length;
    int wrong;
    int first_wrong;
    string seen;
    string polarity;
    string where;

    // Size the patterns from the number of scan flip-flops
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("FAIL setup: give +flops=N, the number of scan flip-flops");
      $display("0 passed, 1 failed");
      $finish;
    end
    longest = (flops + CHAINS - 1) / CHAINS;
    alternating_bits = longest + MARGIN;
    random_bits = longest + MARGIN;
    cycles = alternating_bits + random_bits + 2 * longest;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL setup: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("scan: %0d flip-flops, %0d chains, longest expected %0d, %0d alternating and %0d random bits, %0d cycles",
             flops, CHAINS, longest, alternating_bits, random_bits, cycles);

    // Draw the patterns, alternating first, then random from a seed of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < alternating_bits) begin
          applied[chain][t] = t[0] ^ chain[0];
        end else begin
          state[chain] = next_random(state[chain]);
          applied[chain][t] = state[chain][31];
        end
      end
    end

    // Open every clock gate in the low phase before the first edge
    #(PERIOD);

    // Shift, applying each bit after a rising edge and strobing before the next
    for (int t = 0; t < cycles; t++) begin
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(APPLY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied[chain][t];
      end
      #(PERIOD / 2 - APPLY);
      clk = 1'b0;
      cfg_clk = 1'b0;
      #(STROBE - PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      #(PERIOD - STROBE);
      if (t % 1000 == 999) begin
        $display("scan: %0d cycles shifted", t + 1);
        $fflush;
      end
    end

    // Check each chain against its own pattern
    // A bit applied in cycle t is strobed in cycle t + L after L flip-flops, each of which inverts it.
    total = 0;
    shortest = cycles;
    found = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = find_length(chain);
      wrong = 0;
      first_wrong = -1;
      lengths[chain] = length;
      if (length == 0) begin
        seen = "";
        for (int t = cycles - REPORT_LIMIT; t < cycles; t++) begin
          seen = {seen, $sformatf("%b", observed[chain][t])};
        end
        check($sformatf("chain %0d", chain), 1'b0,
              $sformatf("its random pattern never reaches scan_out[%0d] within %0d cycles (last bits %s)",
                        chain, cycles - alternating_bits - random_bits, seen));
        continue;
      end
      for (int t = length; t < cycles; t++) begin
        if (observed[chain][t] !== (applied[chain][t - length] ^ length[0])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end
      polarity = "not inverted";
      if (length[0]) begin
        polarity = "inverted";
      end
      where = "";
      if (wrong > 0) begin
        where = $sformatf(" from cycle %0d", first_wrong);
      end
      check($sformatf("chain %0d", chain), wrong == 0,
            $sformatf("%0d flip-flops, %s at scan_out[%0d], %0d of %0d bits wrong%s", length, polarity, chain,
                      wrong, cycles - length, where));
      total += length;
      shortest = length < shortest ? length : shortest;
      found++;
    end

    // Check that the chains hold every scan flip-flop and are balanced
    if (found == CHAINS) begin
      most = 0;
      foreach (lengths[chain]) begin
        most = lengths[chain] > most ? lengths[chain] : most;
      end
      check("coverage", total == flops, $sformatf("%0d flip-flops shifted of %0d in the netlist", total, flops));
      check("balance", most - shortest <= 1, $sformatf("chains of %0d to %0d flip-flops", shortest, most));
    end else begin
      check("coverage", 1'b0, $sformatf("%0d of %0d chains shift", found, CHAINS));
      check("balance", 1'b0, "not judged while a chain is broken");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
