// Slot scheduler

module bru_scheduler
  import bru_pkg::*;
#(
  parameter int UNLOAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // Heads of the input buffers
  input  logic        rotation_valid,
  input  logic [15:0] rotation_word,
  output logic        rotation_pop,
  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  output logic        load_pop,
  input  logic        product_valid,
  input  logic [1:0]  product_slot,
  input  logic        product_last,
  output logic        product_pop,

  // Buffer levels and the write-back reservation
  input  logic        digit_room,
  input  logic [2:0]  unload_count,
  input  logic [1:0]  unload_in_flight,
  input  logic        write_pending,

  // Slot status
  input  logic [2:0]  slot_state [4],
  input  logic [1:0]  update_slot,
  input  logic        unload_waiting,
  input  logic [1:0]  unload_slot,

  // Rotation beat
  output logic        rotate_start,
  output logic [7:0]  rotate_shift,
  output logic        rotate_issue,
  output logic        rotate_prologue,
  output logic        rotate_half,
  output logic [5:0]  rotate_beat,
  output logic [2:0]  rotate_base,
  output logic [9:0]  rotate_amount,
  output logic        rotate_negate,
  output logic [1:0]  rotate_slot,
  output logic        rotate_final,

  // Update read
  output logic        update_issue,
  output logic        update_half,
  output logic [7:0]  update_row,
  output logic        update_final,

  // Load write
  output logic        load_issue,
  output logic [2:0]  load_macro,
  output logic [7:0]  load_row,
  output logic        load_first,
  output logic        load_done,

  // Unload read
  output logic        unload_issue,
  output logic [2:0]  unload_macro,
  output logic [7:0]  unload_row,
  output logic        unload_final,

  // Events
  output logic [1:0]  accept_slot,
  output logic        accept_last,
  output logic        error_reserved,
  output logic        error_tag
);

  localparam logic [3:0] UNLOAD_LIMIT = 4'(UNLOAD_DEPTH);
  localparam logic [5:0] LAST_BEAT = 6'(BEATS_PER_POLY - 1);
  localparam logic [8:0] LAST_WORD = 9'(2 * WORDS_PER_POLY - 1);

  logic        phase_q;

  logic        rotate_active_q;
  logic        rotate_prologue_q;
  logic        rotate_poly_q;
  logic [5:0]  rotate_beat_q;
  logic [10:0] rotate_amount_q;
  logic [1:0]  rotate_slot_q;
  logic        rotate_restart;
  logic        rotate_ready;

  logic [6:0]  update_beat_q;
  logic        update_ready;

  logic [8:0]  load_count_q [4];
  logic [8:0]  load_index;
  logic        load_ready;

  logic [8:0]  unload_index_q;
  logic [3:0]  unload_level;
  logic        unload_ready;

  // Track the cycle parity
  // An update read of half h is placed only at macro pins in a cycle of parity h, so its
  // write-back three cycles later always falls in the other half's cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // Decide this cycle's groups, highest priority first
  assign update_ready = product_valid & (update_beat_q[0] == ~phase_q);
  assign rotate_ready = rotate_active_q & digit_room & ~write_pending;
  assign unload_level = {1'b0, unload_count} + {2'b00, unload_in_flight};
  assign unload_ready = unload_waiting & (unload_level <= UNLOAD_LIMIT) & ~write_pending;
  assign load_ready = load_valid & ~write_pending &
                      ((slot_state[load_slot] == SLOT_IDLE) | (slot_state[load_slot] == SLOT_LOADING));

  assign update_issue = update_ready;
  assign rotate_issue = rotate_ready & ~update_issue;
  assign unload_issue = unload_ready & ~update_issue & ~rotate_issue;
  assign load_issue = load_ready & ~update_issue & ~rotate_issue & ~unload_issue;

  // Accept a rotation word for a ready slot
  assign accept_slot = rotation_word[12:11];
  assign accept_last = rotation_word[13];
  assign rotation_pop = rotation_valid & ~rotate_active_q & (slot_state[accept_slot] == SLOT_READY);
  assign error_reserved = rotation_pop & (rotation_word[15:14] != 2'b00);

  // Drive the rotation beat
  assign rotate_prologue = rotate_prologue_q;
  assign rotate_half = rotate_prologue_q | rotate_beat_q[0];
  assign rotate_beat = rotate_beat_q;
  assign rotate_base = {rotate_slot_q, rotate_poly_q};
  assign rotate_amount = rotate_amount_q[9:0];
  assign rotate_negate = rotate_amount_q[10];
  assign rotate_slot = rotate_slot_q;
  assign rotate_final = rotate_poly_q & ~rotate_prologue_q & (rotate_beat_q == LAST_BEAT);

  // Restart the address generators for each polynomial
  assign rotate_restart = rotate_issue & ~rotate_prologue_q & ~rotate_poly_q & (rotate_beat_q == LAST_BEAT);
  assign rotate_start = rotation_pop | rotate_restart;
  assign rotate_shift = rotation_pop ? rotation_word[9:2] : rotate_amount_q[9:2];

  // Sequence the rotation
  // Each polynomial takes a prologue beat and beats 0 to 63.
  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_active_q <= 1'b0;
      rotate_prologue_q <= 1'b0;
      rotate_poly_q <= 1'b0;
      rotate_beat_q <= '0;
      rotate_amount_q <= '0;
      rotate_slot_q <= '0;
    end else if (rotation_pop) begin
      rotate_active_q <= 1'b1;
      rotate_prologue_q <= 1'b1;
      rotate_poly_q <= 1'b0;
      rotate_beat_q <= '0;
      rotate_amount_q <= rotation_word[10:0];
      rotate_slot_q <= accept_slot;
    end else if (rotate_issue) begin
      if (rotate_prologue_q) begin
        rotate_prologue_q <= 1'b0;
      end else if (rotate_beat_q == LAST_BEAT) begin
        rotate_beat_q <= '0;
        if (rotate_poly_q) begin
          rotate_active_q <= 1'b0;
        end else begin
          rotate_poly_q <= 1'b1;
          rotate_prologue_q <= 1'b1;
        end
      end else begin
        rotate_beat_q <= rotate_beat_q + 6'd1;
      end
    end
  end

  // Sequence the update of the oldest outstanding step
  // A beat whose tags differ is still applied at its position, and flags the error.
  assign product_pop = update_issue;
  assign update_half = update_beat_q[0];
  assign update_row = {update_slot, update_beat_q[6], update_beat_q[5:1]};
  assign update_final = update_beat_q == 7'd127;
  assign error_tag = update_issue & ((product_slot != update_slot) | (product_last != update_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      update_beat_q <= '0;
    end else if (update_issue) begin
      update_beat_q <= update_beat_q + 7'd1;
    end
  end

  // Place the load word
  // Words are counted per slot, polynomial 0 first.
  assign load_pop = load_issue;
  assign load_index = load_count_q[load_slot];
  assign load_macro = load_index[2:0];
  assign load_row = {load_slot, load_index[8], load_index[7:3]};
  assign load_first = load_index == 9'd0;
  assign load_done = load_index == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        load_count_q[s] <= '0;
      end
    end else if (load_issue) begin
      load_count_q[load_slot] <= load_index + 9'd1;
    end
  end

  // Read the unload word
  assign unload_macro = unload_index_q[2:0];
  assign unload_row = {unload_slot, unload_index_q[8], unload_index_q[7:3]};
  assign unload_final = unload_index_q == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_index_q <= '0;
    end else if (unload_issue) begin
      unload_index_q <= unload_index_q + 9'd1;
    end
  end

endmodule
