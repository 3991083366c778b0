// Feeder: operand and control registers at the tile north pins, and the east halo.
module feeder
  import wgrad_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    op_valid,
  input  logic                    op_load_dy,
  input  logic                    op_shift,
  input  logic                    op_swap,
  input  logic                    op_zero,
  input  logic                    op_halo_first,
  input  logic                    op_halo_second,
  input  logic                    op_load_act,
  input  logic [2:0]              op_chan,
  input  logic [1:0]              op_pair,
  input  logic [2:0]              op_halo_macro,

  input  logic [TILES-1:0][127:0] row_rd,
  input  logic [255:0]            act_rd,

  output logic [TILES-1:0][127:0] tile_op_data,
  output logic [TILES-1:0][7:0]   tile_op_ctrl,
  output logic [15:0]             halo_sh
);

  // FETCH STAGE
  logic       fetch_valid;
  logic       fetch_load_dy;
  logic       fetch_shift;
  logic       fetch_swap;
  logic       fetch_zero;
  logic       fetch_halo_first;
  logic       fetch_halo_second;
  logic       fetch_load_act;
  logic [2:0] fetch_chan;
  logic [1:0] fetch_pair;
  logic [2:0] fetch_halo_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_load_dy <= 1'b0;
      fetch_shift <= 1'b0;
      fetch_swap <= 1'b0;
      fetch_halo_first <= 1'b0;
      fetch_halo_second <= 1'b0;
      fetch_load_act <= 1'b0;
    end else begin
      fetch_valid <= op_valid;
      fetch_load_dy <= op_load_dy;
      fetch_shift <= op_shift;
      fetch_swap <= op_swap;
      fetch_halo_first <= op_halo_first;
      fetch_halo_second <= op_halo_second;
      fetch_load_act <= op_load_act;
    end
  end

  always_ff @(posedge clk) begin
    fetch_zero <= op_zero;
    fetch_chan <= op_chan;
    fetch_pair <= op_pair;
    fetch_halo_macro <= op_halo_macro;
  end

  // ACTIVATION STAGE
  // Activation words are registered once near their macros before they fan out to the
  // operand registers of all eight tiles. Their load goes with the tap op issued a cycle
  // after the read, which the sequencer keeps free of a row load.
  logic         act_load;
  logic [2:0]   act_chan;
  logic [1:0]   act_pair;
  logic [255:0] act_word;
  logic         act_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_load <= 1'b0;
    end else begin
      act_load <= fetch_load_act;
    end
  end

  always_ff @(posedge clk) begin
    act_chan <= fetch_chan;
    act_pair <= fetch_pair;
  end

  clock_gate u_act_gate (
    .clk       (clk),
    .enable    (fetch_load_act),
    .scan_en   (scan_en),
    .gated_clk (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_word <= act_rd;
  end

  // OPERAND REGISTERS
  logic [TILES-1:0] load_act_tile;
  logic [TILES-1:0] data_enable;
  logic [TILES-1:0] data_clk;

  for (genvar j = 0; j < TILES; j++) begin : g_operand
    logic [127:0] operand;

    assign load_act_tile[j] = act_load & (act_pair == 2'(j / 2));
    assign data_enable[j] = fetch_load_dy | load_act_tile[j];

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_enable[j]),
      .scan_en   (scan_en),
      .gated_clk (data_clk[j])
    );

    always_ff @(posedge data_clk[j]) begin
      if (fetch_load_dy) begin
        operand <= fetch_zero ? 128'd0 : row_rd[j];
      end else begin
        operand <= act_word[(j % 2) * 128 +: 128];
      end
    end

    assign tile_op_data[j] = operand;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_op_ctrl[j] <= 8'd0;
      end else begin
        tile_op_ctrl[j][CTRL_VALID] <= fetch_valid;
        tile_op_ctrl[j][CTRL_LOAD_DY] <= fetch_load_dy;
        tile_op_ctrl[j][CTRL_SHIFT] <= fetch_shift;
        tile_op_ctrl[j][CTRL_LOAD_ACT] <= load_act_tile[j];
        tile_op_ctrl[j][CTRL_SWAP] <= fetch_swap;
        tile_op_ctrl[j][CTRL_CHAN_LSB +: 3] <= act_chan;
      end
    end
  end

  // EAST HALO
  // The halo word is read in the first shift cycle of a row. Tile 7 samples sh_in one
  // cycle after it samples the shift, so v[64] goes out while the first shift is at the
  // pins and v[65] while the second is. Macros 0 to 3 and 4 to 7 stand on either side of
  // the center, so each group's word is registered on its own and the group is picked
  // on the way to the pins.
  logic        pins_halo_first;
  logic        pins_halo_second;
  logic        halo_upper;
  logic [31:0] halo_lower_word;
  logic [31:0] halo_upper_word;
  logic [31:0] halo_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins_halo_first <= 1'b0;
      pins_halo_second <= 1'b0;
    end else begin
      pins_halo_first <= fetch_halo_first;
      pins_halo_second <= fetch_halo_second;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_halo_first) begin
      halo_upper <= fetch_halo_macro[2];
      halo_lower_word <= fetch_zero ? 32'd0 : row_rd[{1'b0, fetch_halo_macro[1:0]}][31:0];
      halo_upper_word <= fetch_zero ? 32'd0 : row_rd[{1'b1, fetch_halo_macro[1:0]}][31:0];
    end
  end

  assign halo_word = halo_upper ? halo_upper_word : halo_lower_word;

  always_ff @(posedge clk) begin
    if (pins_halo_first) begin
      halo_sh <= halo_word[15:0];
    end else if (pins_halo_second) begin
      halo_sh <= halo_word[31:16];
    end
  end

  // CHECKS
  a_operand_port: assert property (@(posedge clk) disable iff (!rst_n) !(fetch_load_dy & act_load));

endmodule
