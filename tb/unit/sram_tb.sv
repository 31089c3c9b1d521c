// Store macro unit testbench

`timescale 1ns/1ps

module sram_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   row = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;
  logic [127:0] expected [256];
  int           errors = 0;
  int unsigned  seed = 1;
  logic [7:0]   address;

  bru_sram dut (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .row       (row),
    .write_data(write_data),
    .read_data (read_data)
  );

  always #0.5 clk = ~clk;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive one cycle of the macro
  task automatic cycle(logic en, logic we, logic [7:0] address, logic [127:0] data);
    enable = en;
    write = we;
    row = address;
    write_data = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic check_read(logic [7:0] address, string name);
    cycle(1'b1, 1'b0, address, random_word());
    if (read_data !== expected[address]) begin
      $display("ERROR %s: row %0d reads %h, expected %h", name, address, read_data, expected[address]);
      errors++;
    end
  endtask

  task automatic check_lost(string name);
    if (read_data !== {128{1'bx}}) begin
      $display("ERROR %s: read data kept after a cycle without a read (%h)", name, read_data);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("sram seed %0d", seed);
    void'($urandom(seed));

    // Fill every row with ones, then overwrite with fewer ones
    for (int r = 0; r < 256; r++) begin
      expected[r] = '1;
      cycle(1'b1, 1'b1, 8'(r), expected[r]);
    end
    for (int r = 0; r < 256; r++) begin
      expected[r] = {32'(r), 32'h0, 32'h1, 32'h8000_0000};
      cycle(1'b1, 1'b1, 8'(r), expected[r]);
    end
    for (int r = 0; r < 256; r++) begin
      check_read(8'(r), "overwrite");
    end
    $display("overwrite: done");

    // Lose the output after idle and write cycles
    check_read(8'd7, "idle");
    cycle(1'b0, 1'b0, 8'd7, '0);
    check_lost("idle cycle");
    check_read(8'd9, "write");
    expected[10] = random_word();
    cycle(1'b1, 1'b1, 8'd10, expected[10]);
    check_lost("write cycle");
    check_read(8'd10, "write");
    $display("output loss: done");

    // Mix random reads, writes and idle cycles
    for (int i = 0; i < 5000; i++) begin
      address = 8'($urandom);
      case ($urandom % 3)
        0: begin
          expected[address] = random_word();
          cycle(1'b1, 1'b1, address, expected[address]);
          check_lost("random write");
        end
        1: check_read(address, "random read");
        default: begin
          cycle(1'b0, $urandom % 2, address, random_word());
          check_lost("random idle");
        end
      endcase
    end
    $display("random traffic: done");

    if (errors == 0) begin
      $display("PASS sram");
    end else begin
      $display("FAIL sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
