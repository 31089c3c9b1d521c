// Gianfarrow-BRU parameters

package bru_pkg;

  localparam int LANES = 16;
  localparam int SLOTS = 4;
  localparam int COEFFS = 1024;
  localparam int MACROS = 8;
  localparam int ROWS = 256;
  localparam int WORD_BITS = 128;
  localparam int COEFF_BITS = 32;
  localparam int DIGIT_BITS = 8;
  localparam int DIGITS = 3;

  localparam int DIG_BITS = LANES * DIGITS * DIGIT_BITS;
  localparam int PRD_BITS = LANES * COEFF_BITS;
  localparam int BEATS_PER_POLY = COEFFS / LANES;
  localparam int WORDS_PER_POLY = COEFFS / 4;

  localparam logic [31:0] ID_VALUE = 32'h0001_0410;

  typedef enum logic [2:0] {
    SLOT_IDLE = 3'd0,
    SLOT_LOADING = 3'd1,
    SLOT_READY = 3'd2,
    SLOT_ROTATING = 3'd3,
    SLOT_AWAITING = 3'd4,
    SLOT_UPDATING = 3'd5,
    SLOT_UNLOADING = 3'd6
  } slot_state_t;

endpackage
