// Stream input unit testbench

`timescale 1ns/1ps

module stream_in_tb;

  localparam int WIDTH = 16;
  localparam int WORDS = 2000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             port_valid = 1'b0;
  logic             port_ready;
  logic [WIDTH-1:0] port_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  int unsigned seed = 1;
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          cycles = 0;
  logic        last_out_valid = 1'b0;
  logic [WIDTH-1:0] last_out_data = '0;
  logic        last_out_ready = 1'b0;

  bru_stream_in #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .rst       (rst),
    .port_valid(port_valid),
    .port_ready(port_ready),
    .port_data (port_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Drive the producer and the consumer after each edge
  task automatic drive();
    if (port_valid && port_ready) begin
      sent++;
    end
    if (out_valid && out_ready) begin
      if (out_data !== WIDTH'(received)) begin
        $display("ERROR word %0d arrived as %0d", received, out_data);
        errors++;
      end
      received++;
    end
    last_out_valid = out_valid;
    last_out_data = out_data;
    last_out_ready = out_ready;
    @(posedge clk);
    #0.1;
    if (last_out_valid && !last_out_ready && (!out_valid || out_data !== last_out_data)) begin
      $display("ERROR out_valid or out_data changed before the transfer");
      errors++;
    end
    if (!port_valid || port_ready) begin
      port_valid = (sent < WORDS) && chance(valid_percent);
    end
    if (port_valid) begin
      port_data = WIDTH'(sent);
    end
    out_ready = chance(ready_percent);
  endtask

  // Run one traffic pattern to completion
  task automatic run(string name, int valid_pct, int ready_pct, int limit);
    int start;
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    sent = 0;
    received = 0;
    rst = 1'b1;
    port_valid = 1'b0;
    out_ready = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    if (port_ready !== 1'b0 || out_valid !== 1'b0) begin
      $display("ERROR %s: port_ready or out_valid high in reset", name);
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

  always @(posedge clk) begin
    cycles++;
  end

  // Check the reset in mid-traffic
  task automatic run_reset(string name);
    valid_percent = 70;
    ready_percent = 50;
    sent = 0;
    received = 0;
    rst = 1'b0;
    repeat (50) drive();
    rst = 1'b1;
    port_valid = 1'b0;
    @(posedge clk);
    #0.1;
    if (port_ready !== 1'b0) begin
      $display("ERROR %s: port_ready high in reset", name);
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (out_valid !== 1'b0 || port_ready !== 1'b0) begin
      $display("ERROR %s: entries survived the reset", name);
      errors++;
    end
    rst = 1'b0;
    #0.1;
    if (port_ready !== 1'b1) begin
      $display("ERROR %s: port_ready low in the first cycle after reset", name);
      errors++;
    end
    sent = 0;
    received = 0;
    while (received < 200) begin
      drive();
    end
    $display("%s: traffic resumed after reset", name);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("stream_in seed %0d", seed);
    void'($urandom(seed));
    run("full rate", 100, 100, WORDS + 4);
    run("random valid", 40, 100, 0);
    run("random ready", 100, 40, 0);
    run("random both", 60, 60, 0);
    run("slow consumer", 100, 10, 0);
    run_reset("reset");
    if (errors == 0) begin
      $display("PASS stream_in");
    end else begin
      $display("FAIL stream_in: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL stream_in: watchdog");
    $finish;
  end

endmodule
