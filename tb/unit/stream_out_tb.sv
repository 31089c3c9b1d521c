// Stream output unit testbench

`timescale 1ns/1ps

module stream_out_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 4;
  localparam int WORDS = 2000;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_valid = 1'b0;
  logic [WIDTH-1:0]      in_data = '0;
  logic [COUNT_BITS-1:0] count;
  logic                  port_valid;
  logic                  port_ready = 1'b0;
  logic [WIDTH-1:0]      port_data;

  int unsigned seed = 1;
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          cycles = 0;
  bit          eager = 1'b0;
  bit          overfill = 1'b0;
  logic             last_valid = 1'b0;
  logic             last_ready = 1'b0;
  logic [WIDTH-1:0] last_data = '0;

  bru_stream_out #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .count     (count),
    .port_valid(port_valid),
    .port_ready(port_ready),
    .port_data (port_data)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycles++;
  end

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Account for this cycle, then drive the next one
  task automatic drive();
    logic room;
    if (in_valid) begin
      sent++;
    end
    if (port_valid && port_ready) begin
      if (port_data !== WIDTH'(received)) begin
        $display("ERROR word %0d left as %0d", received, port_data);
        errors++;
      end
      received++;
    end
    last_valid = port_valid;
    last_ready = port_ready;
    last_data = port_data;
    @(posedge clk);
    #0.1;
    if (last_valid && !last_ready && (!port_valid || port_data !== last_data)) begin
      $display("ERROR port_valid or port_data changed before the transfer");
      errors++;
    end
    if (int'(count) != sent - received) begin
      $display("ERROR count %0d, held %0d", count, sent - received);
      errors++;
    end
    port_ready = chance(ready_percent);
    #0.1;
    room = int'(count) < DEPTH + 1;
    if (eager) begin
      room = room || (port_valid && port_ready);
    end
    if (overfill) begin
      room = 1'b1;
    end
    in_valid = room && (sent < WORDS) && chance(valid_percent);
    in_data = WIDTH'(sent);
  endtask

  // Run one traffic pattern to completion
  task automatic run(string name, int valid_pct, int ready_pct, int limit);
    int start;
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    sent = 0;
    received = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    port_ready = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    if (port_valid !== 1'b0 || count !== '0) begin
      $display("ERROR %s: port_valid high or count not zero in reset", name);
      errors++;
    end
    rst = 1'b0;
    start = cycles;
    while (received < WORDS && cycles - start < 20 * WORDS) begin
      drive();
    end
    if (received != WORDS || sent != WORDS) begin
      $display("ERROR %s: sent %0d, received %0d", name, sent, received);
      errors++;
    end
    if (limit > 0 && cycles - start > limit) begin
      $display("ERROR %s: %0d words took %0d cycles, limit %0d", name, WORDS, cycles - start, limit);
      errors++;
    end
    $display("%s: %0d words in %0d cycles", name, received, cycles - start);
  endtask

  // Check the reset in mid-traffic
  task automatic run_reset(string name);
    valid_percent = 90;
    ready_percent = 30;
    sent = 0;
    received = 0;
    repeat (60) drive();
    rst = 1'b1;
    in_valid = 1'b0;
    #0.1;
    if (port_valid !== 1'b0) begin
      $display("ERROR %s: port_valid high in reset", name);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (count !== '0) begin
      $display("ERROR %s: count %0d after reset", name, count);
      errors++;
    end
    rst = 1'b0;
    sent = 0;
    received = 0;
    while (received < 200) begin
      drive();
    end
    $display("%s: traffic resumed after reset", name);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    overfill = $test$plusargs("overfill");
    $display("stream_out seed %0d", seed);
    void'($urandom(seed));
    run("full rate", 100, 100, WORDS + 4);
    run("random valid", 40, 100, 0);
    run("random ready", 100, 40, 0);
    run("random both", 60, 60, 0);
    run("stalled port", 100, 10, 0);
    eager = 1'b1;
    run("push on leave", 100, 50, 0);
    run_reset("reset");
    if (errors == 0) begin
      $display("PASS stream_out");
    end else begin
      $display("FAIL stream_out: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL stream_out: watchdog");
    $finish;
  end

endmodule
