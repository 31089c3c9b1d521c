// Slot states and step order

module bru_slot_control
  import bru_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Load writes
  input  logic       load_issue,
  input  logic [1:0] load_slot,
  input  logic       load_first,
  input  logic       load_done,

  // Rotation words
  input  logic       accept,
  input  logic [1:0] accept_slot,
  input  logic       accept_last,

  // Digit port
  input  logic       digit_transfer,
  input  logic [1:0] digit_slot,
  input  logic       digit_last,

  // Product port and update reads
  input  logic       product_transfer,
  input  logic       update_issue,
  input  logic       update_final,

  // Write-back
  input  logic       write_valid,
  input  logic       write_final,
  input  logic [1:0] write_slot,

  // Unload reads and port
  input  logic       unload_issue,
  input  logic       unload_final,
  input  logic       unload_transfer,
  input  logic [1:0] unload_port_slot,
  input  logic       unload_port_final,

  output logic [2:0] slot_state [4],
  output logic [2:0] outstanding,
  output logic       product_open,
  output logic [1:0] update_slot,
  output logic       unload_waiting,
  output logic [1:0] unload_slot,
  output logic       step_done
);

  slot_state_t state_q [4];
  logic        last_step_q [4];

  logic        sent_q;
  logic [1:0]  sent_slot_q;
  logic [1:0]  step_slot_q [4];
  logic [1:0]  step_write_q;
  logic [1:0]  step_port_q;
  logic [1:0]  step_update_q;

  logic [6:0]  port_beat_q;
  logic        port_step_done;
  logic        first_q;
  logic [1:0]  first_slot_q;
  logic [2:0]  outstanding_q;
  logic [2:0]  outstanding_next;
  logic        open_q;

  logic        done_q;
  logic [1:0]  done_slot_q;
  logic        unload_push;

  logic [1:0]  unload_queue_q [4];
  logic [1:0]  unload_head_q;
  logic [1:0]  unload_tail_q;
  logic [2:0]  unload_level_q;
  logic        unload_sent_q;
  logic [1:0]  unload_sent_slot_q;

  // Register the port events
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
      first_q <= 1'b0;
      done_q <= 1'b0;
      unload_sent_q <= 1'b0;
    end else begin
      sent_q <= digit_transfer & digit_last;
      first_q <= product_transfer & (port_beat_q == 7'd0);
      done_q <= write_valid & write_final;
      unload_sent_q <= unload_transfer & unload_port_final;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot_q <= digit_slot;
    first_slot_q <= step_slot_q[step_port_q];
    done_slot_q <= write_slot;
    unload_sent_slot_q <= unload_port_slot;
  end

  // Queue the steps in digit order
  // Each slot has one step in flight at most, so four entries are enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_write_q <= '0;
      step_port_q <= '0;
      step_update_q <= '0;
    end else begin
      if (sent_q) begin
        step_write_q <= step_write_q + 2'd1;
      end
      if (port_step_done) begin
        step_port_q <= step_port_q + 2'd1;
      end
      if (update_issue && update_final) begin
        step_update_q <= step_update_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        step_slot_q[i] <= '0;
      end
    end else if (sent_q) begin
      step_slot_q[step_write_q] <= sent_slot_q;
    end
  end

  assign update_slot = step_slot_q[step_update_q];

  // Count the outstanding steps at the product port
  // The product port opens only while a step is outstanding, and it closes at the edge that
  // takes the last beat of the last one, so the count uses the transfer of this cycle.
  assign port_step_done = product_transfer & (port_beat_q == 7'd127);
  assign outstanding_next = outstanding_q + 3'(sent_q) - 3'(port_step_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_beat_q <= '0;
      outstanding_q <= '0;
      open_q <= 1'b0;
    end else begin
      if (product_transfer) begin
        port_beat_q <= port_beat_q + 7'd1;
      end
      outstanding_q <= outstanding_next;
      open_q <= outstanding_next != 3'd0;
    end
  end

  assign outstanding = outstanding_q;
  assign product_open = open_q;

  // Report each step once its last write-back is at the macro pins
  assign step_done = done_q;

  // Queue the slots that unload
  // Slots unload in the order in which their last updates finished.
  assign unload_push = done_q & last_step_q[done_slot_q];
  assign unload_waiting = unload_level_q != 3'd0;
  assign unload_slot = unload_queue_q[unload_head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_head_q <= '0;
      unload_tail_q <= '0;
      unload_level_q <= '0;
      for (int i = 0; i < 4; i++) begin
        unload_queue_q[i] <= '0;
      end
    end else begin
      if (unload_push) begin
        unload_queue_q[unload_tail_q] <= done_slot_q;
        unload_tail_q <= unload_tail_q + 2'd1;
      end
      if (unload_issue && unload_final) begin
        unload_head_q <= unload_head_q + 2'd1;
      end
      unload_level_q <= unload_level_q + 3'(unload_push) - 3'(unload_issue & unload_final);
    end
  end

  // Step the slot states
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    localparam logic [1:0] SLOT = 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[s] <= SLOT_IDLE;
        last_step_q[s] <= 1'b0;
      end else begin
        case (state_q[s])
          SLOT_IDLE: begin
            if (load_issue && load_slot == SLOT && load_first) begin
              state_q[s] <= SLOT_LOADING;
            end
          end
          SLOT_LOADING: begin
            if (load_issue && load_slot == SLOT && load_done) begin
              state_q[s] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (accept && accept_slot == SLOT) begin
              state_q[s] <= SLOT_ROTATING;
              last_step_q[s] <= accept_last;
            end
          end
          SLOT_ROTATING: begin
            if (sent_q && sent_slot_q == SLOT) begin
              state_q[s] <= SLOT_AWAITING;
            end
          end
          SLOT_AWAITING: begin
            if (first_q && first_slot_q == SLOT) begin
              state_q[s] <= SLOT_UPDATING;
            end
          end
          SLOT_UPDATING: begin
            if (done_q && done_slot_q == SLOT && last_step_q[s]) begin
              state_q[s] <= SLOT_UNLOADING;
            end else if (done_q && done_slot_q == SLOT) begin
              state_q[s] <= SLOT_READY;
            end
          end
          SLOT_UNLOADING: begin
            if (unload_sent_q && unload_sent_slot_q == SLOT) begin
              state_q[s] <= SLOT_IDLE;
            end
          end
          default: begin
            state_q[s] <= SLOT_IDLE;
          end
        endcase
      end
    end

    assign slot_state[s] = state_q[s];
  end

endmodule
