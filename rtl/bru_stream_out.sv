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
  logic                    buffer_empty;

  logic                    leave;
  logic                    load;
  logic                    bypass;
  logic                    buffer_push;
  logic                    buffer_pop;

  assign port_valid = valid_q & ~rst;
  assign port_data = data_q;
  assign count = count_q;

  // Steer the incoming word
  // An empty buffer hands a word straight to a free output register, so one word
  // a cycle passes with the buffer empty.
  assign buffer_empty = (count_q == COUNT_BITS'(valid_q));
  assign leave = port_valid & port_ready;
  assign load = ~valid_q | leave;
  assign bypass = in_valid & load & buffer_empty;
  assign buffer_push = in_valid & ~bypass;
  assign buffer_pop = load & ~buffer_empty;

  // Count held words
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(in_valid) - COUNT_BITS'(leave);
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      data_q <= '0;
    end else if (load) begin
      valid_q <= in_valid | ~buffer_empty;
      if (buffer_pop) begin
        data_q <= entry_q[read_pointer_q];
      end else if (bypass) begin
        data_q <= in_data;
      end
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
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_q[i] <= '0;
      end else if (buffer_push && write_pointer_q == POINTER_BITS'(i)) begin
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
