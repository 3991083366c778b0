// Sizes shared by the tile and the top of the weight-gradient engine.
package wgrad_pkg;

  localparam int CHANNELS = 4;          // input channels per lane, 2 to 5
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

endpackage
