// Hardened tile of eight lanes that returns one partial sum of eight BF16 products per input channel and cycle.
module wgrad_tile
  import wgrad_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [127:0] op_data,
  input  logic [7:0] op_ctrl,
  output logic [TILE_PSUM_WIDTH-1:0] ps_data,
  output logic ps_valid,
  input  logic [15:0] sh_in,
  output logic [15:0] sh_out,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam logic [PSUM_WIDTH-1:0] NAN_WORD = {9'h1FF, 31'd0};

  logic capture_clk;
  logic [LANES-1:0][15:0] capture_data;
  logic [7:1] capture_ctrl;
  logic capture_valid;
  logic capture_load_act;
  logic [2:0] capture_chan;

  logic gradient_clk;
  logic active_clk;
  logic [LANES-1:0][15:0] gradient;
  logic lane_valid;

  logic product_clk;
  logic align_clk;
  logic sum_clk;
  logic output_clk;
  logic product_valid;
  logic align_valid;
  logic sum_valid;
  logic [CHANNELS-1:0][30:0] channel_sum;
  logic [CHANNELS-1:0][8:0] channel_exponent;
  logic [CHANNELS-1:0] channel_nonfinite;
  logic [CHANNELS-1:0][PSUM_WIDTH-1:0] output_word;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      lane_valid <= 1'b0;
      product_valid <= 1'b0;
      align_valid <= 1'b0;
      sum_valid <= 1'b0;
      ps_valid <= 1'b0;
    end else begin
      capture_valid <= op_ctrl[CTRL_VALID];
      lane_valid <= capture_valid;
      product_valid <= lane_valid;
      align_valid <= product_valid;
      sum_valid <= align_valid;
      ps_valid <= sum_valid;
    end
  end

  // CAPTURE
  // The captured word is read only by a gradient load or an activation load in the next cycle, so it is clocked
  // only when the incoming control asks for one of them. Release 1.1 clocked these 128 registers on every edge, the
  // only ones of the tile behind no gate (registers row of the tile's power breakdown, power recovery 1), while the
  // workload asks for a load in 39% of cycles.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (op_ctrl[CTRL_LOAD_DY] | op_ctrl[CTRL_LOAD_ACT]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk)
    capture_data <= op_data;

  always_ff @(posedge clk)
    capture_ctrl <= op_ctrl[7:1];

  assign capture_load_act = capture_ctrl[CTRL_LOAD_ACT];
  assign capture_chan = capture_ctrl[CTRL_CHAN_LSB +: 3];

  // OUTPUT GRADIENTS
  clock_gate u_gradient_gate (
    .clk       (clk),
    .enable    (capture_ctrl[CTRL_LOAD_DY] | capture_ctrl[CTRL_SHIFT]),
    .scan_en   (scan_en),
    .gated_clk (gradient_clk)
  );

  always_ff @(posedge gradient_clk)
    gradient <= capture_ctrl[CTRL_LOAD_DY] ? capture_data : {sh_in, gradient[LANES-1:1]};

  assign sh_out = gradient[0];

  // ACTIVATIONS AND CHANNEL DATAPATH
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (capture_ctrl[CTRL_SWAP]),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_align_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic shadow_clk;
    logic [LANES-1:0][15:0] shadow;
    logic [LANES-1:0][15:0] active;

    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (capture_load_act && capture_chan == 3'(c)),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk)
      shadow <= capture_data;

    always_ff @(posedge active_clk)
      active <= shadow;

    tile_channel u_channel (
      .product_clk  (product_clk),
      .align_clk    (align_clk),
      .sum_clk      (sum_clk),
      .gradient     (gradient),
      .activation   (active),
      .sum          (channel_sum[c]),
      .exponent_max (channel_exponent[c]),
      .nonfinite    (channel_nonfinite[c])
    );
  end

  // OUTPUT
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      output_word[c] = channel_nonfinite[c] ? NAN_WORD : {channel_exponent[c], channel_sum[c]};

  always_ff @(posedge output_clk)
    ps_data <= output_word;

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

endmodule
