// Shared sizes and the block-row step token.
package dls_pkg;

  // FRAME LIMITS
  localparam int MAX_BLOCKS = 480;
  localparam int MIN_BLOCKS = 16;
  localparam int MAX_ROWS = 270;
  localparam int MAX_PAIRS = 3840;
  localparam int MAX_LINES = 4320;

  // STEP TOKEN
  // Tokens travel from the block maximum through the dilation and the
  // iteration stages to the upsampler, at least 8 cycles apart. A step is a
  // HEAD, block slots 0 .. width + 7 in order, and an END. Every unit forwards
  // each token after the same fixed latency, so the spacing holds downstream.
  typedef enum logic [1:0] {
    TOKEN_HEAD  = 2'd0,
    TOKEN_BLOCK = 2'd1,
    TOKEN_END   = 2'd2
  } token_kind_t;

  typedef struct packed {
    logic        present;       // the following blocks carry a row
    logic        first;         // first block row of its frame
    logic        last;          // last block row of its frame
    logic [1:0]  frame;         // frame tag, counts lookahead frames
    logic [8:0]  index;         // block row within its frame
    logic [1:0]  slot;          // sequence number modulo 4
    logic [8:0]  width;         // blocks in a row of its frame
    logic [9:0]  step;          // gradient step of its frame
  } row_info_t;

  typedef struct packed {
    logic        valid;
    token_kind_t kind;
    row_info_t   row;           // HEAD only
    logic [8:0]  block;         // BLOCK only, block column of the slot
    logic        empty;         // BLOCK only, no data in this slot
    logic [9:0]  code;          // BLOCK only, block code or iteration value
    logic [9:0]  dilated;       // BLOCK only, dilated code of the same block
  } step_token_t;

  // DISPLAY RECORD
  typedef struct packed {
    logic [1:0]  frame;
    logic [8:0]  width;         // blocks, clamped
    logic [8:0]  height;        // block rows, clamped
    logic [11:0] floor_level;   // rear floor
    logic [1:0]  first_slot;    // ring slot of block row 0
  } display_record_t;

endpackage
