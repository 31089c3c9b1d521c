// BRU testbench package

`timescale 1ns/1ps

package bru_tb_pkg;

  localparam int LANES = 16;
  localparam int SLOTS = 4;
  localparam int COEFFS = 1024;
  localparam int BEATS = 128;
  localparam int WORDS = 512;
  localparam int DIG_WIDTH = 24 * LANES;
  localparam int PRD_WIDTH = 32 * LANES;

  // First digit beat of an uncontended step, in cycles after the rotation word
  localparam int FIRST_BEAT_MAX = 12;

  // Next step of a slot, from its last product to its first digit beat.
  // The last product is read the cycle after its transfer at the earliest,
  // written back three cycles later, and beat 0 of the next step is read
  // after the prologue that follows the write-back, seven cycles before it
  // reaches the port.
  localparam int NEXT_STEP_MIN = 14;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_STEPS = 8'h03;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h0001_0410;

  // Slot states are the STATUS codes. UPDATED is the bench's own: every
  // product is in, and the block may still show 5 until the last write-back.
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_LOADING = 1;
  localparam int SLOT_READY = 2;
  localparam int SLOT_ROTATING = 3;
  localparam int SLOT_AWAITING = 4;
  localparam int SLOT_UPDATING = 5;
  localparam int SLOT_UNLOADING = 6;
  localparam int SLOT_UPDATED = 7;

  // Traffic modes of the bench
  localparam int DIG_ALWAYS = 0;
  localparam int DIG_RANDOM = 1;
  localparam int DIG_DRAIN = 2;
  localparam int DIG_PULSE = 3;

  localparam int PRODUCT_RANDOM = 0;
  localparam int PRODUCT_SMALL_SUM = 1;
  localparam int PRODUCT_CASE = 2;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_SLOT = 1;
  localparam int CORRUPT_LAST_SET = 2;
  localparam int CORRUPT_LAST_CLEAR = 3;

  localparam int IMAGE_RANDOM = 0;
  localparam int IMAGE_ONES = 1;
  localparam int IMAGE_WRAP = 2;
  localparam int IMAGE_SPARSE = 3;

  // Balanced three-digit split of one coefficient
  function automatic logic [23:0] decompose(logic [31:0] d);
    logic [31:0] rounded;
    logic [23:0] v;
    logic [23:0] digits;
    int carry;
    int u;
    rounded = d + 32'd128;
    v = rounded[31:8];
    carry = 0;
    for (int k = 0; k < 3; k++) begin
      u = int'(v[8*k +: 8]) + carry;
      digits[8*k +: 8] = u[7:0];
      carry = (u >= 128) ? 1 : 0;
    end
    return digits;
  endfunction

  // Sign of the rotated source coefficient: negative when exactly one of
  // j < a' and a >= 1024 holds
  function automatic bit negated(int j, int amount);
    return (j < (amount % COEFFS)) != (amount >= COEFFS);
  endfunction

  function automatic logic [31:0] step_difference(logic [31:0] x, logic [31:0] y, bit negative);
    logic [31:0] rotated;
    rotated = negative ? (32'd0 - x) : x;
    return rotated - y;
  endfunction


  // Reflected CRC-32 as zlib computes it; the caller starts from all ones
  // and inverts the result
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic string state_name(int state);
    case (state)
      SLOT_IDLE: return "idle";
      SLOT_LOADING: return "loading";
      SLOT_READY: return "ready";
      SLOT_ROTATING: return "rotating";
      SLOT_AWAITING: return "awaiting";
      SLOT_UPDATING: return "updating";
      SLOT_UNLOADING: return "unloading";
      SLOT_UPDATED: return "updated";
      default: return "?";
    endcase
  endfunction

endpackage
