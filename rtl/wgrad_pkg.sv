// Sizes shared by the tile and the top of the weight-gradient engine.
package wgrad_pkg;

  localparam int CHANNELS = 5;          // input channels per lane, 2 to 5
  localparam int TILES = 8;
  localparam int LANES = 8;             // lanes per tile
  localparam int TILE_LATENCY = 6;      // op_ctrl sampled to ps_valid, in cycles
  localparam int PSUM_WIDTH = 40;       // {E_max[8:0], S[30:0]}
  localparam int TILE_PSUM_WIDTH = PSUM_WIDTH * CHANNELS;
  localparam int K_MIN = 8;
  localparam int K_MAX = 22;

  // OP_CTRL FIELDS
  localparam int CTRL_VALID = 0;
  localparam int CTRL_LOAD_DY = 1;
  localparam int CTRL_SHIFT = 2;
  localparam int CTRL_LOAD_ACT = 3;
  localparam int CTRL_SWAP = 4;
  localparam int CTRL_CHAN_LSB = 5;

  // ACCUMULATION AND GRADIENT BANKS
  localparam int BANKS = 4;
  localparam int BANK_ROWS_PER_CHANNEL = 25;
  localparam int ENTRY_INDEX_WIDTH = 8;          // entries 0 to 9K - 1 of a pass
  localparam int ROUNDED_STAGE = 9;              // rounded tile sum in its register
  localparam int READ_STAGE = ROUNDED_STAGE - 3; // bank read request formed
  localparam int ADD_STAGES = 5;                 // registers of the FP32 add
  localparam int RESULT_STAGE = ROUNDED_STAGE + ADD_STAGES;
  localparam int ENTRY_STAGES = RESULT_STAGE + 1;
  localparam int SHARED_CHANNEL = 4;             // shares every bank pair with channel 0, one cycle later

endpackage
