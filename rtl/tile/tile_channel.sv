// Product, align and sum stages of one input channel across the eight lanes of a tile.
module tile_channel (
  input  logic product_clk,
  input  logic align_clk,
  input  logic sum_clk,
  input  logic [7:0][15:0] gradient,
  input  logic [7:0][15:0] activation,
  output logic [30:0] sum,
  output logic [8:0] exponent_max,
  output logic nonfinite
);

  logic [7:0][15:0] lane_product_value;
  logic [7:0][8:0] lane_exponent_sum;
  logic [7:0] lane_sign;
  logic [7:0] lane_zero;
  logic [7:0] lane_nonfinite;
  logic [8:0] lane_maximum;
  logic [7:0] lane_is_max;

  logic [7:0][15:0] product_value;
  logic [7:0][8:0] product_exponent_sum;
  logic [7:0] product_sign;
  logic [8:0] product_maximum;
  logic [7:0] product_is_max;
  logic product_nonfinite;
  logic carry_up;
  logic [7:0][26:0] align_value;

  logic [7:0][26:0] aligned;
  logic [7:0] aligned_sign;
  logic [8:0] aligned_exponent_max;
  logic aligned_nonfinite;
  logic [30:0] channel_total;

  // PRODUCT STAGE
  for (genvar l = 0; l < 8; l++) begin : g_product
    lane_product u_product (
      .gradient     (gradient[l]),
      .activation   (activation[l]),
      .product      (lane_product_value[l]),
      .exponent_sum (lane_exponent_sum[l]),
      .sign         (lane_sign[l]),
      .zero         (lane_zero[l]),
      .nonfinite    (lane_nonfinite[l])
    );
  end

  exponent_max u_exponent_max (
    .exponent_sum (lane_exponent_sum),
    .zero         (lane_zero),
    .maximum      (lane_maximum),
    .is_max       (lane_is_max)
  );

  always_ff @(posedge product_clk) begin
    product_value <= lane_product_value;
    product_exponent_sum <= lane_exponent_sum;
    product_sign <= lane_sign;
    product_maximum <= lane_maximum;
    product_is_max <= lane_is_max;
    product_nonfinite <= |lane_nonfinite;
  end

  // ALIGN STAGE
  // Normalization raises E_max by one when a lane at the largest exponent sum has its product at 2^15 or more.
  always_comb begin
    carry_up = 1'b0;
    for (int l = 0; l < 8; l++)
      carry_up = carry_up | product_is_max[l] & product_value[l][15];
  end

  for (genvar l = 0; l < 8; l++) begin : g_align
    lane_align u_align (
      .product      (product_value[l]),
      .exponent_sum (product_exponent_sum[l]),
      .maximum      (product_maximum),
      .carry_up     (carry_up),
      .sign         (product_sign[l]),
      .aligned      (align_value[l])
    );
  end

  always_ff @(posedge align_clk) begin
    aligned <= align_value;
    aligned_sign <= product_sign;
    aligned_exponent_max <= product_maximum + 9'(carry_up);
    aligned_nonfinite <= product_nonfinite;
  end

  // SUM STAGE
  channel_sum u_sum (
    .aligned (aligned),
    .sign    (aligned_sign),
    .sum     (channel_total)
  );

  always_ff @(posedge sum_clk) begin
    sum <= channel_total;
    exponent_max <= aligned_exponent_max;
    nonfinite <= aligned_nonfinite;
  end

endmodule
