// Buffered stream output

module bru_stream_out #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic [WIDTH-1:0]            in_data,
  output logic [$clog2(DEPTH+2)-1:0]  count,
  output logic                        port_valid,
  input  logic                        port_ready,
  output logic [WIDTH-1:0]            port_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic                    valid_q;
  logic [WIDTH-1:0]        data_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic                    buffer_empty_q;

  logic                    leave;
  logic                    load;
  logic                    bypass;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    valid_next;
  logic [WIDTH-1:0]        next_word;
  logic                    fill;

  assign port_valid = valid_q & ~rst;
  assign port_data = data_q;
  assign count = count_q;

  // Steer the incoming word
  // An empty buffer hands a word straight to a free output register, so one word
  // a cycle passes with the buffer empty. The next word is chosen from registered state
  // only, and port_ready reaches the wide registers through load alone.
  assign leave = port_valid & port_ready;
  assign load = ~valid_q | leave;
  assign bypass = load & buffer_empty_q;
  assign buffer_push = in_valid & ~bypass;
  assign buffer_pop = load & ~buffer_empty_q;
  assign next_word = buffer_empty_q ? in_data : entry_q[read_pointer_q];

  // Count held words
  assign count_next = count_q + COUNT_BITS'(in_valid) - COUNT_BITS'(leave);
  assign valid_next = load ? (in_valid | ~buffer_empty_q) : valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      valid_q <= 1'b0;
      buffer_empty_q <= 1'b1;
    end else begin
      count_q <= count_next;
      valid_q <= valid_next;
      buffer_empty_q <= count_next == COUNT_BITS'(valid_next);
    end
  end

  // Load the output register
  // data_q takes a word only when one is there, and the reset clears it through load, which
  // is 1 from the second reset cycle on. This keeps rst out of the path from port_ready to
  // the enable, and the tags known after reset.
  assign fill = in_valid | ~buffer_empty_q | rst;

  always_ff @(posedge clk) begin
    if (load && fill) begin
      data_q <= rst ? '0 : next_word;
    end
  end

  // Advance the buffer pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      if (buffer_pop) begin
        read_pointer_q <= (read_pointer_q == LAST) ? '0 : read_pointer_q + 1'b1;
      end
      if (buffer_push) begin
        write_pointer_q <= (write_pointer_q == LAST) ? '0 : write_pointer_q + 1'b1;
      end
    end
  end

  // Write buffer entries
  // The entries have no reset, because the count covers them. Every incoming word is written
  // at the write pointer, and a bypassed word leaves the pointer in place, so the entry
  // stays free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && write_pointer_q == POINTER_BITS'(i)) begin
        entry_q[i] <= in_data;
      end
    end
  end

  // Check producer flow control
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && count_q == FULL && !leave))
        else $error("bru_stream_out: push into a full buffer");
    end
  end

endmodule
