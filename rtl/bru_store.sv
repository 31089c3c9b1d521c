// Accumulator store

module bru_store
  import bru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Rotation beat, all eight macros
  input  logic         rotate_start,
  input  logic [7:0]   rotate_shift,
  input  logic         rotate_issue,
  input  logic         rotate_half,
  input  logic [2:0]   rotate_base,

  // Update read, one half
  input  logic         update_issue,
  input  logic         update_half,
  input  logic [7:0]   update_row,

  // Update write-back, one half
  input  logic         write_valid,
  input  logic         write_half,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_sum [4],

  // Load write, one macro
  input  logic         load_issue,
  input  logic [2:0]   load_macro,
  input  logic [7:0]   load_row,
  input  logic [127:0] load_data,

  // Unload read, one macro
  input  logic         unload_issue,
  input  logic [2:0]   unload_macro,
  input  logic [7:0]   unload_row,

  output logic [127:0] read_data [8]
);

  for (genvar k = 0; k < MACROS; k++) begin : gen_macro
    localparam logic HALF = 1'(k / 4);
    localparam logic [2:0] INDEX = 3'(k);

    logic         rotate_hit;
    logic         update_hit;
    logic         write_hit;
    logic         load_hit;
    logic         unload_hit;
    logic [7:0]   rotate_row;
    logic         capture_write;
    logic         data_clock;
    logic         read_clock;

    logic         enable_q;
    logic         write_q;
    logic [$clog2(ROWS)-1:0] row_q;
    logic [WORD_BITS-1:0] write_data_q;
    logic         read_pending_q;
    logic [127:0] macro_out;
    logic [127:0] read_q;

    bru_address_gen #(
      .MACRO(k)
    ) u_address (
      .clk  (clk),
      .rst  (rst),
      .start(rotate_start),
      .shift(rotate_shift),
      .issue(rotate_issue),
      .half (rotate_half),
      .base (rotate_base),
      .row  (rotate_row)
    );

    // Decode the requests for this macro
    assign rotate_hit = rotate_issue;
    assign update_hit = update_issue & (update_half == HALF);
    assign write_hit = write_valid & (write_half == HALF);
    assign load_hit = load_issue & (load_macro == INDEX);
    assign unload_hit = unload_issue & (unload_macro == INDEX);

    // Register the access beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= rotate_hit | update_hit | write_hit | load_hit | unload_hit;
        write_q <= write_hit | load_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (rotate_hit) begin
        row_q <= rotate_row;
      end else if (update_hit) begin
        row_q <= update_row;
      end else if (write_hit) begin
        row_q <= write_row;
      end else if (load_hit) begin
        row_q <= load_row;
      end else if (unload_hit) begin
        row_q <= unload_row;
      end
    end

    // Register the write data
    // Update word k mod 4 always lands in this macro, so the write data needs no crossbar.
    assign capture_write = write_hit | load_hit;

    bru_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (capture_write),
      .test_enable(scan_en),
      .gated_clk  (data_clock)
    );

    always_ff @(posedge data_clock) begin
      write_data_q <= write_hit ? write_sum[k % 4] : load_data;
    end

    bru_sram u_sram (
      .clk       (clk),
      .enable    (enable_q),
      .write     (write_q),
      .row       (row_q),
      .write_data(write_data_q),
      .read_data (macro_out)
    );

    // Capture every read beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= enable_q & ~write_q;
      end
    end

    bru_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_pending_q),
      .test_enable(scan_en),
      .gated_clk  (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_q <= macro_out;
    end

    assign read_data[k] = read_q;

    // Check that one access at most meets this macro
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (3'(rotate_hit) + 3'(update_hit) + 3'(write_hit) + 3'(load_hit) + 3'(unload_hit) <= 3'd1)
          else $error("bru_store: two accesses meet macro %0d", k);
      end
    end
  end

endmodule
