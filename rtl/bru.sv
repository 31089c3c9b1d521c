// Gianfarrow-BRU blind-rotation engine

module bru
  import bru_pkg::*;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  output logic         dig_valid,
  input  logic         dig_ready,
  output logic [DIG_BITS-1:0] dig_data,
  output logic [1:0]   dig_slot,
  output logic         dig_last,
  input  logic         prd_valid,
  output logic         prd_ready,
  input  logic [PRD_BITS-1:0] prd_data,
  input  logic [1:0]   prd_slot,
  input  logic         prd_last,
  input  logic         rot_valid,
  output logic         rot_ready,
  input  logic [15:0]  rot_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [WORD_BITS-1:0] ld_data,
  input  logic [1:0]   ld_slot,
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [WORD_BITS-1:0] ul_data,
  output logic [1:0]   ul_slot,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Digit skid buffer
  // Four entries and the port register. A rotation beat issues only at a count of 1 or
  // less, because three beats can be pushed between the issue decision and the count that
  // sets the advance of the beat's stage X (cycles d, d + 1 and d + 2 after a decision in
  // cycle d), while the port register holds the one beat in flight at full rate.
  localparam int DIGIT_DEPTH = 4;

  // Unload buffer
  // Four entries, counted against the three reads between issue and push, so unload words
  // leave one a cycle while ul_ready is high.
  localparam int UNLOAD_DEPTH = 4;

  logic         rst;
  logic         cfg_rst;

  // Input buffer heads
  logic         rotation_valid;
  logic [15:0]  rotation_word;
  logic         rotation_pop;
  logic         load_valid;
  logic [129:0] load_word;
  logic         load_pop;
  logic         product_valid;
  logic [514:0] product_word;
  logic         product_pop;
  logic         product_open;
  logic         product_port_ready;

  // Output buffers
  logic         digit_push;
  logic [386:0] digit_word;
  logic [2:0]   digit_count;
  logic         digit_room;
  logic         contention;
  logic [386:0] digit_port;
  logic         unload_push;
  logic [130:0] unload_word;
  logic [2:0]   unload_count;
  logic [130:0] unload_port;
  logic [1:0]   unload_in_flight;

  // Slot status
  logic [2:0]   slot_state [4];
  logic [2:0]   outstanding;
  logic [1:0]   update_slot;
  logic         unload_waiting;
  logic [1:0]   unload_slot;
  logic         step_done;

  // Issue
  logic         rotate_start;
  logic [7:0]   rotate_shift;
  logic         rotate_issue;
  logic         rotate_prologue;
  logic         rotate_half;
  logic [5:0]   rotate_beat;
  logic [2:0]   rotate_base;
  logic [9:0]   rotate_amount;
  logic         rotate_negate;
  logic [1:0]   rotate_slot;
  logic         rotate_final;
  logic         update_issue;
  logic         update_half;
  logic [7:0]   update_row;
  logic         update_final;
  logic         load_issue;
  logic [2:0]   load_macro;
  logic [7:0]   load_row;
  logic         load_first;
  logic         load_done;
  logic         unload_issue;
  logic [2:0]   unload_macro;
  logic [7:0]   unload_row;
  logic         unload_final;
  logic [1:0]   accept_slot;
  logic         accept_last;
  logic         error_reserved;
  logic         error_tag;

  // Store and write-back
  logic [127:0] read_data [8];
  logic         write_valid;
  logic         write_half;
  logic [7:0]   write_row;
  logic [1:0]   write_slot;
  logic         write_final;
  logic [127:0] write_sum [4];

  // Register port
  logic         request;
  logic         hold_write;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         acknowledge;
  logic [31:0]  hold_rdata;
  logic         access;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  bru_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  bru_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode (test_mode),
    .reset     (cfg_rst)
  );

  // Register the input streams
  bru_stream_in #(
    .WIDTH(16)
  ) u_rotation_in (
    .clk       (clk),
    .rst       (rst),
    .port_valid(rot_valid),
    .port_ready(rot_ready),
    .port_data (rot_data),
    .out_valid (rotation_valid),
    .out_ready (rotation_pop),
    .out_data  (rotation_word)
  );

  bru_stream_in #(
    .WIDTH(130)
  ) u_load_in (
    .clk       (clk),
    .rst       (rst),
    .port_valid(ld_valid),
    .port_ready(ld_ready),
    .port_data ({ld_slot, ld_data}),
    .out_valid (load_valid),
    .out_ready (load_pop),
    .out_data  (load_word)
  );

  // Hold the product port closed while no step is outstanding
  bru_stream_in #(
    .WIDTH(515)
  ) u_product_in (
    .clk       (clk),
    .rst       (rst),
    .port_valid(prd_valid & product_open),
    .port_ready(product_port_ready),
    .port_data ({prd_last, prd_slot, prd_data}),
    .out_valid (product_valid),
    .out_ready (product_pop),
    .out_data  (product_word)
  );

  assign prd_ready = product_port_ready & product_open;

  // Buffer the output streams
  bru_stream_out #(
    .WIDTH(387),
    .DEPTH(DIGIT_DEPTH)
  ) u_digit_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (digit_push),
    .in_data   (digit_word),
    .count     (digit_count),
    .port_valid(dig_valid),
    .port_ready(dig_ready),
    .port_data (digit_port)
  );

  assign dig_data = digit_port[383:0];
  assign dig_slot = digit_port[385:384];
  assign dig_last = digit_port[386];

  bru_stream_out #(
    .WIDTH(131),
    .DEPTH(UNLOAD_DEPTH)
  ) u_unload_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (unload_push),
    .in_data   (unload_word),
    .count     (unload_count),
    .port_valid(ul_valid),
    .port_ready(ul_ready),
    .port_data (unload_port)
  );

  assign ul_data = unload_port[127:0];
  assign ul_slot = unload_port[129:128];

  // Schedule the store
  bru_scheduler #(
    .UNLOAD_DEPTH(UNLOAD_DEPTH)
  ) u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .rotation_valid  (rotation_valid),
    .rotation_word   (rotation_word),
    .rotation_pop    (rotation_pop),
    .load_valid      (load_valid),
    .load_slot       (load_word[129:128]),
    .load_pop        (load_pop),
    .product_valid   (product_valid),
    .product_slot    (product_word[513:512]),
    .product_last    (product_word[514]),
    .product_pop     (product_pop),
    .digit_room      (digit_room),
    .unload_count    (unload_count),
    .unload_in_flight(unload_in_flight),
    .write_pending   (write_valid),
    .slot_state      (slot_state),
    .update_slot     (update_slot),
    .unload_waiting  (unload_waiting),
    .unload_slot     (unload_slot),
    .rotate_start    (rotate_start),
    .rotate_shift    (rotate_shift),
    .rotate_issue    (rotate_issue),
    .rotate_prologue (rotate_prologue),
    .rotate_half     (rotate_half),
    .rotate_beat     (rotate_beat),
    .rotate_base     (rotate_base),
    .rotate_amount   (rotate_amount),
    .rotate_negate   (rotate_negate),
    .rotate_slot     (rotate_slot),
    .rotate_final    (rotate_final),
    .update_issue    (update_issue),
    .update_half     (update_half),
    .update_row      (update_row),
    .update_final    (update_final),
    .load_issue      (load_issue),
    .load_macro      (load_macro),
    .load_row        (load_row),
    .load_first      (load_first),
    .load_done       (load_done),
    .unload_issue    (unload_issue),
    .unload_macro    (unload_macro),
    .unload_row      (unload_row),
    .unload_final    (unload_final),
    .accept_slot     (accept_slot),
    .accept_last     (accept_last),
    .error_reserved  (error_reserved),
    .error_tag       (error_tag)
  );

  bru_slot_control u_slot_control (
    .clk              (clk),
    .rst              (rst),
    .load_issue       (load_issue),
    .load_slot        (load_word[129:128]),
    .load_first       (load_first),
    .load_done        (load_done),
    .accept           (rotation_pop),
    .accept_slot      (accept_slot),
    .accept_last      (accept_last),
    .digit_transfer   (dig_valid & dig_ready),
    .digit_slot       (dig_slot),
    .digit_last       (dig_last),
    .product_transfer (prd_valid & prd_ready),
    .update_issue     (update_issue),
    .update_final     (update_final),
    .write_valid      (write_valid),
    .write_final      (write_final),
    .write_slot       (write_slot),
    .unload_issue     (unload_issue),
    .unload_final     (unload_final),
    .unload_transfer  (ul_valid & ul_ready),
    .unload_port_slot (ul_slot),
    .unload_port_final(unload_port[130]),
    .slot_state       (slot_state),
    .outstanding      (outstanding),
    .product_open     (product_open),
    .update_slot      (update_slot),
    .unload_waiting   (unload_waiting),
    .unload_slot      (unload_slot),
    .step_done        (step_done)
  );

  // Accumulator store
  bru_store u_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rotate_start(rotate_start),
    .rotate_shift(rotate_shift),
    .rotate_issue(rotate_issue),
    .rotate_half (rotate_half),
    .rotate_base (rotate_base),
    .update_issue(update_issue),
    .update_half (update_half),
    .update_row  (update_row),
    .write_valid (write_valid),
    .write_half  (write_half),
    .write_row   (write_row),
    .write_sum   (write_sum),
    .load_issue  (load_issue),
    .load_macro  (load_macro),
    .load_row    (load_row),
    .load_data   (load_word[127:0]),
    .unload_issue(unload_issue),
    .unload_macro(unload_macro),
    .unload_row  (unload_row),
    .read_data   (read_data)
  );

  // Mark the cycles that may delay a rotation beat, for the latency assertion
  assign contention = ~dig_ready | update_issue | load_issue | unload_issue | write_valid;

  // Rotation datapath, stages X to O
  bru_datapath #(
    .DIGIT_DEPTH(DIGIT_DEPTH)
  ) u_datapath (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue_valid   (rotate_issue),
    .issue_prologue(rotate_prologue),
    .issue_half    (rotate_half),
    .issue_beat    (rotate_beat),
    .issue_amount  (rotate_amount),
    .issue_negate  (rotate_negate),
    .issue_slot    (rotate_slot),
    .issue_final   (rotate_final),
    .read_data     (read_data),
    .digit_count   (digit_count),
    .contention    (contention),
    .digit_room    (digit_room),
    .digit_push    (digit_push),
    .digit_word    (digit_word)
  );

  // Update path and unload read-out
  bru_update u_update (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .update_issue    (update_issue),
    .update_half     (update_half),
    .update_row      (update_row),
    .update_slot     (update_slot),
    .update_final    (update_final),
    .product         (product_word[511:0]),
    .unload_issue    (unload_issue),
    .unload_macro    (unload_macro),
    .unload_slot     (unload_slot),
    .unload_final    (unload_final),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_half      (write_half),
    .write_row       (write_row),
    .write_slot      (write_slot),
    .write_final     (write_final),
    .write_sum       (write_sum),
    .unload_in_flight(unload_in_flight),
    .unload_push     (unload_push),
    .unload_word     (unload_word)
  );

  // Register port
  bru_reg_cfg u_reg_cfg (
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
    .read_data  (hold_rdata)
  );

  bru_reg_clk u_reg_clk (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (hold_rdata),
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

endmodule
