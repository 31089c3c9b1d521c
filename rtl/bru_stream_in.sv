// Registered stream input

module bru_stream_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             head_valid_q;
  logic             tail_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] tail_data_q;

  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;

  assign port_ready = ready_q & ~rst;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;

  assign push = port_valid & port_ready;
  assign pop = head_valid_q & out_ready;

  // Count entries after this edge
  always_comb begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    if (pop) begin
      head_valid_next = tail_valid_q | push;
      tail_valid_next = tail_valid_q & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid_q;
    end
  end

  // Update entry flags and ready
  // Ready is granted a cycle ahead, so it stays high only while an entry is free
  // whatever the consumer does next.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      ready_q <= ~(head_valid_next & tail_valid_next);
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
    end
  end

  // Move data toward the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_data_q <= '0;
    end else if (pop && tail_valid_q) begin
      head_data_q <= tail_data_q;
    end else if (push && (pop || !head_valid_q)) begin
      head_data_q <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_data_q <= '0;
    end else if (push && (pop ? tail_valid_q : head_valid_q)) begin
      tail_data_q <= port_data;
    end
  end

endmodule
