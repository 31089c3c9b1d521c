// Register port unit testbench

`timescale 1ns/1fs

module reg_port_tb;

  localparam real CLK_HALF = 0.43475;
  localparam real CFG_HALF = 2.0;
  localparam real RESET_NS = 64.0;
  localparam int  MAX_PULSES = 100000;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst;
  logic cfg_rst;

  // Host side
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // Crossing
  logic        request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  // Register file side
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [2:0]  slot_state [4];
  logic [2:0]  outstanding = '0;
  logic        error_tag = 1'b0;
  logic        error_reserved = 1'b0;
  logic        step_done = 1'b0;

  bru_reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .test_mode (1'b0),
    .reset     (rst)
  );

  bru_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode (1'b0),
    .reset     (cfg_rst)
  );

  bru_reg_cfg u_cfg (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .acknowledge(acknowledge),
    .read_data  (read_data)
  );

  bru_reg_clk u_clk (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .access      (access),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  bru_registers u_registers (
    .clk           (clk),
    .rst           (rst),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .slot_state    (slot_state),
    .outstanding   (outstanding),
    .error_tag     (error_tag),
    .error_reserved(error_reserved),
    .step_done     (step_done)
  );

  int unsigned seed = 1;
  int          errors = 0;
  int          accesses = 0;
  real         clk_phase;
  real         cfg_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("reg_port seed %0d", seed);
    void'($urandom(seed));
    clk_phase = real'($urandom % 8695) / 10000.0;
    cfg_phase = real'($urandom % 40000) / 10000.0;
    $display("clock phases: clk %.4f ns, cfg_clk %.4f ns", clk_phase, cfg_phase);
  end

  initial begin
    #0.0001;
    #(clk_phase);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #0.0001;
    #(cfg_phase);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // Register file reference model
  logic [2:0]  model_error = '0;
  logic [31:0] model_steps = '0;
  logic [31:0] model_scratch = '0;
  int          pulse_count = 0;
  logic [31:0] pulse_value [MAX_PULSES];
  realtime     pulse_time [MAX_PULSES];
  realtime     clk_reset_end = 0.0;
  logic        last_rst = 1'b1;

  function automatic logic [31:0] status_word();
    return {13'd0, outstanding, 1'b0, slot_state[3], 1'b0, slot_state[2], 1'b0, slot_state[1], 1'b0, slot_state[0]};
  endfunction

  always @(posedge clk) begin
    logic [31:0] value;
    logic [2:0]  set;
    logic [2:0]  clear;
    if (last_rst && !rst) begin
      clk_reset_end = $realtime;
    end
    last_rst = rst;
    if (rst) begin
      model_error = '0;
      model_steps = '0;
      model_scratch = '0;
    end else begin
      set = {1'b0, error_reserved, error_tag};
      clear = '0;
      if (access) begin
        case (access_addr)
          8'h00: value = 32'h0001_0410;
          8'h01: value = status_word();
          8'h02: value = {29'd0, model_error};
          8'h03: value = model_steps;
          8'h04: value = model_scratch;
          default: begin
            value = '0;
            set[2] = 1'b1;
          end
        endcase
        if (access_rdata !== value) begin
          $display("ERROR %.3f ns: register %0h reads %h, expected %h", $realtime, access_addr, access_rdata, value);
          errors++;
        end
        pulse_value[pulse_count] = value;
        pulse_time[pulse_count] = $realtime;
        pulse_count++;
        if (access_write && access_addr == 8'h02) begin
          clear = access_wdata[2:0];
        end
        if (access_write && access_addr == 8'h04) begin
          model_scratch = access_wdata;
        end
      end
      model_error = (model_error & ~clear) | set;
      if (step_done) begin
        model_steps = model_steps + 1;
      end
    end
  end

  // Drive status and event inputs
  // A clear of ERROR is sometimes met by a new event in the same cycle.
  int event_percent = 3;
  initial begin
    for (int i = 0; i < 4; i++) begin
      slot_state[i] = 3'd0;
    end
  end

  always @(negedge clk) begin
    step_done = ($urandom % 100) < event_percent;
    error_tag = ($urandom % 100) < event_percent;
    error_reserved = ($urandom % 100) < event_percent;
    if (access && access_write && access_addr == 8'h02 && ($urandom % 2)) begin
      error_tag = 1'b1;
      error_reserved = 1'b1;
    end
  end

  task automatic set_status();
    for (int i = 0; i < 4; i++) begin
      slot_state[i] = 3'($urandom % 7);
    end
    outstanding = 3'($urandom % 5);
  endtask

  // Host bookkeeping
  int  access_start;
  int  access_ack;
  int  access_mode;
  bit  access_acked;
  bit  access_write_flag;
  logic [31:0] access_data;
  bit  host_abort = 1'b0;
  bit  ack_forbidden = 1'b0;
  int  cfg_low_edges = 0;
  realtime clk_reset_start = 0.0;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_CLK_RESET = 1;
  localparam int MODE_CFG_RESET = 2;
  localparam int MODE_BOTH_RESET = 3;

  // Watch reg_ack while cfg_rst_n holds
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      if (cfg_low_edges >= 3) begin
        ack_forbidden = 1'b1;
      end
    end else begin
      cfg_low_edges = 0;
    end
    if (ack_forbidden && reg_ack === 1'b1) begin
      $display("ERROR %.3f ns: reg_ack high after cfg_rst_n took effect", $realtime);
      errors++;
    end
  end

  int outcome [4][3];

  // Judge the access that has just ended
  task automatic judge_previous();
    int total;
    int after_reset;
    int kind;
    if (access_start < 0) begin
      return;
    end
    total = pulse_count - access_start;
    after_reset = 0;
    for (int i = access_start; i < pulse_count; i++) begin
      if (pulse_time[i] > clk_reset_end && clk_reset_end > clk_reset_start && access_mode == MODE_CLK_RESET) begin
        after_reset++;
      end
    end
    if (access_acked && pulse_count != access_ack) begin
      $display("ERROR access %0d: performed again after it was acknowledged", accesses);
      errors++;
    end
    if (access_acked && (access_ack == access_start)) begin
      $display("ERROR access %0d: acknowledged without being performed", accesses);
      errors++;
    end
    if (access_acked && access_ack > access_start && access_data !== pulse_value[access_ack - 1]) begin
      $display("ERROR access %0d: returned %h, performed as %h", accesses, access_data, pulse_value[access_ack - 1]);
      errors++;
    end
    if (access_mode == MODE_CLK_RESET) begin
      kind = (after_reset == 0) ? 0 : total - after_reset + 1;
    end else begin
      kind = (total == 0) ? 0 : (access_acked ? 2 : 1);
    end
    if (access_mode != MODE_NORMAL && kind >= 0 && kind < 3) begin
      outcome[access_mode][kind]++;
    end
    case (access_mode)
      MODE_NORMAL: begin
        if (!access_acked || total != 1) begin
          $display("ERROR access %0d: acked %0d, performed %0d times", accesses, access_acked, total);
          errors++;
        end
      end
      MODE_CLK_RESET: begin
        if (!access_acked || after_reset > 1 || (total - after_reset) > 1 || total < 1) begin
          $display("ERROR access %0d (rst_n): acked %0d, performed %0d times, %0d after the reset",
                   accesses, access_acked, total, after_reset);
          errors++;
        end
      end
      default: begin
        if (total > 1) begin
          $display("ERROR access %0d (cfg_rst_n): performed %0d times", accesses, total);
          errors++;
        end
      end
    endcase
  endtask

  // Run one host access
  task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int mode);
    int waited;
    int edges_after_abort;
    judge_previous();
    accesses++;
    access_mode = mode;
    access_acked = 1'b0;
    access_write_flag = write;
    ack_forbidden = 1'b0;
    host_abort = 1'b0;
    @(posedge cfg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    access_start = pulse_count;
    access_ack = pulse_count;
    waited = 0;
    edges_after_abort = 0;
    forever begin
      @(posedge cfg_clk);
      if (reg_ack === 1'b1) begin
        access_acked = 1'b1;
        access_data = reg_rdata;
        access_ack = pulse_count;
        break;
      end
      if (host_abort) begin
        edges_after_abort++;
        if (edges_after_abort >= 2) begin
          break;
        end
      end
      waited++;
      if (waited > 1000) begin
        $display("ERROR access %0d: no acknowledge", accesses);
        errors++;
        break;
      end
    end
    #0.1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      #0.1;
    end
    wait (cfg_rst_n === 1'b1 && !host_abort);
  endtask

  function automatic logic [7:0] random_addr();
    int pick = $urandom % 8;
    if (pick < 5) begin
      return 8'(pick);
    end
    return 8'(5 + ($urandom % 251));
  endfunction

  task automatic random_access(input int mode);
    logic [7:0] addr = random_addr();
    logic write = $urandom % 2;
    logic [31:0] wdata = $urandom;
    if (addr == 8'h02 && ($urandom % 2)) begin
      wdata = 32'($urandom % 8);
    end
    host_access(write, addr, wdata, mode);
  endtask

  // Reset one domain a given number of cycles into an access
  task automatic clk_reset_at(int offset);
    fork
      random_scratch_access(MODE_CLK_RESET);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk);
        #0.1;
        clk_reset_start = $realtime;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic cfg_reset_at(int offset, bit both);
    fork
      random_scratch_access(both ? MODE_BOTH_RESET : MODE_CFG_RESET);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge cfg_clk);
        #0.1;
        host_abort = 1'b1;
        reg_req = 1'b0;
        cfg_rst_n = 1'b0;
        if (both) begin
          clk_reset_start = $realtime;
          rst_n = 1'b0;
        end
        #(RESET_NS);
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        host_abort = 1'b0;
      end
    join
  endtask

  task automatic random_scratch_access(input int mode);
    logic [7:0] addr = ($urandom % 4 == 0) ? random_addr() : 8'h04;
    host_access($urandom % 2, addr, $urandom, mode);
  endtask

  // Start an access right at the end of a reset
  task automatic access_after_clk_reset(int cfg_edges);
    @(posedge cfg_clk);
    #0.1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (cfg_edges) @(posedge cfg_clk);
    random_scratch_access(MODE_NORMAL);
  endtask

  task automatic access_after_cfg_reset(int cfg_edges);
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    repeat (cfg_edges) @(posedge cfg_clk);
    random_scratch_access(MODE_NORMAL);
  endtask

  int start_errors;

  task automatic report(string name);
    if (errors == start_errors) begin
      $display("  %s: ok", name);
    end else begin
      $display("  %s: %0d errors", name, errors - start_errors);
    end
    start_errors = errors;
  endtask

  initial begin
    access_start = -1;
    start_errors = 0;
    #100;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #20;

    // Check fixed values
    host_access(1'b0, 8'h00, 32'h0, MODE_NORMAL);
    if (access_data !== 32'h0001_0410) begin
      $display("ERROR ID reads %h", access_data);
      errors++;
    end
    host_access(1'b1, 8'h04, 32'hdead_beef, MODE_NORMAL);
    host_access(1'b0, 8'h04, 32'h0, MODE_NORMAL);
    if (access_data !== 32'hdead_beef) begin
      $display("ERROR SCRATCH reads %h", access_data);
      errors++;
    end
    host_access(1'b1, 8'h80, 32'hffff_ffff, MODE_NORMAL);
    host_access(1'b0, 8'h80, 32'h0, MODE_NORMAL);
    if (access_data !== 32'h0) begin
      $display("ERROR unmapped address reads %h", access_data);
      errors++;
    end
    host_access(1'b0, 8'h02, 32'h0, MODE_NORMAL);
    if (access_data[2] !== 1'b1) begin
      $display("ERROR unmapped access left ERROR bit 2 clear");
      errors++;
    end
    report("fixed registers");

    // Run random accesses
    for (int i = 0; i < 300; i++) begin
      if (i % 20 == 0) begin
        set_status();
      end
      random_access(MODE_NORMAL);
    end
    report("random accesses");

    // Reset the compute side at each cycle of an access
    for (int offset = 0; offset < 48; offset++) begin
      host_access(1'b1, 8'h04, $urandom, MODE_NORMAL);
      clk_reset_at(offset);
    end
    report("rst_n during an access");

    // Reset the configuration side at each cycle of an access
    for (int offset = 0; offset < 12; offset++) begin
      host_access(1'b1, 8'h04, $urandom, MODE_NORMAL);
      cfg_reset_at(offset, 1'b0);
    end
    report("cfg_rst_n during an access");

    // Reset both sides together
    for (int offset = 0; offset < 12; offset++) begin
      host_access(1'b1, 8'h04, $urandom, MODE_NORMAL);
      cfg_reset_at(offset, 1'b1);
    end
    report("both resets during an access");

    // Access in the first cycles after a reset
    for (int edges = 0; edges < 4; edges++) begin
      access_after_clk_reset(edges);
      access_after_cfg_reset(edges);
    end
    report("access right after a reset");

    for (int i = 0; i < 50; i++) begin
      random_access(MODE_NORMAL);
    end
    judge_previous();
    report("random accesses after the resets");

    $display("rst_n outcomes: %0d before the reset, %0d after it, %0d before and again after",
             outcome[MODE_CLK_RESET][0], outcome[MODE_CLK_RESET][1], outcome[MODE_CLK_RESET][2]);
    for (int mode = MODE_CFG_RESET; mode <= MODE_BOTH_RESET; mode++) begin
      $display("%s outcomes: %0d not performed, %0d performed without acknowledge, %0d acknowledged",
               (mode == MODE_CFG_RESET) ? "cfg_rst_n" : "both resets",
               outcome[mode][0], outcome[mode][1], outcome[mode][2]);
    end
    if (errors == 0) begin
      $display("PASS reg_port: %0d accesses, %0d performed", accesses, pulse_count);
    end else begin
      $display("FAIL reg_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL reg_port: watchdog");
    $finish;
  end

endmodule
