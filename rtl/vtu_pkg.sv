// Psyllidon-VTU shared definitions
package vtu_pkg;

  // sizing
  localparam int ENGINES = 1;
  localparam int ENGINE_LANES = 3;
  localparam int SLICES = 4;
  localparam int RAY_SLOTS = 64;
  localparam int RAY_ID_BITS = 6;
  localparam int UPPER_SLOTS = 16;
  localparam int LOWER_SLOTS = 32;
  localparam int LEAF_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int SCAN_CHAINS_SLICE = 8;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + SLICES * SCAN_CHAINS_SLICE;

  // number formats
  localparam int COORD_BITS = 12;
  localparam int FIX_BITS = 24;
  localparam int POS_FRAC = 10;
  localparam int T_FRAC = 10;
  localparam int INV_FRAC = 12;
  localparam int DIR_FRAC = 20;
  localparam int TAG_BITS = 16;
  localparam int VALUE_BITS = 20;
  localparam logic [VALUE_BITS-1:0] VALUE_MISS = '1;

  // memory layout
  localparam int NODE_ADDR_BITS = 36;
  localparam int FETCH_ADDR_BITS = 40;
  localparam int WORD_BITS = 128;
  localparam int UPPER_WORDS = 64;
  localparam int LOWER_WORDS = 8;
  localparam int LEAF_WORDS = 5;
  localparam int ROOT_KEY_BITS = 6;

  // node word fields
  localparam int NODE_MASK_LSB = 0;
  localparam int NODE_COUNT_LSB = 64;
  localparam int NODE_COUNT_BITS = 12;
  localparam int NODE_BASE_LSB = 76;
  localparam int LEAF_VALUE_BASE_LSB = 0;

  // ray record at the ray port
  localparam int RAY_BITS = 208;
  localparam int RAY_TAG_LSB = 0;
  localparam int RAY_ORIGIN_LSB = 16;
  localparam int RAY_INV_DIR_LSB = 88;
  localparam int RAY_TMIN_LSB = 160;
  localparam int RAY_TMAX_LSB = 184;

  // hit record at the hit port
  localparam int HIT_BITS = 96;
  localparam int HIT_TAG_LSB = 0;
  localparam int HIT_DIST_LSB = 16;
  localparam int HIT_VOXEL_LSB = 40;
  localparam int HIT_VALUE_LSB = 76;

  // credits on the slice boundary and at L1
  localparam int RAY_CREDITS = RAY_SLOTS;
  localparam int HIT_CREDITS = 4;
  localparam int DESC_CREDITS = 4;
  localparam int MISS_CREDITS = 2;
  localparam int FILL_CREDITS = 4;
  localparam int FETCH_RSP_ENTRIES = 8;

  // empty cell levels returned by a descent
  localparam logic DESC_LEVEL_LOWER = 1'b0;
  localparam logic DESC_LEVEL_ROOT = 1'b1;

  // ray constants, fixed at setup
  typedef struct packed {
    logic [FIX_BITS-1:0]              t_max;
    logic [FIX_BITS-1:0]              t_end;
    logic [2:0][FIX_BITS-1:0]         dir;
    logic [2:0][FIX_BITS-1:0]         inv_dir;
    logic [2:0][FIX_BITS-1:0]         origin;
    logic [TAG_BITS-1:0]              tag;
  } ray_const_t;

  // walk state: index [0] is x
  typedef struct packed {
    logic [FIX_BITS-1:0]              t;
    logic [2:0][FIX_BITS-1:0]         tmax;
    logic [2:0][COORD_BITS-1:0]       voxel;
  } dda_state_t;

endpackage
