// ============================================================================
// sorter_pkg.sv
// Sorter constants, hit fields and shared types
// ============================================================================

package sorter_pkg;

  // Each sorter unit uses only some of these constants
  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES            = 4;
  localparam int LINKS            = 9;
  localparam int SLOTS            = 4;
  localparam int RING             = 256;
  localparam int HIT_WIDTH        = 36;
  localparam int COUNT_WIDTH      = 3;
  localparam int COUNT_WORD_WIDTH = LINKS * COUNT_WIDTH;
  localparam int TOTAL_WIDTH      = 6;
  localparam int BUCKET_WIDTH     = 10;
  localparam int RING_WIDTH       = 8;

  // ==========================================================================
  // Ages in buckets
  // ==========================================================================

  localparam int FUTURE     = 8;
  localparam int WRITE_AGE  = 174;
  localparam int READ_AGE   = 178;
  localparam int RETIRE_AGE = 240;

  // ==========================================================================
  // Internal hit word
  // ==========================================================================

  localparam int EPOCH_BIT  = 34;
  localparam int BUCKET_TOP = 32;
  localparam int BUCKET_LOW = 23;

  typedef logic [HIT_WIDTH-1:0]        hit_t;
  typedef logic [BUCKET_WIDTH-1:0]     bucket_t;
  typedef logic [RING_WIDTH-1:0]       ring_t;
  typedef logic [COUNT_WORD_WIDTH-1:0] count_word_t;
  typedef logic [TOTAL_WIDTH-1:0]      total_t;
  typedef logic [3:0]                  link_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bucket_t bucket_of(input hit_t hit);
    return hit[BUCKET_TOP:BUCKET_LOW];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Modular bucket difference read as a signed age from -512 to 511
  function automatic int age_of(input bucket_t now, input bucket_t bucket);
    return int'(signed'(now - bucket));
  endfunction

  // ==========================================================================
  // Writer outcomes
  // ==========================================================================

  typedef enum logic [2:0] {
    FATE_WRITE    = 3'd0,
    FATE_EPOCH    = 3'd1,
    FATE_EARLY    = 3'd2,
    FATE_LATE     = 3'd3,
    FATE_BUSY     = 3'd4,
    FATE_OVERFLOW = 3'd5
  } fate_t;

  // ==========================================================================
  // Lane read stream between the read generators and the merge
  // ==========================================================================

  // An item carries the link number 0 to 35 and the hit without its spare
  // and epoch bits
  localparam int ITEM_HIT_WIDTH = 34;

  typedef struct packed {
    logic [5:0]                link;
    logic [ITEM_HIT_WIDTH-1:0] hit;
  } item_t;

  // ==========================================================================
  // Output FIFO outcomes
  // ==========================================================================

  typedef enum logic [1:0] {
    OUT_NONE    = 2'd0,
    OUT_MERGED  = 2'd1,
    OUT_FULL    = 2'd2,
    OUT_REFUSED = 2'd3
  } out_event_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
